source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(BACKEND_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED TIMING
# The flow's repairs ran on estimates. This round reads the routed wires, and
# its margins cover the gap to sign-off's extraction.
set setup_margin 0.03
set hold_margin 0.03
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "Extracted before the round: setup %.3f ns, hold %.3f ns" $setup_before $hold_before]
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
  puts "No repair needed"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# REPAIR
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement

# Nets of every new, resized or moved cell lose their wires and are routed
# again. The rest keep theirs.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted: [dict size $touched]"
global_route -end_incremental

# ROUTE
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RESULT
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts [format "Extracted after the round: setup %.3f ns, hold %.3f ns" \
  [worst_slack -max] [worst_slack -min]]
write_db $::env(RESULTS_DIR)/5_route.odb
