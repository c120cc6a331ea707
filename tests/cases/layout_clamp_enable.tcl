set gate [$top_block findInst {u_clamps/u_stream_iso/g_bit\[1\].u_and}]
set enable [$gate findITerm B]
$enable disconnect
$enable connect [[$top_block findBTerm test_mode] getNet]
