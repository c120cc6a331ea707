uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# The bank's read leaves about 1.5 ns after its 9.0 ns clock-to-output at
# the slow corner, so each output register is moved from its global place to
# the channel edge right under its A_DOUT pin, before the repair after global
# placement. Detailed placement then legalizes it within a few rows of the
# pin.
set block [ord::get_db_block]
set row [ord::microns_to_dbu $::row_height]
set halo [ord::microns_to_dbu $::bank_halo_y]
set moved 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne $::bank_master} {
    continue
  }
  set box [$bank getBBox]
  foreach iterm [$bank getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {$load eq $iterm || ![string match sg13g2_sdf* [[$register getMaster] getName]]} {
        continue
      }
      if {[$bank getOrient] eq "R0"} {
        set y [expr {[$box yMin] - $halo - $row}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
      $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "Bank output registers moved to their pins: $moved"
