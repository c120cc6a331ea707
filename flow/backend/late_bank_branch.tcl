source [file join [file dirname [info script]] clock_edit.tcl]

set block [ord::get_db_block]
set late_target $::env(BANK_CLOCK_LATE)

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# BANK PINS
array set ::registers {}
array set ::macro_clock {}
foreach inst [$block getInsts] {
  set bank [bank_of [$inst getName]]
  if {$bank eq ""} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend ::registers($bank) [$inst findITerm CLK]
  } elseif {$master eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    set ::macro_clock($bank) [$inst findITerm A_CLK]
  }
}

proc bank_offset {bank} {
  set low 1e9
  set high -1e9
  set macro [pin_arrival $::macro_clock($bank)]
  foreach iterm $::registers($bank) {
    set offset [expr {[pin_arrival $iterm] - $macro}]
    set low [expr {min($low, $offset)}]
    set high [expr {max($high, $offset)}]
  }
  return [list $low $high]
}

# DELAY AHEAD OF EACH BRANCH
# Delay cells go in ahead of the bank's register subtree until its earliest
# register is clocked the target after A_CLK, by max arrivals, which are the
# slow corner's.
set inserted 0
for {set round 0} {$round < 10} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach bank [lsort -integer [array names ::registers]] {
    lassign [bank_offset $bank] low high
    if {$low >= $late_target - 0.05} {
      continue
    }
    set root [$block findInst bank_register_root_$bank]
    set head [$root findITerm A]
    set driver [[clock_driver [$head getNet]] getInst]
    if {[string match bank_delay_* [$driver getName]]} {
      set head [$driver findITerm A]
    }
    set gap [expr {$late_target - $low}]
    if {$gap > 0.5} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$gap > 0.2} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_2
    }
    insert_clock_cell $cell bank_delay_${bank}_$round [list $head]
    incr inserted
    incr added
  }
  if {!$added} {
    break
  }
  global_connect
  detailed_placement
}
puts "Late branch delay cells: $inserted"

# REPORT
estimate_parasitics -placement
foreach bank [lsort -integer [array names ::registers]] {
  lassign [bank_offset $bank] low high
  puts [format "Bank %2d registers clocked %.3f to %.3f ns after A_CLK (%d registers)" \
    $bank $low $high [llength $::registers($bank)]]
}
