# TYPICAL CORNER
# Clock pin slew is held to its limit at the typical corner, so this step
# reads that corner alone, with the flow's last extraction at unit scale.
define_corners typ
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty -corner typ $lib
}
read_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_procs.tcl]

# SLOW CLOCK PINS
# The tree builder can leave a register on a trunk net when every leaf
# buffer nearby is full. In the first routed partition one such register sat
# 1.2 mm from its driver with 172 ps of slew at its clock pin, against a
# limit of 150 ps. Each register clock pin over the bound below gets a buffer
# of its own beside the register.
set slew_bound 0.140
set buffer_cell sg13g2_buf_4
set slow_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $slew_bound} {
    lappend slow_pins $pin
  }
}
puts "Register clock pins over [expr {$slew_bound * 1000}] ps: [llength $slow_pins]"
if {[llength $slow_pins] == 0} {
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# BUFFERS
set before [eco_snapshot $block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set index 0
foreach pin $slow_pins {
  set name [get_full_name $pin]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  puts "$name: [format %.1f [expr {[get_property $pin slew_max] * 1000}]] ps"
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [eco_location $inst] \
    -buffer_name clock_sink_buffer_$index -net_name clock_sink_net_$index
  incr index
}

# Only the new buffers move while they are legalized, and only their nets
# are routed again.
eco_legalize $block $before
eco_reroute $block $before $::env(REPORTS_DIR)/5_clock_sinks_drc.rpt
write_db $::env(RESULTS_DIR)/5_route.odb
