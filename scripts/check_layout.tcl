set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts pin_edges.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top_odb [setting TOP_ODB $root/build/flow/triglav_rbn/results/ihp-sg13g2/triglav_rbn/base/6_final.odb]
set core_odb [setting CORE_ODB $root/build/flow/rbn_core/results/ihp-sg13g2/rbn_core/base/6_final.odb]

source [file join $root scripts check_procs.tcl]

proc um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc um2 {block area} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# DATABASES
# Each level is read into a database of its own, since the session's own
# database holds one design.
proc open_block {path} {
  if {![file isfile $path]} {
    error "no database at $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "no design in $path"
  }
  return [$chip getBlock]
}

puts "Top: $top_odb"
puts "rbn_core: $core_odb"
foreach {level path} [list top $top_odb core $core_odb] {
  if {[catch {open_block $path} block]} {
    set ${level}_block ""
    set ${level}_error $block
  } else {
    set ${level}_block $block
  }
}

proc need {level} {
  upvar #0 ${level}_block block
  if {$block eq ""} {
    upvar #0 ${level}_error message
    error $message
  }
  return $block
}

# PATCH
# A bad case is a Tcl file that changes the databases in this session only.
set patch [setting LAYOUT_PATCH ""]
if {$patch ne ""} {
  need top
  need core
  source $patch
  puts "Patched with $patch"
}

# UTILIZATION
# The target is the whole design's, from "Requirements: flying-focal-spot
# rebinner", section "Targets". The requirements give it as a whole percent
# and state no tolerance, so the figure must round to it.
set target_percent 52
set left_out {sg13g2_fill_* sg13g2_decap_*}
set bank_master RM_IHPSG13_1P_2048x64_c2_bm_bist
set bank_count 12

proc cell_areas {block} {
  set areas [dict create cells 0 cell_area 0.0 left 0 left_area 0.0 macros {} other {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [um2 $block [expr {wide([$master getWidth]) * [$master getHeight]}]]
    if {[$master isBlock]} {
      dict lappend areas macros $inst
    } elseif {![$master isCore]} {
      dict lappend areas other "[$inst getName] ([$master getName], [$master getType])"
    } elseif {[matches [$master getName] $::left_out]} {
      dict incr areas left
      dict set areas left_area [expr {[dict get $areas left_area] + $area}]
    } else {
      dict incr areas cells
      dict set areas cell_area [expr {[dict get $areas cell_area] + $area}]
    }
  }
  return $areas
}

check utilization {
  set top [need top]
  set core [need core]
  set top_areas [cell_areas $top]
  set core_areas [cell_areas $core]
  set problems {}

  set top_macros [dict get $top_areas macros]
  set partition [$top findInst u_core]
  if {$partition eq "NULL" || $top_macros ne [list $partition]} {
    lappend problems "the top's macros are [llength $top_macros], not u_core alone"
  } else {
    set master [$partition getMaster]
    set die [$core getDieArea]
    set partition_size [list [um $top [$master getWidth]] [um $top [$master getHeight]]]
    set die_size [list [um $core [$die dx]] [um $core [$die dy]]]
    if {$partition_size ne $die_size} {
      lappend problems "u_core is $partition_size um but the rbn_core database's die is $die_size um"
    }
  }

  set banks 0
  set bank_area 0.0
  foreach inst [dict get $core_areas macros] {
    set master [$inst getMaster]
    if {[$master getName] eq $bank_master} {
      incr banks
      set bank_area [expr {$bank_area + [um2 $core [expr {wide([$master getWidth]) * [$master getHeight]}]]}]
    } else {
      lappend problems "unexpected macro [$inst getName] ([$master getName]) in rbn_core"
    }
  }
  if {$banks != $bank_count} {
    lappend problems "$banks SRAMs in rbn_core, expected $bank_count"
  }
  foreach other [concat [dict get $top_areas other] [dict get $core_areas other]] {
    lappend problems "instance of no known class: $other"
  }

  set core_box [$top getCoreArea]
  set core_area [um2 $top [expr {wide([$core_box dx]) * [$core_box dy]}]]
  set used [expr {[dict get $top_areas cell_area] + [dict get $core_areas cell_area] + $bank_area}]
  set percent [expr {100.0 * $used / $core_area}]

  puts [format "  cells, top:      %7d  %12.1f um2  (left out: %d fill and decap, %.1f um2)" \
    [dict get $top_areas cells] [dict get $top_areas cell_area] [dict get $top_areas left] [dict get $top_areas left_area]]
  puts [format "  cells, rbn_core: %7d  %12.1f um2  (left out: %d fill and decap, %.1f um2)" \
    [dict get $core_areas cells] [dict get $core_areas cell_area] [dict get $core_areas left] [dict get $core_areas left_area]]
  puts [format "  SRAMs:           %7d  %12.1f um2" $banks $bank_area]
  puts [format "  used:                     %12.1f um2" $used]
  puts [format "  top core area:            %12.1f um2  (%.2f x %.2f um)" \
    $core_area [um $top [$core_box dx]] [um $top [$core_box dy]]]
  puts "  left out: [join $left_out {, }]"

  set detail [format "%.2f%% of the top's core area, target %d%%" $percent $target_percent]
  if {[llength $problems] > 0} {
    result 0 utilization "$detail, but [join $problems {; }]"
  } else {
    result [expr {round($percent) == $target_percent}] utilization $detail
  }
}

# PIN SIDES
# The streams must also lie in the west third of their edge, over the shell,
# which ends where u_core begins.
proc misplaced_pins {block level west_limit} {
  set die [$block getDieArea]
  set counts [dict create west 0 north 0 south 0]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set edge [pin_edge $level $name]
    dict incr counts $edge
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend misplaced "$name (no pin)"
      continue
    }
    foreach pin $pins {
      if {[llength [$pin getBoxes]] == 0} {
        lappend misplaced "$name (no shape)"
        continue
      }
      set box [$pin getBBox]
      switch $edge {
        west  { set ok [expr {[$box xMin] == [$die xMin]}] }
        north { set ok [expr {[$box yMax] == [$die yMax] && [$box xMax] <= $west_limit}] }
        south { set ok [expr {[$box yMin] == [$die yMin] && [$box xMax] <= $west_limit}] }
      }
      if {!$ok} {
        lappend misplaced [format "%s (%s expected, at %.2f %.2f um)" $name $edge \
          [um $block [$box xMin]] [um $block [$box yMin]]]
      }
    }
  }
  return [list $counts $misplaced]
}

