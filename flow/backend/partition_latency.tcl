# PARTITION LATENCY
# The tree builder balances the shell's registers to the latest sink in the
# partition's view (max_clock_tree_path), a bank's late branch, which put the
# shell's registers about 1 ns behind the partition's mean arrival at slow.
# Both levels count their port budgets from the mean, so delay buffers come
# off the shell's branch until its mean is within half a buffer of the
# partition's, at the slow corner that the tree was balanced at.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]

# GATED CLOCK DRIVER
# The shell's clock gate (sg13g2_slgcp_1, the kit's only size) drove the
# partition's clock pin, 0.15 pF, at a slew of 1.09 ns at slow. The
# partition's views are written with an ideal edge at that pin, so its tree
# ran about 0.23 ns later in the block than in its views. A clock buffer
# beside the gate drives the pin instead.
set gate [$block findInst u_core_clock_gate/u_icg]
set gated [[$gate findITerm GCLK] getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] core_clk_gate_buffer]
set buffered [odb::dbNet_create $block core_clk_gate_buffered]
$buffered setSigType CLOCK
foreach iterm [$gated getITerms] {
  if {[$iterm getInst] ne $gate} {
    $iterm disconnect
    $iterm connect $buffered
  }
}
[$buffer findITerm A] connect $gated
[$buffer findITerm X] connect $buffered
$buffer setLocation {*}[$gate getLocation]
$buffer setPlacementStatus PLACED
global_connect
detailed_placement
estimate_parasitics -placement

set latency {}
set channel [open $::env(CORE_LATENCY)]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 2} {
    dict set latency {*}$line
  }
}
close $channel

proc ::clock_pin_arrival {name clock corner} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc ::remove_clock_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

foreach clock {core_clk tck} {
  if {![dict exists $latency $clock]} {
    error "No mean arrival of $clock in $::env(CORE_LATENCY)"
  }
  set chain {}
  foreach inst [$block getInsts] {
    if {[regexp "^delaybuf_(\\d+)_$clock\$" [$inst getName] -> index]} {
      lappend chain [list $index $inst]
    }
  }
  set chain [lsort -integer -index 0 $chain]
  set removed 0
  while 1 {
    set shell [mean_clock_arrival $clock slow]
    set partition [expr {[clock_pin_arrival u_core/$clock $clock slow] + [dict get $latency $clock]}]
    set gap [expr {$shell - $partition}]
    puts [format "%s: shell mean %.3f ns, partition mean %.3f ns, %d delay buffers left" \
      $clock $shell $partition [llength $chain]]
    if {$gap < 0.05 || [llength $chain] == 0} {
      break
    }
    if {$removed && $gap >= $last_gap} {
      error "Removing a delay buffer of $clock did not bring the shell's registers earlier"
    }
    set last_gap $gap
    remove_clock_buffer [lindex $chain end 1]
    set chain [lrange $chain 0 end-1]
    incr removed
    estimate_parasitics -placement
  }
  puts "$clock: $removed delay buffers removed"
}
detailed_placement

source [file join [file dirname [info script]] repair_after_tree.tcl]
