uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# SUPPLY NETS
# The partition keeps its own VDD_SW. Its VSS is the shell's VSS.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_SW -inst_pattern {^u_core$} -pin_pattern {^VDD_SW$} -power
add_global_connection -net VSS -inst_pattern {^u_core$} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# SHELL GRID
# Its TopMetal1 stripes stop at the partition, whose own stripes take over.
# The last VSS stripe takes the ends of the shell's VSS rails, and join.tcl
# carries it onto the partition's first TopMetal1 stripe, which is VSS.
define_pdn_grid -name shell_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid shell_grid -layer Metal1 -width $::stripe_m1_width -followpins
add_pdn_stripe -grid shell_grid -layer TopMetal1 -width $::stripe_tm1_width \
  -pitch $::stripe_tm1_pitch -spacing $::stripe_tm1_spacing -offset $::top_vdd_tm1_offset \
  -nets {VDD VSS}
add_pdn_connect -grid shell_grid -layers {Metal1 TopMetal1} -max_columns 2

# VDD BAND
# One wide Metal5 stripe runs the length of the band and carries VDD from
# the band's taps to the shell.
define_pdn_grid -name band_grid -voltage_domains CORE
add_pdn_stripe -grid band_grid -layer Metal5 -width $::band_stripe_width -nets VDD \
  -number_of_straps 1 -pitch $::die_height -offset $::band_stripe_offset
add_pdn_connect -grid band_grid -layers {Metal5 TopMetal1}
