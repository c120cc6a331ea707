uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# BANKS
set bank_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $::bank_master} {
    lappend bank_names [$inst getName]
  }
}
if {[llength $bank_names] != $::bank_count} {
  error "found [llength $bank_names] banks of $::bank_master, expected $::bank_count"
}

# Banks go in pairs across the channel, bank 0 at the hub: even banks in the
# north row (R0) and odd banks in the south row, mirrored (MX), so that all
# pins face the channel.
# The south row lies partly in the row margin, outside the core area, so the
# banks are placed in the database directly rather than by place_macro.
set block [ord::get_db_block]
set bank 0
foreach name [lsort -dictionary $bank_names] {
  set inst [$block findInst $name]
  set x [lindex $::bank_x [expr {$bank / 2}]]
  if {$bank % 2 == 0} {
    $inst setOrient R0
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $::north_y]
  } else {
    $inst setOrient MX
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $::south_y]
  }
  $inst setPlacementStatus FIRM
  incr bank
}
