set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# PARASITICS
# Placed views take estimated wires and ideal clocks. Final views take the
# extraction with sign-off's scaling of capacitance (1.12 at the slow corner,
# 0.88 at the fast one) and the built tree. The extraction is read before the
# constraints, as sign-off reads it. The top's port delays time the design
# while they are read, and a model written straight after a later read_spef
# had its clock-to-output arcs about 0.1 ns short of the timer's arrivals.
if {$stage eq "3_place"} {
  set views $::env(RESULTS_DIR)
} else {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set spef $::env(OBJECTS_DIR)/${stage}_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $::env(RESULTS_DIR)/$stage.spef > $spef
  if {[catch {exec grep -c "^\\*C_UNIT $scale PF\$" $spef}]} {
    error "No capacitance unit to scale in $stage.spef"
  }
  read_spef $spef
  set views $::env(RESULTS_DIR)/final
}

# CONSTRAINTS
# The partition's views take the flow's constraints. The top's take one mode
# of the project's own, with the tree built, as sign-off reads them.
if {[info exists ::env(VIEW_MODE)]} {
  set ::SIGNOFF_MODE $::env(VIEW_MODE)
  set ::clock_tree_built 1
  set constraints $::env(VIEW_SDC)
} else {
  set constraints $::env(RESULTS_DIR)/$stage.sdc
}

# A driving cell on the clock port would count into every arc of the view,
# so the view is written from a copy of the constraints without any.
set source [open $constraints]
set copy [open $::env(OBJECTS_DIR)/views_${stage}_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $::env(OBJECTS_DIR)/views_${stage}_$corner.sdc

if {$stage eq "3_place"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
}

set_clock_latency -source 0 [all_clocks]
file mkdir $views
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}

# SUPPLY PINS
# The top's views give its supplies at the chip's taps.
if {[info exists ::env(VIEW_TAPS)]} {
  source [file join [file dirname [info script]] view_supplies.tcl]
}
report_clock_latency
