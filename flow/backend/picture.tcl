read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# The grid and fill are dropped from this session's copy so that the cells
# and signal wires show.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
save_image -width 2400 $::env(REPORTS_DIR)/6_final.png
