source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED TIMING
# The flow's repairs ran on estimates. This round reads the routed wires as
# eco_extract.tcl extracted and scaled them for each corner, and its margins
# cover the change from the routed database to the final one.
set setup_margin 0.05
set hold_margin 0.03
source $::env(BACKEND_SDC_FILE)
proc read_extracted {} {
  foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
  }
}
read_extracted
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
  puts "No repair needed"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# REPAIR
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Setup is repaired by sizing alone, since the resizer's buffering builds
# trees from global routes and stops on some routed nets (RSZ-0074, a driver
# and a load in one global cell). New hold buffers' nets are estimated from
# placement. The estimate covers every net, so the extracted parasitics are
# read again over it.
estimate_parasitics -placement
read_extracted
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffering

# Hold repair legalizes the whole block after inserting its buffers, and the
# cells that it moved took a thousand nets into the reroute. Every placed cell
# is locked while it runs.
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Cells that repair left alone are locked while the new ones are legalized,
# so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets of every new, resized, moved or flipped cell lose their wires and are routed
# again. The rest keep theirs.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[info exists before($name)] && $before($name) eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO nets rerouted: [dict size $touched]"
# A crowded spot left to the detailed router is cheaper than a failed
# round.
global_route -end_incremental -allow_congestion

# ROUTE
# The nets that were routed again can break antenna rules again, so
# antenna repair and routing go round until the checker finds none.
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
}
if {[check_antennas]} {
  puts "Antenna violations left after the ECO round"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
