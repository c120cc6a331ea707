# Usage: openroad -exit scripts/ir_levels.tcl, from the project's root, with
# IR_POWER set to an instance power table of the top (default: sign-off's)
package require json

set top_odb build/flow/triglav_rbn/results/ihp-sg13g2/triglav_rbn/base/6_final.odb
set power_table [expr {[info exists ::env(IR_POWER)] ? $::env(IR_POWER) : "build/signoff/triglav_rbn/power/instances.tsv"}]
set core_report [expr {[info exists ::env(IR_CORE_REPORT)] ? $::env(IR_CORE_REPORT) : "build/signoff/rbn_core/report.json"}]
set out [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/ir_levels"}]
set partition u_core
set typ_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set tech_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
file mkdir $out

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach file [list $top_odb $power_table $core_report $typ_lib $tech_lef] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc limit_pct {level} {
  if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read_text signoff/$level.limits.toml] -> value]} {
    fail "no ir_drop_pct in signoff/$level.limits.toml"
  }
  return $value
}

# SUPPLY
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read_text $typ_lib] -> supply]} {
  fail "no nom_voltage in $typ_lib"
}
read_db $top_odb

# RESISTANCE
# The flow's set_layer_rc leaves its own values in the database, so each
# layer takes its sheet or cut resistance from the kit's technology LEF.
set tech [ord::get_db_tech]
set layer ""
set resistances 0
foreach line [split [read_text $tech_lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.]+)\s*;} $line -> ohms]} {
    [$tech findLayer $layer] setResistance $ohms
    incr resistances
  }
}
if {$resistances < 10} {
  fail "only $resistances layer resistances in $tech_lef"
}
set scene [sta::cmd_scene]

# INSTANCE POWER
# The database escapes the brackets of bus names, and the power table does
# not. The partition draws its current at its own taps, where its own run feeds
# it, so it adds nothing to the top's metal. Its own run judges the rest.
set power [dict create]
set lines [split [string trim [read_text $power_table]] "\n"]
set header [split [lindex $lines 0] "\t"]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
  fail "$power_table has no instance and total_w columns: $header"
}
foreach line [lrange $lines 1 end] {
  set fields [split $line "\t"]
  set value [lindex $fields $power_column]
  if {![string is double -strict $value]} {
    fail "unparsed line in $power_table: $line"
  }
  dict set power [lindex $fields $name_column] $value
}
set block [ord::get_db_block]
set matched 0
set shell_power 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set watts 0.0
  if {[dict exists $power $name]} {
    incr matched
    if {$name ne $partition} {
      set watts [dict get $power $name]
    }
  }
  set shell_power [expr {$shell_power + $watts}]
  psm::set_inst_power $inst $scene $watts
}
if {$matched < 0.9 * [dict size $power]} {
  fail "only $matched of [dict size $power] instances in $power_table are in the layout"
}
puts [format "shell power %.3f mW over %d instances" [expr {$shell_power * 1000}] $matched]

# PARTITION'S OWN DROP
set report [json::json2dict [read_text $core_report]]
if {[dict get $report verdict] ne "PASS"} {
  fail "the partition's run in $core_report did not pass"
}
set core_drop [dict create]
foreach item [dict get $report checks ir items] {
  if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} {
    continue
  }
  if {![regexp {([0-9.]+)\s*%} [dict get $item text] -> value]} {
    fail "no drop in the partition's item [dict get $item name]: [dict get $item text]"
  }
  dict set core_drop $net $value
}
if {[dict size $core_drop] == 0} {
  fail "no drop items in $core_report"
}

# DROP AT THE TOP
set top_limit [limit_pct triglav_rbn]
set core_limit [limit_pct rbn_core]
set sources [read_text flow/triglav_rbn/power_sources.toml]
set status 0
foreach net {VDD VSS VDD_SW} {
  if {![regexp -line "^sources\\.$net = (.*)\$" $sources -> points]} {
    fail "no sources for $net"
  }
  set ground [expr {$net eq "VSS"}]
  set volts [expr {$ground ? 0.0 : $supply}]
  set_pdnsim_net_voltage -net $net -voltage $volts

  # The solver feeds a net at its pins, so the taps become the net's only
  # pins, each 10 um square, and the old pins stay as plain metal.
  set supply_net [$block findNet $net]
  set wire [odb::dbSWire_create $supply_net ROUTED]
  foreach port [$supply_net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$supply_net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $supply_net ${net}_tap]
  }
  set pin [odb::dbBPin_create $port]
  set half [ord::microns_to_dbu 5.0]
  set taps 0
  foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $points] {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]
    incr taps
  }
  if {$taps == 0} {
    fail "no taps read for $net"
  }
  $pin setPlacementStatus FIRM
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv

  set worst 0.0
  set nodes 0
  foreach line [lrange [split [string trim [read_text $out/$net.voltage.csv]] "\n"] 1 end] {
    set voltage [lindex [split $line ,] end]
    if {![string is double -strict $voltage]} {
      fail "unparsed line in $out/$net.voltage.csv: $line"
    }
    set drop [expr {$ground ? $voltage : $supply - $voltage}]
    set worst [expr {max($worst, $drop)}]
    incr nodes
  }
  if {$nodes == 0} {
    fail "no nodes on $net"
  }
  set top_pct [expr {100.0 * $worst / $supply}]
  set verdict [expr {$top_pct <= $top_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  set line [format "%s %-6s top %.3f%% (limit %.1f%%) over %d nodes" $verdict $net $top_pct $top_limit $nodes]
  if {[dict exists $core_drop $net]} {
    set partition_pct [dict get $core_drop $net]
    append line [format ", partition %.2f%% (limit %.1f%%), both %.2f%% (limit %.1f%%)" \
      $partition_pct $core_limit [expr {$top_pct + $partition_pct}] [expr {$top_limit + $core_limit}]]
  }
  puts $line
}
exit $status