check pin_sides {
  set top [need top]
  set core [need core]
  set die [$top getDieArea]
  set third [expr {[$die xMin] + [$die dx] / 3}]
  set partition [$top findInst u_core]
  if {$partition eq "NULL"} {
    error "no u_core in the top"
  }
  set shell_end [[$partition getBBox] xMin]
  set west_limit [expr {min($third, $shell_end)}]
  lassign [misplaced_pins $top triglav_rbn $west_limit] top_counts top_misplaced
  lassign [misplaced_pins $core rbn_core 0] core_counts core_misplaced

  set stream_x {}
  foreach bterm [$top getBTerms] {
    if {[pin_edge triglav_rbn [$bterm getName]] ne "west"} {
      foreach pin [$bterm getBPins] {
        lappend stream_x [[$pin getBBox] xMin] [[$pin getBBox] xMax]
      }
    }
  }
  if {[llength $stream_x] > 0} {
    set stream_x [lsort -integer $stream_x]
    puts [format "  stream pins from x %.2f to %.2f um, shell ends at %.2f um, west third at %.2f um" \
      [um $top [lindex $stream_x 0]] [um $top [lindex $stream_x end]] [um $top $shell_end] [um $top $third]]
  }
  puts "  top: [dict get $top_counts west] west, [dict get $top_counts north] north, [dict get $top_counts south] south"
  puts "  rbn_core: [dict get $core_counts west] west"

  set misplaced [concat $top_misplaced [lmap item $core_misplaced {string cat "rbn_core " $item}]]
  set total [expr {[tcl::mathop::+ {*}[dict values $top_counts]] + [dict get $core_counts west]}]
  set detail "[llength $misplaced] of $total pins off their edge"
  if {[llength $misplaced] > 0} {
    append detail ": [join [lrange $misplaced 0 4] {, }]"
  }
  result [expr {[llength $misplaced] == 0}] pin_sides $detail
}

# CLAMPS
# Every rbn_core output must reach nothing but the AND gates of rbn_iso_and
# under u_clamps, through buffers at most, and each gate's other input must
# be the enable of its group: the group's clamp flop ORed with test_mode.
# Antenna diodes on these nets are allowed, since the flow puts one beside
# every gate that the partition drives.
# The specification clamps every output, so no output is excused here. An
# output that it left unclamped would be listed with its reason.
set unclamped [dict create]
set clamp_enables {
  u_stream_iso   stream
  u_register_iso register
  u_scan_iso     register
  u_ijtag_iso    ijtag
}
set enable_sources {
  stream   {u_stream/stream_enable* test_mode}
  register {u_seq/clamp_open* test_mode}
  ijtag    {u_sib/hold* test_mode}
}

# Buffers and hold delay cells are what the flow inserts on a net.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate4sd* $master]}]
}

