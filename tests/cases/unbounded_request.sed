s/^set bus_in \[get_ports {reg_req reg_write reg_addr\* reg_wdata\*}\]/set bus_in [get_ports {reg_write reg_addr* reg_wdata*}]/
