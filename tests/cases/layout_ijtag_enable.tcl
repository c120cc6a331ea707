set register_gate [$top_block findInst {u_clamps/u_register_iso/g_bit\[0\].u_and}]
set ijtag_gate [$top_block findInst {u_clamps/u_ijtag_iso/g_bit\[0\].u_and}]
set enable [$ijtag_gate findITerm B]
$enable disconnect
$enable connect [[$register_gate findITerm B] getNet]