proc clamp_group {inst} {
  if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
    return ""
  }
  if {[regexp {^u_clamps/(u_[a-z]+_iso)/} [$inst getName] -> group] &&
      [dict exists $::clamp_enables $group]} {
    return $group
  }
  return ""
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Loads of a net, through buffers: the clamp inputs reached, the buffers
# and diodes passed and whatever else is found.
proc loads {net source} {
  set clamps {}
  set buffers 0
  set diodes 0
  set others {}
  set pending [list $net $source]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net source]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set label "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
      if {[$iterm isOutputSignal]} {
        if {$iterm ne $source} {
          lappend others "driver $label"
        }
      } elseif {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      } elseif {[$iterm isInputSignal] && [is_buffer $inst]} {
        incr buffers
        set output [output_iterm $inst]
        lappend pending [$output getNet] $output
      } elseif {[$iterm isInputSignal] && [clamp_group $inst] ne ""} {
        lappend clamps $iterm
      } else {
        lappend others $label
      }
    }
    foreach bterm [$net getBTerms] {
      lappend others "port [$bterm getName]"
    }
  }
  return [list $clamps $buffers $diodes $others]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc driver_name {driver} {
  if {$driver eq ""} {
    return "no driver"
  }
  if {[string match *dbBTerm $driver]} {
    return "port [$driver getName]"
  }
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Driver of an input, back through buffers.
proc root_driver {iterm} {
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "" && [string match *dbITerm $driver] && [is_buffer [$driver getInst]]} {
    set driver [net_driver [[lindex [input_iterms [$driver getInst]] 0] getNet]]
  }
  return $driver
}

# Flops, ports and macros that feed a driver through logic.
proc cone_sources {driver} {
  set sources {}
  set pending [list $driver]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending driver]
    if {$driver eq ""} {
      lappend sources "an undriven net"
      continue
    }
    if {[string match *dbBTerm $driver]} {
      lappend sources [$driver getName]
      continue
    }
    set inst [$driver getInst]
    if {[$inst getName] in $seen} {
      continue
    }
    lappend seen [$inst getName]
    if {[llength $seen] > 50} {
      error "the enable cone of [driver_name $driver] passes 50 cells"
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend sources [$inst getName]
      continue
    }
    foreach input [input_iterms $inst] {
      lappend pending [net_driver [$input getNet]]
    }
  }
  return [lsort -unique $sources]
}

check clamps {
  set top [need top]
  set partition [$top findInst u_core]
  if {$partition eq "NULL"} {
    error "no u_core in the top"
  }
  set faults {}
  set outputs 0
  set buffers 0
  set diode_count 0
  set data_input [dict create]

  # DATA PATHS
  foreach iterm [$partition getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "OUTPUT"} {
      continue
    }
    set name [$mterm getName]
    if {[dict exists $unclamped $name]} {
      puts "  $name not clamped: [dict get $unclamped $name]"
      continue
    }
    incr outputs
    if {[$iterm getNet] eq "NULL"} {
      lappend faults "$name is not connected"
      continue
    }
    lassign [loads [$iterm getNet] $iterm] clamps passed diodes others
    incr buffers $passed
    incr diode_count $diodes
    foreach other $others {
      lappend faults "$name reaches $other"
    }
    if {[llength $clamps] == 0} {
      lappend faults "$name reaches no clamp"
    }
    foreach clamp $clamps {
      set gate [[$clamp getInst] getName]
      if {[dict exists $data_input $gate]} {
        lappend faults "$gate takes two core outputs"
      }
      dict set data_input $gate $clamp
    }
  }

  # ENABLES
  set gates 0
  set roots [dict create]
  foreach inst [$top getInsts] {
    set group [clamp_group $inst]
    if {$group eq ""} {
      continue
    }
    incr gates
    set gate [$inst getName]
    if {![dict exists $data_input $gate]} {
      lappend faults "$gate takes no core output"
      continue
    }
    set inputs [input_iterms $inst]
    set data [dict get $data_input $gate]
    set enable [lsearch -all -inline -not -exact $inputs $data]
    if {[llength $inputs] != 2 || [llength $enable] != 1} {
      lappend faults "$gate has no separate enable input"
      continue
    }
    dict lappend roots [dict get $clamp_enables $group] [root_driver [lindex $enable 0]]
  }
  foreach {kind patterns} $enable_sources {
    if {![dict exists $roots $kind]} {
      lappend faults "no gate on the $kind enable"
      continue
    }
    set drivers [lsort -unique [lmap driver [dict get $roots $kind] {driver_name $driver}]]
    if {[llength $drivers] != 1} {
      lappend faults "the $kind gates have [llength $drivers] enable drivers: [join [lrange $drivers 0 3] {, }]"
      continue
    }
    set sources [cone_sources [lindex [dict get $roots $kind] 0]]
    set matched [expr {[llength $sources] > 0}]
    foreach source $sources {
      set matched [expr {$matched && [matches $source $patterns]}]
    }
    foreach pattern $patterns {
      set matched [expr {$matched && [llength [lsearch -glob $sources $pattern]] > 0}]
    }
    puts "  $kind enable: [lindex $drivers 0] from [join $sources {, }]"
    if {!$matched} {
      lappend faults "the $kind enable comes from [join $sources {, }], not [join $patterns {, }]"
    }
  }

  set detail "$outputs rbn_core outputs to $gates clamp gates through $buffers buffers ($diode_count diodes)"
  if {[llength $faults] > 0} {
    append detail ", faults: [join [lrange $faults 0 4] {; }]"
  }
  result [expr {[llength $faults] == 0 && $outputs > 0}] clamps $detail
}

if {$failures > 0} {
  puts "$failures layout checks failed"
  exit 1
}
puts "All layout checks passed"
