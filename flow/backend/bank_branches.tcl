source [file join [file dirname [info script]] clock_edit.tcl]

# BANK BRANCHES
# Each bank's interface registers and its two clock pins get a buffer of
# their own, so that the tree builder gives each group a subtree whose input
# can be delayed after the tree.
set block [ord::get_db_block]
array set registers {}
array set macro_pins {}
foreach inst [$block getInsts] {
  set bank [bank_of [$inst getName]]
  if {$bank eq ""} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend registers($bank) [$inst findITerm CLK]
  } elseif {$master eq "RM_IHPSG13_1P_2048x64_c2_bm_bist"} {
    lappend macro_pins($bank) [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]
  }
}
foreach bank [lsort -integer [array names registers]] {
  insert_clock_cell sg13g2_buf_4 bank_register_root_$bank $registers($bank)
  insert_clock_cell sg13g2_buf_4 bank_macro_root_$bank $macro_pins($bank)
  puts "Bank $bank branch: [llength $registers($bank)] registers"
}
global_connect
detailed_placement
