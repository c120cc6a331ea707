set net [[[$top_block findInst u_core] findITerm m_axis_tvalid] getNet]
set master [[$top_block getDataBase] findMaster sg13g2_inv_1]
set load [odb::dbInst_create $top_block $master extra_load]
[$load findITerm A] connect $net
