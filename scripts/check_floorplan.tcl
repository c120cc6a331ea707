source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(FLOW_DIR)/outline.tcl
source $::env(FLOW_DIR)/scripts/scan_procs.tcl
source [file join [file dirname [info script]] pin_edges.tcl]

set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set failures 0
set figures [open $::env(REPORTS_DIR)/check_floorplan.txt w]

proc result {passed item detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc microns {dbu} {
  return [format %.2f [ord::dbu_to_microns $dbu]]
}

# PATCH
# A DEF of components moves or turns macros before the checks, so that a bad
# floorplan can be tried without a run of its own.
if {[info exists ::env(CHECK_PATCH)] && $::env(CHECK_PATCH) ne ""} {
  set handle [open $::env(CHECK_PATCH)]
  set text [read $handle]
  close $handle
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  foreach {-> name x y orient} [regexp -all -inline -- \
      {-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $text] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "patch names an unknown instance: $name"
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    puts "Patched $name to ($x $y) $orient"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]
puts $figures "cell_area_um2 $cell_area"
puts $figures "macro_area_um2 $macro_area"

# OUTLINE
if {$level eq "rbn_core"} {
  set expected_die [list 0 0 $core_width $core_height]
} else {
  set expected_die [list 0 0 $die_width $die_height]
}
set actual_die [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set outline_ok 1
foreach actual $actual_die expected $expected_die {
  if {abs($actual - $expected) > 0.005} {
    set outline_ok 0
  }
}
result $outline_ok outline "die $actual_die um, derived $expected_die"

# UTILIZATION
# Cells and macros over the core area, against the target of the whole
# strip, within 5 points. At the top the partition's own cells and banks are
# added and the strip's die is the area.
set tolerance 0.05
if {$level eq "rbn_core"} {
  set area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used [expr {$cell_area + $macro_area}]
} else {
  set handle [open $::env(CORE_CHECK)]
  set core_figures [dict create {*}[read $handle]]
  close $handle
  set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
  set used [expr {$cell_area + [dict get $core_figures cell_area_um2] + [dict get $core_figures macro_area_um2]}]
}
set measured [expr {$used / $area}]
puts $figures "utilization [format %.4f $measured]"
result [expr {abs($measured - $utilization) <= $tolerance}] utilization \
  "[format %.1f [expr {100 * $measured}]]%, target [format %.0f [expr {100 * $utilization}]]% within 5 points"

# MACROS
# Banks above the channel are upright (R0) and those below are mirrored
# (MX), so that every bank's pins face the channel.
if {$level eq "rbn_core"} {
  set expected_count $bank_count
  set channel_middle [ord::microns_to_dbu [expr {$channel_bottom + $channel_height / 2.0}]]
} else {
  set expected_count 1
}
result [expr {[llength $macros] == $expected_count}] macro_count "[llength $macros] macros, expected $expected_count"
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  set legal [expr {[$inst isFixed] && $x % $grid == 0 && $y % $grid == 0 &&
    [$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] &&
    [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set legal 0
    }
  }
  result $legal "legal $name" "at ([microns [$box xMin]] [microns [$box yMin]]), fixed, on grid, inside the die, no overlap"
  if {$level eq "rbn_core"} {
    set expected_orient [expr {([$box yMin] + [$box yMax]) / 2 > $channel_middle ? "R0" : "MX"}]
  } else {
    set expected_orient R0
  }
  result [expr {[$inst getOrient] eq $expected_orient}] "orientation $name" \
    "[$inst getOrient], expected $expected_orient"
}

# KEEP-OUTS
# No row may reach into the halo of a macro: half the gap between banks and
# two rows at the pin edge in the partition, the gap to the shell and the VDD
# band at the top. Once the cells are legal, none may sit there either;
# after global placement alone they may still overlap it.
if {$level eq "rbn_core"} {
  set halo_x [ord::microns_to_dbu $bank_halo_x]
  set halo_y [ord::microns_to_dbu $bank_halo_y]
} else {
  set halo_x [ord::microns_to_dbu $shell_gap]
  set halo_y [ord::microns_to_dbu $band_height]
}
proc in_keep_out {box macros halo_x halo_y} {
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo_x && [$keep_out xMin] - $halo_x < [$box xMax] &&
        [$box yMin] < [$keep_out yMax] + $halo_y && [$keep_out yMin] - $halo_y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set rows 0
foreach row [$block getRows] {
  incr rows [in_keep_out [$row getBBox] $macros $halo_x $halo_y]
}
set intruders 0
set legalized [expr {[file tail $::env(CHECK_ODB)] ne "3_3_place_gp.odb"}]
if {$legalized} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr intruders [in_keep_out [$inst getBBox] $macros $halo_x $halo_y]
    }
  }
}
result [expr {$rows == 0 && $intruders == 0}] keep_outs \
  "$rows rows and [expr {$legalized ? $intruders : "(not legal yet)"}] cells within [microns $halo_x] x [microns $halo_y] um of a macro"

# PINS
# The partition has all its pins on its west edge. At the top the input
# stream is on the north edge and the output stream on the south edge, both
# over the shell, which lies in the west third, and the rest on the west edge.
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set west [expr {[$box xMin] == [$die xMin]}]
  set north [expr {[$box yMax] == [$die yMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  set over_shell [expr {[$box xMax] <= [ord::microns_to_dbu $shell_width] && [$box xMax] <= [$die dx] / 3}]
  switch [pin_edge $level $name] {
    west  { set ok $west }
    north { set ok [expr {$north && $over_shell}] }
    south { set ok [expr {$south && $over_shell}] }
  }
  if {!$ok} {
    lappend misplaced $name
  }
}
result [expr {[llength $misplaced] == 0}] pin_sides \
  "[llength $misplaced] pins off their edge[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"

# SCAN CHAINS
# Each chain is traced from its scan_in port through buffers, scan flops and
# lockup latches to its scan_out port. Every scan flop must be on exactly one
# chain, a change of clock must go through a lockup latch, every element of a
# chain must be on one supply, and no chain may end on the first stage of a
# synchronizer.
set chain_count $::env(SCAN_CHAINS)
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
result [expr {$plain_flops == 0}] scan_flops "$scan_flops scan flops, $plain_flops without scan"

proc next_element {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {([string match sg13g2_sdf* $master] && $pin eq "SCD") ||
                ([string match sg13g2_dllrq* $master] && $pin eq "D")} {
        lappend found [list cell $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set item "chain $chain"
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set elements {}
  set problem ""
  while {$problem eq ""} {
    set found [next_element $net]
    if {[llength $found] != 1} {
      set problem "[llength $found] next elements after [llength $elements]"
      break
    }
    lassign [lindex $found 0] kind element
    if {$kind eq "port"} {
      if {$element ne "scan_out\[$chain\]"} {
        set problem "ends on port $element"
      }
      break
    }
    lappend elements $element
    if {[llength $elements] > 2 * $scan_flops} {
      set problem "loops"
      break
    }
    set net [[$element findITerm Q] getNet]
  }

  set flops 0
  set lockups 0
  set previous_clock ""
  set after_lockup 0
  set supplies {}
  foreach element $elements {
    set supply [[$element findITerm VDD] getNet]
    if {$supply ne "NULL" && [$supply getName] ni $supplies} {
      lappend supplies [$supply getName]
    }
    if {[string match sg13g2_dllrq* [[$element getMaster] getName]]} {
      incr lockups
      set after_lockup 1
      continue
    }
    incr flops
    set clock [clock_source [[$element findITerm CLK] getNet]]
    if {$previous_clock ne "" && $clock ne $previous_clock && !$after_lockup} {
      set problem "clock changes without a lockup latch at [$element getName]"
    }
    set previous_clock $clock
    set after_lockup 0
  }
  if {$problem eq "" && [llength $elements] > 0 && [first_stage [lindex $elements end]]} {
    set problem "ends on a synchronizer's first stage"
  }
  if {$problem eq "" && [llength $supplies] != 1} {
    set problem "spans supplies $supplies"
  }
  incr chained $flops
  puts $figures "chain_${chain}_flops $flops"
  if {$problem eq ""} {
    result 1 $item "$flops flops, $lockups lockup latches, on $supplies"
  } else {
    result 0 $item $problem
  }
}
result [expr {$chained == $scan_flops}] scan_coverage "$chained of $scan_flops scan flops on the chains"

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5 and nothing of this level is drawn on
# TopMetal2, which belongs to the chip.
result [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5"}] max_routing_layer "$::env(MAX_ROUTING_LAYER)"
set high_pins 0
set top_metal2 0
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq "TopMetal2"} {
        incr top_metal2
      } elseif {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [$metal5 getRoutingLevel]} {
        incr high_pins
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal2
      }
    }
  }
}
result [expr {$high_pins == 0}] signal_pin_layers "$high_pins signal pins above Metal5"
result [expr {$top_metal2 == 0}] top_metal2 "$top_metal2 shapes on TopMetal2"

close $figures
if {$failures > 0} {
  error "$failures floorplan checks failed"
}
puts "All floorplan checks passed"
