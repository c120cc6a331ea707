# The partition's abstract has no antenna values, so nets across its edge can
# break the rule in the GDS while check_antennas passes. A diode goes beside
# each of its input pins and beside each gate that it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set partition [$block findInst u_core]
set offset [ord::microns_to_dbu 3.0]

proc add_diode {block diode net name x y} {
  set cell [odb::dbInst_create $block $diode $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
}

# DIODES
set added 0
foreach iterm [$partition getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$iterm isInputSignal]} {
    set box [$iterm getBBox]
    add_diode $block $diode $net partition_diode_$added \
      [expr {[$box xMin] - $offset}] [$box yMin]
    incr added
  } elseif {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $partition} {
        set box [[$load getInst] getBBox]
        add_diode $block $diode $net partition_diode_$added [$box xMin] [$box yMin]
        incr added
      }
    }
  }
}
puts "Partition antenna diodes: $added"

global_connect
detailed_placement
check_placement
