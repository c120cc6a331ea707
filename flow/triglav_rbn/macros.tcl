uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# The partition fills the strip east of the shell, under the VDD band.
set core [[ord::get_db_block] findInst u_core]
$core setOrient R0
$core setLocation [ord::microns_to_dbu $::core_x] 0
$core setPlacementStatus FIRM
