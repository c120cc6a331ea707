# Procedures that the ECO stages on the routed database share.

# An instance's master, location and orientation.
proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# An instance's location in microns.
proc eco_location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The state of every instance, by name.
proc eco_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [eco_cell_state $inst]
  }
  return $cells
}

# SLEW AND CAPACITANCE
# The pins over their slew or capacitance limit, as report_check_types gives
# them: a list of pin names.
proc eco_limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "Unread line of report_check_types: $line"
    }
  }
  return [lsort -unique $pins]
}

# The next stronger cell of the same function: the same name with a larger
# drive number, or none.
proc eco_stronger_cell {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  set best ""
  foreach cell [get_lib_cells ${base}_*] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> other] && $other > $drive
        && ($best eq "" || $other < [lindex $best 1])} {
      set best [list $name $other]
    }
  }
  return [lindex $best 0]
}

# Each net with a pin over its limit gets a stronger driver; a driver that
# has none gets a buffer beside it, which then drives the net. The check reads
# the parasitics that read_check gives: those of sign-off's slow corner with
# the wire capacitance raised by a margin. A resized driver keeps its net and
# its parasitics, so the check is repeated on them. A buffered net's
# parasitics name the old driver and no longer load the buffer, so such a net
# is left out of the later rounds here and judged again at the next
# extraction. read_timing then reads the parasitics that timing repair uses.
proc eco_repair_limits {read_check read_timing buffer_cell} {
  set buffered {}
  set index 0
  eval $read_check
  for {set round 1} {$round <= 4} {incr round} {
    set drivers {}
    foreach name [eco_limit_violators] {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        puts "No single driver of [get_full_name $net]: left as it is"
        continue
      }
      if {![dict exists $buffered [get_full_name $driver]]} {
        dict set drivers [get_full_name $driver] [get_full_name $net]
      }
    }
    puts "Slew and capacitance, round $round: [dict size $drivers] drivers with pins over, with margin"
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {driver net} $drivers {
      set inst [get_cells -of_objects [get_pins $driver]]
      set master [get_property $inst ref_name]
      set stronger [eco_stronger_cell $master]
      if {$stronger ne ""} {
        puts "$driver: $master to $stronger"
        replace_cell $inst $stronger
      } else {
        # insert_buffer stops with EST-0104 on extracted parasitics, so it
        # runs on estimates, and the check's extraction is read over them.
        puts "$driver: $master has no stronger cell, buffered"
        estimate_parasitics -placement
        insert_buffer -buffer_cell $buffer_cell -net [get_nets $net] \
          -location [eco_location [sta::sta_to_db_inst $inst]] \
          -buffer_name limit_buffer_$index -net_name limit_net_$index
        eval $read_check
        dict set buffered $driver $net
        incr index
      }
    }
  }
  puts "Nets buffered, judged at the next extraction: [dict size $buffered]"
  eval $read_timing
}

# LEGALIZATION
# Instances whose master is as it was are locked while the rest are
# legalized, so that only new and resized cells move.
proc eco_legalize {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# REROUTE
# Nets of every new, resized, moved or flipped cell lose their wires and are
# routed again; the rest keep theirs. The nets that were routed again can
# break antenna rules again, so antenna repair and routing go round until the
# checker finds none. The global route must have been opened with
# global_route -start_incremental.
proc eco_reroute {block before drc_report} {
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [eco_cell_state $inst]} {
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
  puts "Nets rerouted: [dict size $touched]"
  # A crowded spot left to the detailed router is cheaper than a failed
  # round.
  global_route -end_incremental -allow_congestion

  set_thread_count $::env(NUM_CORES)
  set route_args [list -output_drc $drc_report -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$route_args
  }
  if {[check_antennas]} {
    puts "Antenna violations left after the reroute"
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

