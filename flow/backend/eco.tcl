source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_procs.tcl]

# EXTRACTED TIMING
# The flow's repairs ran on estimates. This round reads the routed wires as
# eco_extract.tcl extracted and scaled them for each corner, and its margins
# cover the change from the routed database to the final one.
set setup_margin 0.05
set hold_margin 0.03
source $::env(BACKEND_SDC_FILE)
proc read_extracted {} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
  }
}
# Slew and capacitance are checked on sign-off's slow corner with the wire
# capacitance 10% over the extraction's, since rerouted nets come out longer
# or shorter.
set read_margin [list read_spef -corner slow [file rootname $::env(ECO_SPEF)]_slow_margin.spef]
eval $read_margin
set limits_before [llength [eco_limit_violators]]
read_extracted
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin && $limits_before == 0} {
  puts "No repair needed"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# REPAIR
set before [eco_snapshot $block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# New nets are estimated from placement. The estimate covers every net, so
# the extracted parasitics are read again over it.
estimate_parasitics -placement
read_extracted

# The flow repairs slew and capacitance last at global route, on estimated
# wires, and the extraction finds some nets longer. Their drivers are sized up
# here, or buffered where the kit has no stronger cell.
eco_repair_limits $read_margin read_extracted sg13g2_buf_4

# The resizer stops with EST-0104 on parasitics read over cells that were
# replaced since the estimate, so each repair starts from a fresh estimate
# with the extraction read over it.
proc fresh_parasitics {} {
  estimate_parasitics -placement
  read_extracted
}

# Setup is repaired by sizing alone, since the resizer's buffering builds
# trees from global routes and stops on some routed nets (RSZ-0074, a driver
# and a load in one global cell).
fresh_parasitics
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering

# Hold repair legalizes the whole block after inserting its buffers, and the
# cells that it moved took a thousand nets into the reroute. Every placed cell
# is locked while it runs.
fresh_parasitics
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Only new and resized cells move while they are legalized. Their nets are
# routed again.
eco_legalize $block $before
eco_reroute $block $before $::env(REPORTS_DIR)/5_eco_drc.rpt
write_db $::env(RESULTS_DIR)/5_route.odb
