read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

source [file join [file dirname [info script]] .. scripts hide_grid.tcl]

# Fill cells are dropped too.
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 2400 $::env(REPORTS_DIR)/6_final.png
