source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_placed.rpt w]
file delete $::env(REPORTS_DIR)/3_placed_paths.rpt

# SETUP AT THE SLOW CORNER
# Paths are sorted by the clock that captures them, so that those under a
# set_max_delay count with their clock too.
puts $report [format "%-10s %10s %10s %10s" clock wns_ns tns_ns failing]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set wns ""
  foreach path [find_timing_paths -to $clock -scenes slow -path_delay max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
  }
  if {$wns eq ""} {
    puts $report [format "%-10s %10s %10s %10s" $name - - -]
    continue
  }

  # Each search frees the paths of the one before, so every slack is read
  # before the next search.
  set tns 0.0
  set failing 0
  foreach path [find_timing_paths -to $clock -scenes slow -path_delay max \
      -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $path slack]}]
    incr failing
  }
  puts $report [format "%-10s %10.3f %10.3f %10d" $name $wns $tns $failing]
  report_checks -to $clock -scenes slow -path_delay max -group_path_count 3 -format full_clock \
    -fields {fanout cap slew} >> $::env(REPORTS_DIR)/3_placed_paths.rpt
}

# BANK OUTPUT REGISTERS
# The read path leaves no room for wire, so every A_DOUT pin is measured to
# the register that it feeds.
set distances {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {$load ne $iterm} {
        lassign [[$load getInst] getLocation] x y
        lappend distances [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      }
    }
  }
}
if {[llength $distances] > 0} {
  set distances [lsort -integer $distances]
  puts $report [format "A_DOUT to register: median %.1f um, worst %.1f um over %d pins" \
    [ord::dbu_to_microns [lindex $distances [expr {[llength $distances] / 2}]]] \
    [ord::dbu_to_microns [lindex $distances end]] [llength $distances]]
}

# UTILIZATION
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK}} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set core [$block getCoreArea]
puts $report [format "Utilization: %.1f%% of the core area, cells and macros" \
  [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]

# CONGESTION
# A global route that is not kept gives the overflow estimate.
source $::env(FASTROUTE_TCL)
utl::redirectStringBegin
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/3_placed_congestion.rpt
set route_log [utl::redirectStringEnd]
puts $route_log
set in_table 0
foreach line [split $route_log "\n"] {
  if {[string match *Final\ congestion\ report* $line]} {
    set in_table 1
  }
  if {$in_table} {
    puts $report $line
  }
}
close $report

# PICTURE
source [file join [file dirname [info script]] hide_grid.tcl]
save_image -width 2400 $::env(REPORTS_DIR)/3_placed.png
