uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# The shell's last VSS stripe is widened across the gap and 1 um onto the
# partition's first TopMetal1 stripe, so that the shell's VSS and the
# partition's VSS are one piece of metal.
set block [ord::get_db_block]
set partition_x [ord::microns_to_dbu $::core_x]
set join_end [ord::microns_to_dbu $::join_x]
set overlap [ord::microns_to_dbu 1.0]

# The joined shape must stay under TopMetal1's 30 um width for slits, so the
# shell's stripe gives up its west edge by what the gap adds.
set master [[$block findInst u_core] getMaster]
set first_stripe_end 0
foreach mpin [[$master findMTerm VSS] getMPins] {
  foreach pin_box [$mpin getGeometry] {
    if {[[$pin_box getTechLayer] getName] eq "TopMetal1" && [$pin_box xMin] <= $overlap} {
      set first_stripe_end [expr {max($first_stripe_end, [$pin_box xMax])}]
    }
  }
}
if {$first_stripe_end == 0} {
  error "found no VSS TopMetal1 stripe on the partition's west edge"
}
set join_start [expr {$partition_x + $first_stripe_end - [ord::microns_to_dbu 29.9]}]

set joined 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box xMax] != $join_end} {
      continue
    }
    odb::dbSBox_create $swire [$box getTechLayer] [expr {max([$box xMin], $join_start)}] [$box yMin] \
      [expr {$partition_x + $overlap}] [$box yMax] STRIPE
    odb::dbSBox_destroy $box
    incr joined
  }
}
if {$joined != 1} {
  error "found $joined VSS stripes ending at the shell's edge, expected 1"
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
