uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# The partition's halo clears the gap to the shell and, above the partition,
# the whole VDD band, so only the shell keeps rows.
cut_rows -halo_width_x $::shell_gap -halo_width_y $::band_height
