set view $::env(VIEW_FILE)
set netlist $::env(VIEW_NETLIST)
puts "View: $view"
puts "Netlist: $netlist"

source [file join [file dirname [info script]] check_procs.tcl]

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "$failures view checks failed"
    exit 1
  }
  puts "All view checks passed"
  exit 0
}

# Port name and bit index of a pin, the index empty for a scalar port
proc split_bit {name} {
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
    return [list $base $index]
  }
  return [list $name ""]
}

proc all_items {iterator} {
  set items {}
  while {[$iterator has_next]} {
    lappend items [$iterator next]
  }
  $iterator finish
  return $items
}

# NETLIST PORTS
# {port {direction msb lsb}} of the block's module, msb and lsb empty for a
# scalar.
proc netlist_ports {path module} {
  set ports {}
  set inside 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $module \\(" $line]} {
      set inside 1
    } elseif {$inside && [string match endmodule* $line]} {
      break
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[([0-9]+):([0-9]+)\]\s*)?(\S+)\s*;} $line \
        -> direction msb lsb name]} {
      dict set ports $name [list $direction $msb $lsb]
    }
  }
  close $channel
  if {![dict size $ports]} {
    error "no ports of module $module in $path"
  }
  return $ports
}

# SUPPLY TAPS
source [file join [file dirname [info script]] .. flow scripts power_taps.tcl]

# The view's signal pins, {pin direction}, against the netlist's ports:
# names, directions and bus widths. A bus of the view lists its width in
# widths, if the view declares buses.
proc compare_ports {pins {widths {}}} {
  global ports
  set found {}
  dict for {pin direction} $pins {
    lassign [split_bit $pin] base index
    dict lappend found $base [list $index $direction]
  }
  set faults {}
  dict for {base bits} $found {
    if {![dict exists $ports $base]} {
      lappend faults "$base: not in the netlist"
    }
  }
  set bit_count 0
  dict for {base expected} $ports {
    lassign $expected direction msb lsb
    if {![dict exists $found $base]} {
      lappend faults "$base: not in the view"
      continue
    }
    set indices [lsort -dictionary [lmap bit [dict get $found $base] { lindex $bit 0 }]]
    if {$msb eq ""} {
      set wanted {{}}
    } else {
      set wanted {}
      for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
        lappend wanted $index
      }
    }
    incr bit_count [llength $wanted]
    if {$indices ne $wanted} {
      set width [expr {$msb eq "" ? "scalar" : "\[$msb:$lsb\]"}]
      lappend faults "$base: [llength $indices] bits in the view, $width in the netlist"
    }
    if {$msb ne "" && [dict size $widths]} {
      if {![dict exists $widths $base]} {
        lappend faults "$base: no bus in the view"
      } elseif {[dict get $widths $base] != [llength $wanted]} {
        lappend faults "$base: bus of width [dict get $widths $base] in the view"
      }
    }
    set directions [lsort -unique [lmap bit [dict get $found $base] { lindex $bit 1 }]]
    if {$directions ne $direction} {
      lappend faults "$base: [join $directions /] in the view, $direction in the netlist"
    }
  }
  set detail "[dict size $pins] signal pins in [dict size $found] ports against $bit_count bits in [dict size $ports] ports of the netlist"
  if {[dict size $widths]} {
    append detail ", [dict size $widths] buses"
  }
  if {[llength $faults]} {
    append detail ", faults: [join [lrange $faults 0 5] {; }]"
  }
  result [expr {![llength $faults]}] ports $detail
}

set taps {}
check {supply taps} {
  set taps [read_power_taps $::env(VIEW_TAPS)]
}

