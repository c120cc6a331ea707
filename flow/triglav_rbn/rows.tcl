uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# The partition's halo clears the gap to the shell and, above the partition,
# the whole VDD band, so only the shell keeps rows.
cut_rows -halo_width_x $::shell_gap -halo_width_y $::band_height

# The band's Metal5 stripe crosses the shell, where the vias from the rails
# to TopMetal1 would short VSS to it, so the shell has no rows from the
# band's lower edge up.
set band_bottom [ord::microns_to_dbu [expr {$::top_margin_y + $::band_stripe_offset - $::band_stripe_width / 2.0 - $::row_height}]]
set removed 0
foreach row [[ord::get_db_block] getRows] {
  if {[[$row getBBox] yMax] > $band_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "Rows removed under the VDD band: $removed"
