set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tiehi_master [$db findMaster sg13g2_tiehi]

source [file join [file dirname [info script]] scan_procs.tcl]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# SCAN FLOPS
# The first stage of a synchronizer must feed its second stage and nothing
# else, scan data pins included, so it is kept out of the ordering and goes
# into the chain just ahead of its second stage.
set flops {}
set first_stages [dict create]
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    set flop [list $inst $x $y $clock]
    if {[first_stage $inst]} {
      dict set first_stages [$inst getName] [list $flop [second_stage $inst]]
    } else {
      lappend flops $flop
    }
  } elseif {[string match sg13g2_df* $master]} {
    incr plain_flops
  }
}
if {$plain_flops > 0} {
  error "$plain_flops flops have no scan equivalent"
}
set ahead_of [dict create]
dict for {name entry} $first_stages {
  lassign $entry flop second
  if {[dict exists $first_stages $second]} {
    error "first stage $name feeds another first stage"
  }
  dict lappend ahead_of $second $flop
}

# CHAIN ORDER
# The flops are cut by height into one band per chain. In each band every
# clock gets its own run, out to the east along the lower half of the band
# and back along the upper half, so both ends of a chain stay at the west edge
# where its ports are.
proc band_order {band} {
  set clocks [dict create]
  foreach flop $band {
    dict lappend clocks [lindex $flop 3] $flop
  }
  set runs {}
  dict for {clock members} $clocks {
    lappend runs [list [llength $members] $members]
  }
  set order {}
  foreach run [lsort -integer -decreasing -index 0 $runs] {
    set members [lsort -integer -index 2 [lindex $run 1]]
    set half [expr {[llength $members] / 2}]
    set outward [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set inward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    lappend order {*}$outward {*}$inward
  }
  return $order
}

set flops [lsort -integer -decreasing -index 2 $flops]
set flop_count [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set order {}
  foreach flop [band_order [lrange $flops $first $last]] {
    set name [[lindex $flop 0] getName]
    if {[dict exists $ahead_of $name]} {
      lappend order {*}[dict get $ahead_of $name]
      dict unset ahead_of $name
    }
    lappend order $flop
  }
  lappend chains $order
}
if {[dict size $ahead_of] > 0} {
  error "no scan flop follows first stages ahead of [dict keys $ahead_of]"
}

# STITCHING
# Where a chain changes clock, a lockup latch that is open while the
# launching clock is low holds the data for half a cycle.
set scan_enable [port_net scan_en]
set lockups 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $report "chain $chain: [llength [lindex $chains $chain]] flops, scan_in\[$chain\] to scan_out\[$chain\]"
  set previous_net [port_net "scan_in\[$chain\]"]
  set previous ""
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y clock
    if {$previous ne "" && $clock ne [lindex $previous 3]} {
      set launch [lindex $previous 0]
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tiehi_master "${name}_tie"]
      set launch_box [$launch getBBox]
      foreach cell [list $latch $tie] {
        $cell setLocation [$launch_box xMin] [$launch_box yMin]
        $cell setPlacementStatus PLACED
      }
      connect_pin $latch D $previous_net
      connect_pin $latch GATE_N [[$launch findITerm CLK] getNet]
      connect_pin $latch RESET_B [output_net $tie L_HI]
      set previous_net [output_net $latch Q]
      puts $report "  lockup $name"
      incr lockups
    }
    connect_pin $inst SCD $previous_net
    connect_pin $inst SCE $scan_enable
    set previous_net [output_net $inst Q]
    set previous $flop
    puts $report "  [$inst getName] [lindex $clock 0]"
  }

  # The port's old driver, a tie cell from the RTL, goes with its net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    set driver [net_driver $old_net]
    if {[llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  $port connect $previous_net
}
close $report
puts "Scan: $flop_count flops in $chain_count chains, $lockups lockup latches"
