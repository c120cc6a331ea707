source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/scripts/scan_procs.tcl
source $::env(FLOW_DIR)/backend/eco_procs.tcl

# The register takes the name that synthesis gives it in the patched RTL, so
# that equivalence pairs it with the RTL's register.
set flop_name {reg_busy$_DFF_PN0_}
set reference_name {datapath_busy_late\[0\]$_DFF_PN0_}

# Driver of a net through buffers and delay cells: the first other output
# pin, or the input port.
proc data_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Clock port of a register through buffers and inverters alone, or "" where
# a clock gate or an inversion lies on the way.
proc ungated_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "" : [$bterm getName]}]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc reset_source {inst} {
  return [data_source [[$inst findITerm RESET_B] getNet]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc input_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# PORT BUFFERS
# The register goes ahead of the port's own buffers: those whose output
# reaches the port alone. Further back the chain also feeds the busy term's
# loads inside the core (CORE_STATUS.BUSY through u_regs), which must keep
# the unregistered term.
set net [[$block findBTerm reg_busy] getNet]
set buffers {}
while {1} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    error "reg_busy has no driving cell"
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [llength $buffers] > 0 && [input_count $net] > 1} {
    break
  }
  lappend buffers $inst
  set net $input
}
if {[llength $buffers] == 0} {
  error "reg_busy has no port buffer"
}
set first_buffer [lindex $buffers end]
set busy_net [[$first_buffer findITerm A] getNet]
set source [data_source $busy_net]
puts "reg_busy: [llength $buffers] port buffers of its own ([join [lmap b $buffers {$b getName}] {, }])"
puts "reg_busy: first of them [$first_buffer getName], on net [$busy_net getName] with\
  [input_count $busy_net] loads, driven from [[[lindex $source 1] getInst] getName]\
  ([[[[lindex $source 1] getInst] getMaster] getName])"

# REFERENCE REGISTER
# The busy term's own trailing register gives the clock, the reset and the
# scan flop type that the new register must share.
set reference [$block findInst $reference_name]
if {$reference eq "NULL"} {
  error "no register $reference_name"
}
set flop_master [$reference getMaster]
set reference_clock [ungated_clock $reference]
set reference_reset [reset_source $reference]
if {$reference_clock ne "core_clk"} {
  error "$reference_name is not on the ungated core_clk"
}
puts "reference: [$flop_master getName], reset from [lindex $reference_reset 0]\
  [expr {[lindex $reference_reset 0] eq "pin" ? [[[lindex $reference_reset 1] getInst] getName] : [lindex $reference_reset 1]}]"

# Scan flops of the same clock and reset, outside every synchronizer.
set eligible {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $flop_master || [first_stage $inst] || [string match *sync* [$inst getName]]} {
    continue
  }
  if {[ungated_clock $inst] ne "core_clk" || [reset_source $inst] ne $reference_reset} {
    continue
  }
  lappend eligible $inst
}
puts "eligible neighbours: [llength $eligible]"

# FREE SPACE
# Runs of fill cells in the rows near the first buffer. The register goes in
# the nearest run that is wide enough, at the point nearest the buffer.
set target [centre $first_buffer]
set width [$flop_master getWidth]
set reach [expr {40 * $dbu}]
set fills_by_row [dict create]
foreach inst [$block getInsts] {
  set cell [$inst getBBox]
  if {abs([$cell yMin] - [lindex $target 1]) <= $reach && abs([$cell xMin] - [lindex $target 0]) < $reach
      && [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    dict lappend fills_by_row [$cell yMin] [list [$cell xMin] [$cell xMax] $inst]
  }
}
set runs {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $fills_by_row [$box yMin]]} {
    continue
  }
  set fills [lsort -integer -index 0 [dict get $fills_by_row [$box yMin]]]
  set run {}
  foreach fill [concat $fills [list {-1 -1 {}}]] {
    if {[llength $run] > 0 && [lindex $fill 0] == [lindex $run end 1]} {
      lappend run $fill
      continue
    }
    if {[llength $run] > 0} {
      lappend runs [list $row [lindex $run 0 0] [lindex $run end 1] [lmap f $run {lindex $f 2}]]
    }
    set run [list $fill]
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set best {}
foreach run $runs {
  lassign $run row start end cells
  if {$end - $start < $width} {
    continue
  }
  set origin [lindex [$row getOrigin] 0]
  set x [expr {min(max([lindex $target 0] - $width / 2, $start), $end - $width)}]
  set x [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
  if {$x < $start} {
    incr x $site_width
  }
  set y [[$row getBBox] yMin]
  set score [distance [list [expr {$x + $width / 2}] $y] $target]
  if {$best eq "" || $score < [lindex $best 0]} {
    set best [list $score $row $x $y $cells]
  }
}
if {$best eq ""} {
  error "no free space for the register within [expr {$reach / $dbu}] um of the first buffer"
}
lassign $best score row x y cells
puts [format "register at (%.2f, %.2f) um, %.2f um from the first buffer, row %s" \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($score) / $dbu}] [$row getName]]

