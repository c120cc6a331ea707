uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# Every tap of the chip must land on TopMetal1 of its own net: a stripe of
# this level or a pin of the partition.
proc tm1_shapes {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  # Pins of an upright instance (the partition) are shifted to its origin.
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getOrigin] x y
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {[$inst getOrient] ne "R0"} {
          error "[$inst getName] is not upright"
        }
        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

set block [ord::get_db_block]
set missed {}
dict for {net_name taps} [level_taps $::env(DESIGN_NAME)] {
  set shapes [tm1_shapes [$block findNet $net_name]]
  foreach tap $taps {
    lassign $tap layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set landed 0
    foreach shape $shapes {
      lassign $shape x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set landed 1
        break
      }
    }
    if {!$landed} {
      lappend missed "$net_name at $tap"
    }
  }
}
if {$missed ne ""} {
  error "taps off their net's TopMetal1: $missed"
}
puts "All taps land on TopMetal1 of their nets"
