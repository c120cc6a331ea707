set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The same constraints and scaled extraction as the corner's view, which
# write_views.tcl has just written.
read_sdc $::env(OBJECTS_DIR)/views_6_final_$corner.sdc
set_propagated_clock [all_clocks]
read_spef $::env(OBJECTS_DIR)/6_final_$corner.spef
set_clock_latency -source 0 [all_clocks]

# MEAN ARRIVAL
# The view's clock tree path arcs give the partition's earliest and latest
# sinks. The top's tree is balanced to the mean arrival instead, which the
# port budgets of both levels count from.
source /opt/signoff/sdc.tcl
set channel [open $::env(RESULTS_DIR)/final/rbn_core_${corner}_latency.txt w]
foreach clock {core_clk tck} {
  set mean [mean_clock_arrival $clock]
  if {$mean <= 0} {
    error "No mean arrival of $clock"
  }
  puts "$clock mean arrival [format %.3f $mean] ns"
  puts $channel "$clock [format %.4f $mean]"
}
close $channel
