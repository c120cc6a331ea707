set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set clocks $::env(FLAT_CLOCKS)
set failures 0
set notes {}
sta::set_thread_count $::env(FLAT_THREADS)
file mkdir $out

proc driver_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq ""} {
    return 0
  }
  return [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
}

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Runs a command with its messages captured, so that its warnings can be read.
proc captured {command} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$code} {
    stop "$command: $message"
  }
  return $text
}

proc warnings {text} {
  return [lsearch -all -inline -regexp [split $text "\n"] {^Warning}]
}

# FILES
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
switch $corner {
  slow {
    set libs [list $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib \
      $lib_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib]
  }
  fast {
    set libs [list $lib_dir/sg13g2_stdcell_fast_1p32V_m40C.lib \
      $lib_dir/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib]
  }
  default {
    stop "no corner $corner"
  }
}
set top_netlist $::env(FLAT_TOP_NETLIST)
set core_netlist $::env(FLAT_CORE_NETLIST)
set sdc $::env(FLAT_SDC)
set top_spef $::env(FLAT_TOP_SPEF)
set core_spef $::env(FLAT_CORE_SPEF)
set core_path $::env(FLAT_CORE_PATH)
foreach file [concat $libs $top_netlist $core_netlist $sdc $top_spef $core_spef] {
  if {![file readable $file]} {
    stop "missing file $file"
  }
}

# LIBRARIES
# The bank view is read as the kit ships it, with the 6.4e-14 pF load limit
# on A_DOUT. Its violations are counted apart from the others below.
foreach lib $libs {
  set text [captured {read_liberty $lib}]
  foreach line [warnings $text] {
    fail "read_liberty: $line"
  }
}

