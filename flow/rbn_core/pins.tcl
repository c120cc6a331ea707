uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# All pins sit on the west edge, facing the shell: the input stream at the
# north end, the output stream at the south end, and the rest around the
# middle with the clocks near the centre of the channel.
set pin_pitch [expr {4 * 0.42}]

proc place_west_column {names top_y pitch} {
  set y [snap $top_y 0.42]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list 0.4 $y] -pin_size {0.8 0.2} \
      -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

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

set north_pins [signal_pins {s_axis_*}]
set south_pins [signal_pins {m_axis_*}]
set middle_pins [concat [signal_pins {reg_*}] [signal_pins {core_clk core_rst_n}] \
  [signal_pins {tck ijtag_*}] [signal_pins {test_mode scan_en}] \
  [signal_pins {scan_in*}] [signal_pins {scan_out*}]]

place_west_column $north_pins [expr {$::core_height - 10.0}] $pin_pitch
place_west_column $south_pins [expr {10.0 + ([llength $south_pins] - 1) * $pin_pitch}] $pin_pitch
place_west_column $middle_pins \
  [expr {$::core_height / 2.0 + [llength $middle_pins] * $pin_pitch / 2.0}] $pin_pitch

set placed [concat $north_pins $south_pins $middle_pins]
set unplaced {}
foreach name [signal_pins *] {
  if {$name ni $placed} {
    lappend unplaced $name
  }
}
if {$unplaced ne ""} {
  error "pins without a place on the west edge: $unplaced"
}
