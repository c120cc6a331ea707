# POWER DOMAINS
create_power_domain PD_TOP
create_power_domain PD_CORE -elements {u_core}

# SUPPLIES
# The board switches VDD_SW from its own pads, so the core domain has no
# switch cell and keeps no state.
create_supply_port VDD
create_supply_port VDD_SW
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_CORE -primary_power_net VDD_SW -primary_ground_net VSS

# ISOLATION
# The clamps are AND gates (rbn_iso_and) that the RTL places in u_clamps, on
# VDD. Each holds its output at 0 while its enable is low.
set_isolation iso_stream -domain PD_CORE \
    -elements {u_core/s_axis_tready u_core/m_axis_tvalid u_core/m_axis_tdata u_core/m_axis_tuser u_core/m_axis_tlast u_core/reg_rebin} \
    -clamp_value 0 -isolation_signal u_clamps/stream_open -isolation_sense low -location parent

set_isolation iso_register -domain PD_CORE \
    -elements {u_core/reg_ready u_core/reg_ack u_core/reg_rdata u_core/reg_busy u_core/scan_out} \
    -clamp_value 0 -isolation_signal u_clamps/register_open -isolation_sense low -location parent

set_isolation iso_ijtag -domain PD_CORE \
    -elements {u_core/ijtag_so} \
    -clamp_value 0 -isolation_signal u_clamps/ijtag_open -isolation_sense low -location parent

use_interface_cell clamp -domain PD_CORE -strategy {iso_stream iso_register iso_ijtag} -lib_cells {sg13g2_and2_1}