# NETLISTS
# The top's netlist has u_core as an instance of rbn_core, and the core's
# netlist defines that module, so the link gives one flat design.
foreach command [list [list read_verilog $core_netlist] [list read_verilog $top_netlist] {link_design triglav_rbn}] {
  set text [captured $command]
  foreach line [warnings $text] {
    fail "[lindex $command 0]: $line"
  }
}
set core_cells [get_cells -quiet $core_path/*]
if {[llength $core_cells] == 0} {
  stop "$core_path holds no cells, so rbn_core was not linked from its netlist"
}
set core_inputs [get_pins -quiet -filter "direction == input" $core_path/*]
set core_outputs [get_pins -quiet -filter "direction == output" $core_path/*]
puts "NOTE [llength [get_cells -hierarchical *]] instances, [llength $core_cells] of them in $core_path,\
  [llength $core_inputs] inputs and [llength $core_outputs] outputs on its boundary"

# PARASITICS
# Each level's SPEF is read at its own place in the hierarchy. A driver that
# no SPEF annotates keeps the pin capacitance alone, which hides its wire.
if {$top_spef ne ""} {
  foreach {spef path} [list $top_spef "" $core_spef $core_path] {
    if {$path eq ""} {
      set text [captured {read_spef $spef}]
    } else {
      set text [captured {read_spef -path $path $spef}]
    }
    set lines [warnings $text]
    if {[llength $lines]} {
      fail "[llength $lines] warnings reading $spef"
    }
  }
  # A driver with no load has no wire to annotate, such as the tree
  # builder's dummy loads or an unread input, so only the rest count.
  set text [captured {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  set loadless 0
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {Found (\d+) (partially )?unannotated drivers} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> name]} {
      if {[driver_loads $name] == 0} {
        incr loadless
      } else {
        incr unannotated
      }
    }
  }
  if {![regexp {Found \d+ unannotated drivers} $text]} {
    stop "report_parasitic_annotation gave no count"
  }
  if {$loadless > 0} {
    lappend notes "$loadless unannotated drivers with no load, not counted"
  }
  if {$unannotated > $::env(FLAT_UNANNOTATED_MAX)} {
    fail "annotation: $unannotated drivers unannotated or partly annotated, over $::env(FLAT_UNANNOTATED_MAX)"
  }
  set parasitics spef
} else {
  set unannotated n/a
  set parasitics none
  lappend notes "no parasitics read: wires are ideal, pin loads only"
}

# CONSTRAINTS
# The top's SDC reads the mode from the Tcl variable SIGNOFF_MODE, as
# sign-off sets it, and builds its port budgets on the propagated clocks once
# clock_tree_built is 1.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# The SDC joins hierarchy levels with '?', which openroad matches to the '/'
# in a flattened name. sta keeps that '/' as an escaped divider, which only a
# '/' in the pattern matches, so a run-time copy spells each joint as '/'.
set channel [open $sdc]
set sdc_text [read $channel]
close $channel
set joints [regsub -all {([][A-Za-z0-9_*])\?([A-Za-z0-9_*])} $sdc_text {\1/\2} sdc_text]
set sdc_copy $out/[file tail $sdc]
set channel [open $sdc_copy w]
puts -nonewline $channel $sdc_text
close $channel
puts "NOTE $joints hierarchy joints spelled with '/' in $sdc_copy"
set text [captured {read_sdc $sdc_copy}]
set boundary_lines {}
foreach line [warnings $text] {
  if {[regexp {line (\d+), '([^']+)' is not a valid endpoint} $line -> number pin]
      && [string match $core_path/* $pin]} {
    lappend boundary_lines $number
  } else {
    fail "read_sdc: $line"
  }
}

# BOUNDARY EXCEPTIONS
# The SDC ends some bounds at u_core's pins, which are endpoints only while
# the core is a block. Flat, sta drops them, so each such line is applied
# again with -through in place of -to. Its variables are the SDC's globals.
set sdc_lines [split $sdc_text "\n"]
foreach number [lsort -unique -integer $boundary_lines] {
  set command [lindex $sdc_lines [expr {$number - 1}]]
  if {![regsub { -to } $command { -through } command] || ![info complete $command]} {
    stop "line $number of the SDC can't be applied through the boundary: $command"
  }
  set text [captured [list uplevel #0 $command]]
  if {[llength [warnings $text]]} {
    fail "line $number through the boundary: [lindex [warnings $text] 0]"
  }
  puts "NOTE line $number applied through the boundary: [string trim $command]"
}
foreach clock [all_clocks] {
  if {$clocks eq "propagated" && ![$clock is_propagated]} {
    fail "clock [get_name $clock] is not propagated"
  }
}

# CORE MODE
# rbn_core.sdc holds the core's test controls, and in shift its resets, at
# its own ports. Flat, the shell's logic must give them the same values.
if {$mode eq "scan_shift"} {
  set held {test_mode 1 scan_en 1 core_rst_n 1 ijtag_rst_n 1}
} elseif {$mode eq "func_off"} {
  set held {}
} else {
  set held {test_mode 0 scan_en 0}
}
foreach {port value} $held {
  set loads [get_pins -quiet -of_objects [get_nets $core_path/$port] -filter "direction == input"]
  set actual [lsort -unique [lmap pin $loads {sta::pin_sim_logic_value $pin}]]
  if {$actual ne $value} {
    fail "$core_path/$port is '$actual' at its [llength $loads] loads flat, where rbn_core.sdc holds it at $value in $mode"
  }
}

# CORE CROSSINGS
# The top's SDC sees rbn_core at its pins. Flat, the crossings inside the
# core need the bounds that rbn_core.sdc gives them, on the same pins under
# u_core, or they are timed as synchronous paths between unrelated clocks.
set core_period 11.111

# START leaves its tck update bit for a core_clk synchronizer
set start_sync [get_pins $core_path/u_ijtag/u_start_sync/meta*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks tck] -to $start_sync
set_false_path -hold -from [get_clocks tck] -to $start_sync

# Status levels into their tck synchronizer
set status_sync [get_pins $core_path/u_ijtag/u_status_sync/meta*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $status_sync
set_false_path -hold -from [get_clocks core_clk] -to $status_sync

# FAIL_ADDR is frozen while the TDR captures it
set fail_capture [get_pins $core_path/u_ijtag/g_bank*u_tdr/shift*/D]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $fail_capture
set_false_path -hold -from [get_clocks core_clk] -to $fail_capture

