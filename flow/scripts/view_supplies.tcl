set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TAPS
source [file join [file dirname [info script]] power_taps.tcl]
set taps [read_power_taps $::env(VIEW_TAPS)]

# LIBERTY
# The timing model lists the supply ports as plain inputs. Each becomes a
# pg_pin at the corner's nominal voltage.
set name $::env(DESIGN_NAME)_$corner
set channel [open $views/$name.lib]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "no nominal voltage in $name.lib"
}
set voltages ""
dict for {net -} $taps {
  set type [[$block findBTerm $net] getSigType]
  append voltages "  voltage_map ($net, [expr {$type eq "GROUND" ? 0 : $voltage}]);\n"
  set plain "    pin(\"$net\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set supply "    pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : primary_[string tolower $type];\n    }\n"
  if {[string first $plain $text] < 0} {
    error "no plain pin $net in $name.lib"
  }
  set text [string map [list $plain $supply] $text]
}
if {![regsub {\n  nom_voltage[^\n]*\n} $text "&$voltages" text]} {
  error "no place for the voltages in $name.lib"
}

# The cells on the port nets are all of one supply pair, which every signal
# pin then names.
set rails {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    foreach supply [[$iterm getInst] getITerms] {
      set type [[$supply getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$supply getNet] ne "NULL"} {
        dict set rails $type [[$supply getNet] getName] 1
      }
    }
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $rails $type] || [dict size [dict get $rails $type]] != 1} {
    error "the ports' cells have [expr {[dict exists $rails $type] ? [dict keys [dict get $rails $type]] : "no"}] $type nets, expected one"
  }
}
set related "\\1\n\\2related_power_pin : [dict keys [dict get $rails POWER]];"
append related "\n\\2related_ground_pin : [dict keys [dict get $rails GROUND]];"
regsub -all {(\n +pin\("[^"]+"\) \{\n( +)direction : (?:input|output|inout);)} $text $related text

set channel [open $views/$name.lib w]
puts -nonewline $channel $text
close $channel

if {$corner ne "slow"} {
  return
}

# LANDINGS
# Each tap lands on 20 um of the TopMetal1 stripe under it, across the
# stripe's whole width. The top's own pieces over the partition's stripes
# (join.tcl) have that length, so every tap lands alike.
set landing_length [expr {20 * $dbu}]
set pins {}
dict for {net points} $taps {
  set ports ""
  foreach point $points {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set stripe {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          lappend stripe [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    if {[llength $stripe] != 4} {
      error "$net tap at $point lies on [expr {[llength $stripe] / 4}] $layer shapes of $net, not one"
    }
    lassign $stripe left bottom right top
    set bottom [expr {max($bottom, $y - $landing_length / 2)}]
    set top [expr {min($top, $y + $landing_length / 2)}]
    set rect [lmap value [list $left $bottom $right $top] { expr {$value / double($dbu)} }]
    append ports "    PORT\n      LAYER $layer ;\n        RECT  $rect ;\n    END\n"
    puts "$net landing on $layer: $rect"
  }
  dict set pins $net $ports
}

# The abstract gives every piece of the grid that has a pin. Only the
# landings are kept.
set lef $views/$::env(DESIGN_NAME).lef
set channel [open $lef]
set text [read $channel]
close $channel
dict for {net ports} $pins {
  set use [expr {[[$block findBTerm $net] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
  set start [string first "\n  PIN $net\n" $text]
  set end [string first "\n  END $net\n" $text $start]
  if {$start < 0 || $end < 0} {
    error "no pin $net in [file tail $lef]"
  }
  set pin "\n  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n$ports  END $net"
  set text [string replace $text $start [expr {$end + [string length "\n  END $net"] - 1}] $pin]
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
