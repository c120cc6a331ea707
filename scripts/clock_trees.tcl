# Sourced at the end of a flat timing session in func_on, once its slack
# figures are written. Arrivals are read without the OCV derate, so that they
# give the trees' own insertion delay.
unset_timing_derate
set clock_table [open $out/clock_trees.txt w]

proc clock_row {args} {
  global clock_table
  puts "CLOCK [join $args { }]"
  puts $clock_table [join $args "\t"]
}

proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late] || abs($late) > 1e6} {
    fail "clock pin [get_full_name $pin] has no arrival"
    return ""
  }
  return $late
}

# Minimum, maximum and mean of {name arrival} pairs, each extreme with its
# sink, less an offset.
proc spread {pairs {offset 0.0}} {
  if {[llength $pairs] == 0} {
    return {0 n/a n/a n/a n/a n/a n/a}
  }
  set sorted [lsort -real -index 1 $pairs]
  lassign [lindex $sorted 0] low_name low
  lassign [lindex $sorted end] high_name high
  set sum 0.0
  foreach pair $pairs {
    set sum [expr {$sum + [lindex $pair 1]}]
  }
  set mean [expr {$sum / [llength $pairs] - $offset}]
  return [list [llength $pairs] [format %.3f [expr {$low - $offset}]] [format %.3f [expr {$high - $offset}]] \
    [format %.3f $mean] [format %.3f [expr {$high - $low}]] $low_name $high_name]
}

proc sink_pairs {pins} {
  set pairs {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value ne ""} {
      lappend pairs [list [get_full_name $pin] $value]
    }
  }
  return $pairs
}

proc inside_core {name} {
  global core_path
  return [string match $core_path/* $name]
}

# SINKS
# Register and latch clock pins, and the banks' clock pins, which
# all_registers leaves out as the macro has no sequential group.
set bank_clock_pins [get_pins -quiet -hierarchical */A_CLK]
set bank_bist_clock_pins [get_pins -quiet -hierarchical */A_BIST_CLK]
if {[llength $bank_clock_pins] != 12 || [llength $bank_bist_clock_pins] != 12} {
  fail "expected 12 bank clock pins and 12 BIST clock pins, found [llength $bank_clock_pins] and [llength $bank_bist_clock_pins]"
}
set sinks [dict create]
foreach clock {core_clk hclk tck} {
  set pins [all_registers -clock_pins -clock $clock]
  if {$clock eq "core_clk"} {
    set pins [concat $pins $bank_clock_pins $bank_bist_clock_pins]
  }
  dict set sinks $clock [sink_pairs $pins]
}

# INSERTION DELAY
# From the block's clock port to each sink, flat and per level. The
# partition's own figures count from its clock pin, as its views do.
clock_row table insertion clock scope sinks min max mean skew min_sink max_sink
foreach clock {core_clk hclk tck} {
  set all [dict get $sinks $clock]
  set shell {}
  set core {}
  foreach pair $all {
    if {[inside_core [lindex $pair 0]]} {
      lappend core $pair
    } else {
      lappend shell $pair
    }
  }
  clock_row insertion $clock flat {*}[spread $all]
  clock_row insertion $clock shell {*}[spread $shell]
  clock_row insertion $clock core_flat {*}[spread $core]
  # A hierarchical pin has no arrival, so the partition's figures count from
  # the first cell on its clock net inside it.
  set entry {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $core_path/$clock] -filter "direction == input"] {
    if {[inside_core [get_full_name $pin]]} {
      lappend entry [list [get_full_name $pin] [arrival $pin]]
    }
  }
  if {[llength $core]} {
    if {[llength $entry] == 0} {
      fail "no cell on $core_path/$clock inside the partition"
      continue
    }
    lassign [lindex [lsort -real -index 1 $entry] 0] entry_name entry_arrival
    clock_row insertion $clock core_entry 1 [format %.3f $entry_arrival] [format %.3f $entry_arrival] \
      [format %.3f $entry_arrival] 0.000 $entry_name $entry_name
    clock_row insertion $clock core_own {*}[spread $core $entry_arrival]
  }
}