# Outside shift the core's scan data pins get the same plain bound as the
# shell's, because a chain changes clock through a lockup latch.
set core_scan_data [get_pins -quiet $core_path/*/SCD]
if {$mode ne "scan_shift" && [llength $core_scan_data]} {
  set_max_delay $core_period -ignore_clock_latency -to $core_scan_data
}
foreach {name pins} [list start_sync $start_sync status_sync $status_sync fail_capture $fail_capture] {
  if {[llength $pins] == 0} {
    fail "core crossing $name matches no pin"
  }
}

# OCV AND UNCERTAINTY
# Sign-off derates cells and nets by 5% early and late, and holds each clock
# to the specification's uncertainty. Whatever the SDC leaves out is set here.
write_sdc -no_timestamp $out/constraints.sdc
set channel [open $out/constraints.sdc]
set written [read $channel]
close $channel
foreach side {early late} bound {0.95 1.05} {
  foreach kind {cell_delay net_delay} {
    set found 0
    foreach line [split $written "\n"] {
      if {[regexp "^set_timing_derate -$side (\[^\\\[\]*)\$" $line -> rest]} {
        set value [lindex $rest end]
        set flags [lrange $rest 0 end-1]
        if {"-cell_check" in $flags || ([llength [lsearch -all $flags *_delay]] && "-$kind" ni $flags)} {
          continue
        }
        if {($side eq "early" && $value <= $bound) || ($side eq "late" && $value >= $bound)} {
          set found 1
        }
      }
    }
    if {!$found} {
      set_timing_derate -$side -$kind $bound
      lappend notes "derate -$side -$kind $bound added"
    }
  }
}
set setup_uncertainty {core_clk 0.3 hclk 0.4 tck 1.0}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach side {setup hold} {
    set lines [lsearch -all -inline -regexp [split $written "\n"] "^set_clock_uncertainty .*-$side .*\\m$name\\M"]
    if {[llength [lsearch -all -inline -not -regexp $lines {-from|-to}]] == 0} {
      set value [expr {$side eq "hold" ? 0.05 : [dict get $setup_uncertainty $name]}]
      set_clock_uncertainty -$side $value $clock
      lappend notes "uncertainty -$side $value added on $name"
    }
  }
}

# Port budgets count from the register nearest the mean arrival of its
# clock. Flat, the mean takes in the core's registers too, where sign-off's
# top run sees the core as a block.
set references [dict create]
foreach {match clock pin} [regexp -all -inline {get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}} $written] {
  dict set references $clock $pin
}
proc mean_latency {clock inside} {
  global core_path
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match $core_path/* [get_full_name $pin]] != $inside} {
      continue
    }

    # A stopped clock (func_off) leaves the pin with no finite arrival.
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e6 || abs($early) > 1e6} {
      continue
    }
    set sum [expr {$sum + ($late + $early) / 2}]
    incr count
  }
  return [expr {$count ? [format %.3f [expr {$sum / $count}]] : "n/a"}]
}

dict for {clock pin} $references {
  puts "NOTE port delays on $clock count from $pin; mean rising arrival [mean_latency $clock 0] ns\
    at the shell's registers, [mean_latency $clock 1] ns at the core's"
}

# CLOCK REACH
# Flat, core_clk reaches the core's registers through the shell's clock gate
# and the row buffers' own gates. The count under u_core shows whether each
# clock arrives there as sign-off's core run expects.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers [all_registers -cells -clock $name]
  set inside 0
  foreach register $registers {
    if {[string match $core_path/* [get_full_name $register]]} {
      incr inside
    }
  }
  puts "NOTE clock $name reaches [llength $registers] registers, $inside of them in $core_path"
}

# CHECK SETUP
# An endpoint that check_setup calls unconstrained passes when the timer
# finds a path to it bounded by set_max_delay, as in the flow checks. With
# VDD_SW off, the core's clock is stopped and its registers are not timed.
set text [captured {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}]
set listing ""
set unconstrained 0
set core_off 0
foreach line [split $text "\n"] {
  if {[regexp {There (is|are) \d+ unclocked register} $line]} {
    set listing registers
  } elseif {[regexp {There (is|are) \d+ unconstrained endpoint} $line]} {
    set listing endpoints
  } elseif {[regexp {There (is|are) \d+} $line] || [regexp {^Warning} $line]} {
    fail "check_setup: [string trim $line]"
    set listing ""
  } elseif {$listing ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {$mode eq "func_off" && [string match $core_path/* $name]} {
      incr core_off
    } elseif {$listing eq "registers"} {
      fail "unclocked register $name"
    } else {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq "" || [llength [find_timing_paths -to $pin -path_delay max]] == 0} {
        fail "unconstrained endpoint $name"
        incr unconstrained
      }
    }
  } else {
    set listing ""
  }
}
if {$core_off} {
  lappend notes "$core_off unclocked or unconstrained pins in $core_path, whose clock is off"
}

# CLOCK CROSSINGS
# Clocks of different periods are asynchronous here, so every setup path
# between them must end in a bound. One that is timed as synchronous shows an
# exception that the flat design has lost. In scan shift the tester drives
# every clock port from one 20 MHz clock, and those paths are timed as they are.
foreach launch [all_clocks] {
  foreach capture [all_clocks] {
    if {[get_property $launch period] == [get_property $capture period]} {
      continue
    }
    set ends [find_timing_paths -from $launch -to $capture -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1]
    foreach end $ends {
      if {![$end is_path_delay]} {
        fail "[get_name $launch] to [get_name $capture] timed as synchronous at [get_full_name [$end pin]]"
      }
    }
  }
}

# SLACK
proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc worst {delay args} {
  set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return n/a
  }
  return [ns [[lindex $ends 0] slack]]
}

set figures [dict create mode $mode corner $corner parasitics $parasitics clocks $clocks]
foreach {check delay} {setup max hold min} {
  dict set figures ${check}_wns [format %.3f [worst_slack -$delay]]
  dict set figures ${check}_tns [format %.3f [total_negative_slack -$delay]]
  dict set figures ${check}_violations [sta::endpoint_violation_count $delay]
  dict set figures ${check}_into_core [worst $delay -through $core_inputs]
  dict set figures ${check}_out_of_core [worst $delay -through $core_outputs]
}

proc violations {args} {
  set text [captured [list report_check_types -violators {*}$args]]
  return [lsearch -all -inline -regexp [split $text "\n"] {\(VIOLATED\)}]
}

# Pulse width counts with slack in sign-off
dict set figures pulse_width_violations [llength [violations -min_pulse_width]]

# ELECTRICAL
set dout 0
set capacitance 0
foreach line [violations -max_capacitance] {
  if {[string match */A_DOUT* [lindex $line 0]]} {
    incr dout
  } else {
    incr capacitance
  }
}
dict set figures dout_capacitance_violations $dout
dict set figures capacitance_violations $capacitance
dict set figures slew_violations [llength [violations -max_slew]]
# Antenna diodes are no logic load, and sign-off leaves them out of a net's
# fanout, while report_check_types counts them: the flow's antenna repair puts
# up to 24 on one net. Each driver over its limit is counted again without
# them.
set fanout 0
foreach line [violations -max_fanout] {
  lassign $line pin limit
  set loads 0
  set pins [sta::Pin_connected_pin_iterator [get_pins $pin]]
  while {[$pins has_next]} {
    set load [$pins next]
    if {![get_property $load is_hierarchical] && [get_property $load direction] eq "input"
        && [get_property [get_cells -of_objects $load] ref_name] ne "sg13g2_antennanp"} {
      incr loads
    }
  }
  $pins finish
  if {$loads > $limit} {
    puts "Fanout over the limit without antenna diodes: $pin $loads (at most $limit)"
    incr fanout
  }
}
dict set figures fanout_violations $fanout
dict set figures unannotated $unannotated
dict set figures unconstrained $unconstrained

# PATHS
set count $::env(FLAT_PATHS)
set format {-format full_clock_expanded -fields {slew capacitance fanout} -digits 3}
puts "\nWORST SETUP PATHS"
report_checks -path_delay max -group_path_count $count -format end
puts "\nWORST HOLD PATHS"
report_checks -path_delay min -group_path_count $count -format end
foreach {title pins} [list "INTO $core_path" $core_inputs "OUT OF $core_path" $core_outputs] {
  foreach {check delay} {SETUP max HOLD min} {
    puts "\n$check PATHS $title"
    report_checks -through $pins -path_delay $delay -group_path_count $count -sort_by_slack {*}$format
  }
}

# CLOCK TREES
if {$mode eq "func_on" && $clocks eq "propagated"} {
  source [file join [file dirname [info script]] clock_trees.tcl]
}

# RESULT
foreach note $notes {
  puts "NOTE $note"
}
set channel [open $out/result.txt w]
dict for {key value} $figures {
  puts "RESULT $key $value"
  puts $channel "$key $value"
}
puts $channel "failures $failures"
close $channel
if {$failures} {
  puts "FLAT TIMING $mode $corner: $failures checks failed"
  exit 1
}
puts "FLAT TIMING $mode $corner: ran"
