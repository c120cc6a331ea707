set level $::env(WORST_LEVEL)
set mode $::env(WORST_MODE)
set corner $::env(WORST_CORNER)
set out $::env(WORST_OUT)
sta::set_thread_count 1
file mkdir $out

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
if {[string match slow* $corner]} {
  set role slow
  set bank_corner slow_1p08V_125C
} else {
  set role fast
  set bank_corner fast_1p32V_m55C
}
read_liberty $lib_dir/sg13g2_stdcell_$corner.lib
read_liberty $lib_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist_$bank_corner.lib
if {$level eq "triglav_rbn"} {
  read_liberty build/flow/rbn_core/results/ihp-sg13g2/rbn_core/base/final/rbn_core_$role.lib
}

# NETLIST AND PARASITICS
read_verilog build/signoff/$level/layout/final.v
link_design $level
set spef build/signoff/$level/parasitics/$corner.spef
read_spef $spef

# CONSTRAINTS
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1

# Sign-off's sdc.tcl leaves blocks out of the mean clock arrival, and finds
# them in OpenROAD's database, which plain sta lacks. So it is told the two
# block masters here. Without them the top counts u_core's clock pins
# as registers, and its worst setup moves by 12 ps at slow.
namespace eval ::ord {}
proc ::ord::get_db {} { return ::worst_db }
proc ::worst_db {method} {
  if {$method eq "getLibs"} {
    return ::worst_db
  }
  lmap name {RM_IHPSG13_1P_2048x64_c2_bm_bist rbn_core} { interp alias {} ::worst_$name {} ::worst_master $name }
}
proc ::worst_master {name method} { expr {$method eq "isBlock" ? 1 : $name} }

# sta keeps a flattened name's '/' as an escaped divider, which '?' in the
# SDC never matches, so a run-time copy spells each joint as '/'.
set channel [open constraints/$level.sdc]
set sdc_text [read $channel]
close $channel
regsub -all {([][A-Za-z0-9_*])\?([A-Za-z0-9_*])} $sdc_text {\1/\2} sdc_text
set channel [open $out/$level.sdc w]
puts -nonewline $channel $sdc_text
close $channel
source $out/$level.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asks for clock arrivals before its set_load, and a net's reduced
# model is kept from then on, so the SPEF is read again as sign-off does.
read_spef $spef
write_sdc -no_timestamp -digits 6 $out/effective.sdc

# ENDPOINT SLACKS
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc bare {name} { string map {\\ {}} $name }
set channel [open $out/slacks.tsv w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $channel [join [list $side [$end check_role] [ns [$end slack]] \
      [bare [get_full_name [$end pin]]] [bare [get_full_name [get_property $end startpoint]]]] \t]
  }
  puts $channel [join [list worst $side [ns [sta::worst_slack_cmd $side]]] \t]
}
close $channel

# TEN WORST PATHS
foreach {side word} {max setup min hold} {
  set slacks [lsort -real [lmap end [sta::find_timing_paths -path_delay $side -group_path_count 10 -sort_by_slack] {
    $end slack
  }]]
  set tenth [expr {[ns [lindex $slacks [expr {min(9, [llength $slacks] - 1)}]]] + 1e-6}]
  report_checks -path_delay $side -group_path_count 10 -sort_by_slack -slack_max $tenth \
    -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/$word.rpt
}

# ELECTRICAL
# The kit's bank view gives A_DOUT a limit of 6.4e-14 pF, so its 768 pins
# head the capacitance report and are read against 64 fF.
set_cmd_units -time ns -capacitance fF
foreach kind {max_slew max_capacitance} {
  report_check_types -$kind -max_count 1000 -no_line_splits -digits 4 > $out/$kind.rpt
}

# Sign-off counts a net's fanout without its antenna diodes
set channel [open $out/fanout.tsv w]
foreach net [get_nets *] {
  set loads 0
  set drivers {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      lappend drivers [bare [get_full_name $pin]]
    } elseif {$direction eq "input" && [get_property [get_cells -of_objects $pin] ref_name] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [get_full_name $port]
    } else {
      incr loads
    }
  }
  foreach driver $drivers {
    puts $channel "$loads\t$driver"
  }
}
close $channel
