# Netlist edits on the clock are made in the database directly, because
# insert_buffer stops on the estimated parasitics after the tree (EST-0104).
proc ::clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Puts a cell of the given master between the net and the listed load pins,
# next to the first of them, and returns the cell.
proc ::insert_clock_cell {master_name name loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net [[lindex $loads 0] getNet]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  lassign [[lindex $loads 0] getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc ::bank_of {name} {
  if {[regexp {^g_bank\\\[(\d+)\\\]\.u_slice/u_bank/} $name -> bank]} {
    return $bank
  }
  return ""
}
