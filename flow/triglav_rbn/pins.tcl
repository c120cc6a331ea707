uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# The input stream enters on the north edge and the output stream leaves on
# the south edge, both over the shell. Everything else is on the west edge.
proc signal_pins {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc place_row {names y first_x pitch} {
  set x [snap $first_x 0.48]
  foreach name $names {
    place_pin -pin_name $name -layer Metal4 -location [list $x $y] -pin_size {0.2 0.8} \
      -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc place_column {names top_y pitch} {
  set y [snap $top_y 0.42]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list 0.4 $y] -pin_size {0.8 0.2} \
      -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

set north_pins [signal_pins {s_axis_*}]
set south_pins [signal_pins {m_axis_*}]
set west_pins [concat [signal_pins {ahb_*}] [signal_pins {hclk hresetn}] \
  [signal_pins {core_clk core_rst_n}] [signal_pins {pwr_sw_*}] \
  [signal_pins {tck ijtag_*}] [signal_pins {test_mode scan_en}] \
  [signal_pins {scan_in*}] [signal_pins {scan_out*}]]

set stream_pitch [expr {6 * 0.48}]
set stream_first_x [expr {($::shell_width - ([llength $north_pins] - 1) * $stream_pitch) / 2.0}]
place_row $north_pins [expr {$::die_height - 0.4}] $stream_first_x $stream_pitch
place_row $south_pins 0.4 $stream_first_x $stream_pitch

set west_pitch [expr {8 * 0.42}]
place_column $west_pins [expr {$::die_height / 2.0 + [llength $west_pins] * $west_pitch / 2.0}] \
  $west_pitch

set placed [concat $north_pins $south_pins $west_pins]
set unplaced {}
foreach name [signal_pins *] {
  if {$name ni $placed} {
    lappend unplaced $name
  }
}
if {$unplaced ne ""} {
  error "pins without a place: $unplaced"
}
