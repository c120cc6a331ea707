# PORT BUDGETS ON THE BUILT TREE
set ::clock_tree_built 1
uplevel #0 [list source $::env(BACKEND_SDC_FILE)]

# REPAIR
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Cells added by repair after the tree: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format summary
  report_checks -path_delay min -corner $corner -format summary
}
report_tns -digits 3
report_wns -digits 3
