uplevel #0 [list source [file join [file dirname [info script]] .. outline.tcl]]

# SUPPLY NETS
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -pin_pattern {^VDD!$}
add_global_connection -net VDD_SW -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_SW -ground VSS

# RAILS AND TOPMETAL1 STRIPES
# Stripe offsets give the centre of the first stripe. The first TopMetal1
# stripe is VSS, flush with the west edge.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $::stripe_m1_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::stripe_tm1_width \
  -pitch $::stripe_tm1_pitch -spacing $::stripe_tm1_spacing -offset $::core_vss_tm1_offset \
  -starts_with GROUND

# The rail vias are held to two columns so that the stacks under each
# TopMetal1 stripe leave most of its width to vertical signal tracks.
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 2

# METAL5 STRIPES
# They spread the current across the strip and cross the banks' Metal4
# supply pins: every bank has VDD_SW stripes over the 38.8 um of its VDD!
# pins next to the pin edge. They form a grid of their own, since pdngen
# looks for a connection from the rails to the next layer up, which Metal5
# runs parallel to. Each stripe lies in the middle of a row, between the
# rails' via stacks: a stripe over a rail put its TopVia1 array on top of the
# stack's, on another cut grid, and at the west edge the VSS stack went
# through the VDD_SW stripe.
define_pdn_grid -name lateral_grid -voltage_domains CORE
add_pdn_stripe -grid lateral_grid -layer Metal5 -width $::stripe_m5_width \
  -pitch $::stripe_m5_pitch -spacing $::stripe_m5_spacing -offset $::stripe_m5_offset
add_pdn_connect -grid lateral_grid -layers {Metal5 TopMetal1}

# BANK PINS
define_pdn_grid -name bank_grid -macro -cells $::bank_master -grid_over_boundary
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