if {[string match *.lef $view]} {
  # ABSTRACT
  # Read as the chip reads it, after the kit's technology and cells.
  if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
      read_lef $lef
    }
    read_lef $view
  } message]} {
    result 0 abstract "cannot read: $message"
    finish
  }
  set masters [[lindex [[ord::get_db] getLibs] end] getMasters]
  if {[llength $masters] != 1} {
    result 0 abstract "[llength $masters] macros in the view, expected 1"
    finish
  }
  set master [lindex $masters 0]
  set module [$master getName]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [$master getWidth]
  set height [$master getHeight]

  check ports {
    set ports [netlist_ports $netlist $module]
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    compare_ports $pins
  }

  # Each signal pin as in the final database, and on the outline's edge.
  check {pin shapes} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $::env(VIEW_ODB)
    set block [[$database getChip] getBlock]
    set die [$block getDieArea]
    set faults {}
    if {[$die dx] != $width || [$die dy] != $height} {
      lappend faults "outline [expr {$width / double($dbu)}] by [expr {$height / double($dbu)}], the database's [expr {[$die dx] / double($dbu)}] by [expr {[$die dy] / double($dbu)}]"
    }
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr count
      set name [$mterm getName]
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
            lappend faults "$name: off the edge"
          }
        }
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        lappend faults "$name: not in the database"
        continue
      }
      set placed {}
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[lsort $shapes] ne [lsort $placed]} {
        lappend faults "$name: [lsort $shapes] in the view, [lsort $placed] in the database"
      }
    }
    set detail "$count signal pins against [file tail $::env(VIEW_ODB)]"
    if {[llength $faults]} {
      append detail ", faults: [join [lrange $faults 0 5] {; }]"
    }
    result [expr {$count > 0 && ![llength $faults]}] {pin shapes} $detail
  }

  # One landing over each tap, and no other supply shape.
  check {supply pins} {
    set faults {}
    set counts {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND} && ![dict exists $taps [$mterm getName]]} {
        lappend faults "[$mterm getName]: no taps"
      }
    }
    dict for {net points} $taps {
      set mterm [$master findMTerm $net]
      if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
        lappend faults "$net: no supply pin"
        continue
      }
      set boxes {}
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
      foreach point $points {
        lassign $point layer x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set over [lmap box $boxes {
          if {[[$box getTechLayer] getName] ne $layer || [$box xMin] > $x || $x > [$box xMax]
              || [$box yMin] > $y || $y > [$box yMax]} continue
          set box
        }]
        if {[llength $over] != 1} {
          lappend faults "$net: [llength $over] shapes over the tap at $point"
        }
      }
      if {[llength $boxes] != [llength $points]} {
        lappend faults "$net: [llength $boxes] shapes for [llength $points] taps"
      }
      set box [lindex $boxes 0]
      lappend counts "$net [llength $boxes] of [expr {[$box getDX] / double($dbu)}] by [expr {[$box getDY] / double($dbu)}] um"
    }
    set detail [join $counts {, }]
    if {[llength $faults]} {
      append detail ", faults: [join [lrange $faults 0 5] {; }]"
    }
    result [expr {![llength $faults]}] {supply pins} $detail
  }

  # Every routing layer up to the last but one is taken over the whole
  # outline. The last (TopMetal2) is left to the chip.
  check obstructions {
    set layers [lmap layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set layer
    }]
    set free [lindex $layers end]
    set covered {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered [$layer getName]
      }
    }
    set faults {}
    foreach layer [lrange $layers 0 end-1] {
      if {[$layer getName] ni $covered} {
        lappend faults "[$layer getName] not covered"
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] eq $free} {
        lappend faults "obstruction on [$free getName]"
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $free} {
            lappend faults "[$mterm getName] on [$free getName]"
          }
        }
      }
    }
    set detail "[[lindex $layers 0] getName] to [[lindex $layers end-1] getName] cover the outline, [$free getName] free"
    if {[llength $faults]} {
      set detail "faults: [join [lrange $faults 0 5] {; }]"
    }
    result [expr {![llength $faults]}] obstructions $detail
  }
} else {
  # TIMING VIEW
  # Read with a netlist of one instance of the block, as the chip reads it.
  if {[catch {read_liberty $view} message]} {
    result 0 liberty "cannot read: $message"
    finish
  }
  set cells [get_lib_cells */*]
  if {[llength $cells] != 1} {
    result 0 liberty "[llength $cells] cells in the view, expected 1"
    finish
  }
  set cell [lindex $cells 0]
  set module [get_name $cell]

  check ports {
    set ports [netlist_ports $netlist $module]
    set wrapper [file join $::env(VIEW_OUT) [file rootname [file tail $view]]_instance.v]
    set channel [open $wrapper w]
    puts $channel "module views_instance ([join [dict keys $ports] {, }]);"
    dict for {name port} $ports {
      lassign $port direction msb lsb
      puts $channel "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
    }
    set connections [lmap name [dict keys $ports] { string cat ".$name" "($name)" }]
    puts $channel "  $module u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design views_instance

    set pins {}
    foreach pin [get_pins u_block/*] {
      set name [get_property $pin lib_pin_name]
      if {![[$cell find_liberty_port $name] is_pwr_gnd]} {
        dict set pins $name [get_property $pin direction]
      }
    }
    set widths {}
    foreach port [all_items [$cell liberty_port_iterator]] {
      if {[$port is_bus]} {
        dict set widths [get_name $port] [llength [all_items [$port member_iterator]]]
      }
    }
    compare_ports $pins $widths
  }

  check {supply pins} {
    set supplies [lmap port [all_items [$cell liberty_port_iterator]] {
      if {![$port is_pwr_gnd]} continue
      get_name $port
    }]
    result [expr {[lsort $supplies] eq [lsort [dict keys $taps]]}] {supply pins} \
      "pg_pin [join [lsort $supplies] {, }], taps on [join [lsort [dict keys $taps]] {, }]"
  }
}

finish
