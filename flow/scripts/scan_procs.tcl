proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Clock of a flop: the port or the cell that its clock comes from, through
# buffers, inverters and clock gates, with the inversions counted.
proc clock_source {net} {
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] $inverted]
    }
  }
}

# The first stage of a synchronizer is the register named meta in rbn_sync
# and rbn_reset_sync.
proc first_stage {inst} {
  return [regexp {(^|/)meta[^/]*$} [$inst getName]]
}

# Second stage: the one flop whose D pin the first stage drives.
proc second_stage {inst} {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[$loads getMTerm] getName] ne "D"} {
    error "first stage [$inst getName] does not feed a single D pin"
  }
  return [[$loads getInst] getName]
}
