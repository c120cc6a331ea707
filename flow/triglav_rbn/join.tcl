uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# The shell's last VSS stripe is joined to the partition's first TopMetal1
# stripe, which is VSS, by bridges across the gap. One piece of metal over
# the whole height would be 30.08 um wide, over the 30 um above which the kit
# asks for slits, and the bridges are too short for that rule.
set block [ord::get_db_block]
set partition_x [ord::microns_to_dbu $::core_x]
set join_end [ord::microns_to_dbu $::join_x]
set overlap [ord::microns_to_dbu 1.0]
set bridge_height [ord::microns_to_dbu 20.0]
set bridge_pitch [ord::microns_to_dbu 60.0]

set master [[$block findInst u_core] getMaster]
set first_stripe {}
foreach mpin [[$master findMTerm VSS] getMPins] {
  foreach pin_box [$mpin getGeometry] {
    if {[[$pin_box getTechLayer] getName] eq "TopMetal1" && [$pin_box xMin] == 0
        && [$pin_box xMax] >= $overlap} {
      set first_stripe [list [$pin_box yMin] [$pin_box yMax]]
    }
  }
}
if {$first_stripe eq ""} {
  error "found no VSS TopMetal1 stripe on the partition's west edge"
}
lassign $first_stripe stripe_bottom stripe_top

set joined 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box xMax] != $join_end} {
      continue
    }
    set layer [$box getTechLayer]
    set bottom [expr {max([$box yMin], $stripe_bottom)}]
    set top [expr {min([$box yMax], $stripe_top)}]
    for {set y [expr {$bottom + $bridge_height}]} {$y + 2 * $bridge_height <= $top} {incr y $bridge_pitch} {
      odb::dbSBox_create $swire $layer $join_end $y [expr {$partition_x + $overlap}] \
        [expr {$y + $bridge_height}] STRIPE
      incr joined
    }
  }
}
if {$joined < 10} {
  error "found $joined bridges from the shell's VSS stripe to the partition, expected at least 10"
}

# PARTITION TAPS
# The chip's VDD_SW and VSS taps on the partition land on its TopMetal1
# stripes, which the top sees only as the macro's pins. Each landing gets a
# piece of the top's own TopMetal1 over the stripe, with a pin, so that the
# top's grid, drop analysis and abstract have the taps.
set layer [[ord::get_db_tech] findLayer TopMetal1]
set half_width [ord::microns_to_dbu [expr {$::stripe_tm1_width / 2.0}]]
set half_height [ord::microns_to_dbu 10.0]
foreach {name type} {VDD_SW POWER VSS GROUND} {
  set net [$block findNet $name]
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  $bterm setSigType $type
  $bterm setIoType INOUT
  foreach tap [core_taps $name $::core_x] {
    lassign $tap - x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set box [list [expr {$x - $half_width}] [expr {$y - $half_height}] \
      [expr {$x + $half_width}] [expr {$y + $half_height}]]

    # The landing must lie on one of the partition's stripes of the same net.
    set landed 0
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[$pin_box getTechLayer] ne $layer} {
          continue
        }
        if {[$pin_box xMin] + $partition_x <= [lindex $box 0] && [lindex $box 2] <= [$pin_box xMax] + $partition_x
            && [$pin_box yMin] <= [lindex $box 1] && [lindex $box 3] <= [$pin_box yMax]} {
          set landed 1
        }
      }
    }
    if {!$landed} {
      error "$name tap at $tap lies on no $name stripe of the partition"
    }
    odb::dbSBox_create $swire $layer {*}$box STRIPE
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$box
    $bpin setPlacementStatus FIRM
  }
}

# TAPS
source [file join [file dirname [info script]] .. scripts check_taps.tcl]
