uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# Rows stop short of every bank by half the gap between banks and by two rows
# on the pin edge, so no cell sits in the gaps or against the pins.
cut_rows -halo_width_x $::bank_halo_x -halo_width_y $::bank_halo_y