# CLOCK, RESET AND SCAN ENABLE
# Each taken from the nearest eligible register whose net on that pin still
# has room under the fanout limit of 8.
set spot [list [expr {$x + $width / 2}] $y]
set by_distance [lsort -command {apply {{a b} {
  upvar spot spot
  expr {[distance [centre $a] $spot] - [distance [centre $b] $spot]}
}}} $eligible]
set control_nets [dict create]
foreach pin {CLK RESET_B SCE} {
  foreach inst $by_distance {
    set net [[$inst findITerm $pin] getNet]
    if {[input_count $net] < 8} {
      dict set control_nets $pin $net
      puts "$pin from [$inst getName] on [$net getName]\
        ([format %.1f [expr {double([distance [centre $inst] $spot]) / $dbu}]] um away)"
      break
    }
  }
  if {![dict exists $control_nets $pin]} {
    error "no eligible register with room on its $pin net"
  }
}

# SCAN LINK
# The register goes between two eligible registers that are next to each
# other in a chain: the one whose scan data pin is nearest takes the new
# register's output, and the new register takes its old scan data net.
set link ""
foreach inst [lsort -command {apply {{a b} {
  upvar spot spot
  expr {[distance [centre $a] $spot] - [distance [centre $b] $spot]}
}}} $eligible] {
  set source [data_source [[$inst findITerm SCD] getNet]]
  if {[lindex $source 0] ne "pin"} {
    continue
  }
  set previous [[lindex $source 1] getInst]
  if {[lindex $source 1] ne [$previous findITerm Q] || [lsearch -exact $eligible $previous] < 0} {
    continue
  }
  set link [list $previous $inst]
  break
}
if {$link eq ""} {
  error "no chain link between two eligible registers"
}
lassign $link previous next
puts "scan link: [$previous getName] -> new register -> [$next getName]"

# EDIT
set before [eco_snapshot $block]
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set removed {}
set span_start $x
set span_end [expr {$x + $width}]
foreach fill $cells {
  set box [$fill getBBox]
  if {[$box xMax] > $x && [$box xMin] < $x + $width} {
    set span_start [expr {min($span_start, [$box xMin])}]
    set span_end [expr {max($span_end, [$box xMax])}]
    lappend removed [$fill getName]
    odb::dbInst_destroy $fill
  }
}
puts "fill cells removed: [join $removed {, }]"

set flop [odb::dbInst_create $block $flop_master $flop_name]
$flop setOrient [$row getOrient]
$flop setLocation $x $y
$flop setPlacementStatus PLACED

set registered_net [odb::dbNet_create $block reg_busy_registered]
set scan_net [[$next findITerm SCD] getNet]
[$first_buffer findITerm A] disconnect
[$first_buffer findITerm A] connect $registered_net
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $registered_net
foreach {pin net} [list D $busy_net Q $registered_net SCD $scan_net \
    CLK [dict get $control_nets CLK] RESET_B [dict get $control_nets RESET_B] \
    SCE [dict get $control_nets SCE]] {
  [$flop findITerm $pin] connect $net
}

# The sites left beside the register by the removed fill cells get fill
# cells of the ECO's own names.
set index 0
foreach {start end} [list $span_start $x [expr {$x + $width}] $span_end] {
  while {$start < $end} {
    set sites [expr {($end - $start) / $site_width}]
    set fill [[ord::get_db] findMaster [expr {$sites >= 2 ? "sg13g2_fill_2" : "sg13g2_fill_1"}]]
    set inst [odb::dbInst_create $block $fill eco_fill_$index]
    $inst setOrient [$row getOrient]
    $inst setLocation $start $y
    $inst setPlacementStatus PLACED
    incr start [$fill getWidth]
    incr index
  }
}
puts "fill cells added: $index"

# ROUTING
# Only the nets of the new register are routed again, with antenna repair.
eco_reroute $block $before $::env(REPORTS_DIR)/6_eco_drc.rpt

# CHAIN REPORT
# The release's chain report, with the register between its two neighbours
# in the chain and that chain's length one more.
set base_reports [string map {/eco /base} $::env(REPORTS_DIR)]
set source [open $base_reports/scan_chains.rpt]
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set pair [list "  [$previous getName] core_clk" "  [$next getName] core_clk"]
set at -1
for {set i 1} {$i < [llength $lines]} {incr i} {
  if {[lrange $lines [expr {$i - 1}] $i] eq $pair} {
    set at $i
  }
}
if {$at < 0} {
  error "[$previous getName] and [$next getName] are not next to each other in the chain report"
}
set lines [linsert $lines $at "  $flop_name core_clk"]
for {set i $at} {$i >= 0} {incr i -1} {
  if {[regexp {^chain (\d+): (\d+) flops, (.*)$} [lindex $lines $i] -> chain count rest]} {
    set lines [lreplace $lines $i $i "chain $chain: [expr {$count + 1}] flops, $rest"]
    puts "chain $chain: [expr {$count + 1}] flops"
    break
  }
}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [join $lines "\n"]
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
