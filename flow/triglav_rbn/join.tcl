uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# The shell's last VSS stripe is widened across the gap and 1 um onto the
# partition's first TopMetal1 stripe, so that the shell's VSS and the
# partition's VSS are one piece of metal.
set block [ord::get_db_block]
set core_x [ord::microns_to_dbu $::core_x]
set join_end [ord::microns_to_dbu $::join_x]
set overlap [ord::microns_to_dbu 1.0]
set joined 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box xMax] != $join_end} {
      continue
    }
    odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] \
      [expr {$core_x + $overlap}] [$box yMax] STRIPE
    odb::dbSBox_destroy $box
    incr joined
  }
}
if {$joined != 1} {
  error "found $joined VSS stripes ending at the shell's edge, expected 1"
}

# TAPS
source [file join [file dirname [info script]] .. scripts check_taps.tcl]