# PORT REGISTERS
# The first registers after an interface's inputs and the last ones before
# its outputs, by clock.
set interfaces {
  s_axis {s_axis_tvalid s_axis_tdata* s_axis_tuser* s_axis_tlast} {s_axis_tready}
  m_axis {m_axis_tready} {m_axis_tvalid m_axis_tdata* m_axis_tuser* m_axis_tlast}
  ahb {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready} {ahb_hreadyout ahb_hrdata* ahb_hresp}
  ijtag {ijtag_sel ijtag_ce ijtag_se ijtag_ue ijtag_si} {ijtag_so}
}
clock_row table ports interface clock sinks min max mean skew min_sink max_sink
foreach {interface inputs outputs} $interfaces {
  set names {}
  foreach end [find_timing_paths -from [get_ports $inputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [get_full_name [get_cells -of_objects [get_property $end endpoint]]]
  }
  foreach end [find_timing_paths -to [get_ports $outputs] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 10000 -unique_paths_to_endpoint] {
    lappend names [get_full_name [get_cells -quiet -of_objects [get_property $end startpoint]]]
  }
  set names [lsort -unique $names]
  set found 0
  foreach clock {core_clk hclk tck} {
    set pairs {}
    foreach pair [dict get $sinks $clock] {
      if {[lsearch -exact -sorted $names [file dirname [lindex $pair 0]]] >= 0} {
        lappend pairs $pair
      }
    }
    if {[llength $pairs]} {
      clock_row ports $interface $clock {*}[spread $pairs]
      incr found
    }
  }
  if {!$found} {
    fail "interface $interface has no port registers"
  }
}

# LATE BANK BRANCHES
# Each bank's interface registers against its macro's clock pin.
clock_row table bank bank macro_clock registers min_after max_after
for {set bank 0} {$bank < 12} {incr bank} {
  set prefix "$core_path/g_bank\\\[$bank\\\].u_slice/u_bank"
  set macro_pin [get_pins -quiet $prefix/u_sram/A_CLK]
  set registers {}
  foreach pair [dict get $sinks core_clk] {
    if {[string match "$prefix/*" [lindex $pair 0]] && ![string match */A_CLK [lindex $pair 0]]
        && ![string match */A_BIST_CLK [lindex $pair 0]]} {
      lappend registers $pair
    }
  }
  if {[llength $macro_pin] != 1 || [llength $registers] == 0} {
    fail "bank $bank: [llength $macro_pin] macro clock pins and [llength $registers] registers"
    continue
  }
  set macro [arrival $macro_pin]
  lassign [spread $registers $macro] count low high
  clock_row bank $bank [format %.3f $macro] $count $low $high
}

# GAP BETWEEN THE LEVELS
# Mean arrival of the shell's registers against the partition's, without
# the banks and their late branches, and against its port registers.
clock_row table gap clock shell_mean core_mean gap core_main_mean main_gap
foreach clock {core_clk tck} {
  set shell {}
  set core {}
  set main {}
  foreach pair [dict get $sinks $clock] {
    set name [lindex $pair 0]
    if {![inside_core $name]} {
      lappend shell [lindex $pair 1]
    } else {
      lappend core [lindex $pair 1]
      if {![string match "$core_path/g_bank*u_bank/*" $name]} {
        lappend main [lindex $pair 1]
      }
    }
  }
  set means {}
  foreach values [list $shell $core $main] {
    lappend means [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : "n/a"}]
  }
  lassign $means shell_mean core_mean main_mean
  if {"n/a" in $means} {
    fail "clock $clock has no registers on one side of the boundary"
    continue
  }
  clock_row gap $clock [format %.3f $shell_mean] [format %.3f $core_mean] \
    [format %.3f [expr {$shell_mean - $core_mean}]] [format %.3f $main_mean] \
    [format %.3f [expr {$shell_mean - $main_mean}]]
}
close $clock_table
