#!/usr/bin/env bash
# Usage: power_sim.sh TOP_NETLIST CORE_NETLIST
# A netlist may be a Verilog file or a database (.odb). Paths are taken from
# the project's root, and OUT sets the run folder.
set -euo pipefail
cd "$(dirname "$0")/.."

top_netlist=$1
core_netlist=$2
out=${OUT:-build/simchecks/power_sim}
rm -rf "$out"
mkdir -p "$out"

# NETLISTS
source scripts/netlist_copy.sh
netlists="$(verilog_of "$top_netlist" triglav_rbn) $(verilog_of "$core_netlist" rbn_core)"

# CELL MODELS
# Flops and latches get 100 ps from clock to Q, as in the scan flush, so that
# registers on the gated core clock take the shell's old values.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sed -E '/^module sg13g2_(s?df|dl[lh])/,/^endmodule/ s/buf \((Q|Q_N), /buf #(0.1) (\1, /' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"

# CLAMP PROBES
# Every gate that the RTL places in rbn_clamps must be found, so the groups
# and their widths are listed here and not taken from the netlist. A netlist
# that keeps rbn_clamps holds each group's gates in the module instantiated
# as u_<group>_iso. In a flat netlist each gate's name carries that path.
awk -v groups="stream:84 register:35 scan:8 ijtag:1" -v probes="$out/clamp_probes.svh" '
  function connection(text, pin,    start, rest) {
    start = index(text, "." pin "(")
    if (!start)
      return ""
    rest = substr(text, start + length(pin) + 2)
    rest = substr(rest, 1, index(rest, ")") - 1)
    gsub(/^[ \t\n]+|[ \t\n]+$/, "", rest)
    return rest
  }

  FNR == 1 { pass++ }
  $1 == "module" { module = $2; sub(/\(.*/, "", module) }

  # NET USE
  pass == 1 {
    if (module == "rbn_clamps" && $2 ~ /^u_[a-z]+_iso$/) {
      holder[$1] = substr($2, 3, length($2) - 6)
      hierarchical = 1
    }
    if ($1 == "input" || $1 == "output" || $1 == "inout") {
      name = $NF
      sub(/;$/, "", name)
      port[module SUBSEP name] = 1
    } else if ($1 != "wire" && $1 != "module") {
      line = $0
      gsub(/[(),;{}=]/, " ", line)
      words = split(line, word, " ")
      for (w = 1; w <= words; w++)
        uses[module SUBSEP word[w]]++
    }
    next
  }

  # CLAMP GATES
  statement != "" || $1 ~ /^sg13g2_and2_[0-9]+$/ {
    statement = statement $0 "\n"
    if (index($0, ";") == 0)
      next
    split(statement, word, " ")
    name = substr(word[2], 2)
    group = ""
    if (hierarchical && module in holder && name ~ /^g_bit\[[0-9]+\]\.u_and$/) {
      group = holder[module]
      scope = "dut.u_clamps.u_" group "_iso."
    } else if (!hierarchical && module == "triglav_rbn" && name ~ /^u_clamps\/u_[a-z]+_iso\/g_bit\[[0-9]+\]\.u_and$/) {
      group = substr(name, 12, index(name, "_iso/") - 12)
      scope = "dut."
    }
    if (group != "") {
      bit = name
      sub(/^.*g_bit\[/, "", bit)
      sub(/\].*/, "", bit)
      key = group SUBSEP bit
      count[key]++
      gate[key] = scope "\\" name " "
      net = connection(statement, "X")
      base = net
      sub(/\[[0-9]+\]$/, "", base)
      if (net == "")
        fail[key] = "output unconnected"
      else if (net !~ /^(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*(\[[0-9]+\])?)$/)
        fail[key] = "output tied to " net
      else if (!((module SUBSEP base) in port) && uses[module SUBSEP net] < 2)
        fail[key] = "output net " net " has no load"
      output_net[key] = scope net " "
    }
    statement = ""
  }

  # PROBE LIST
  END {
    total = split(groups, list, " ")
    gates = 0
    for (g = 1; g <= total; g++) {
      split(list[g], field, ":")
      for (bit = 0; bit < field[2]; bit++) {
        key = field[1] SUBSEP bit
        label[gates] = "u_clamps/u_" field[1] "_iso/g_bit[" bit "].u_and"
        if (count[key] != 1)
          fail[key] = count[key] + 0 " instances"
        if (key in fail) {
          print "FAIL clamp gate " label[gates] ": " fail[key]
          errors++
        }
        pin_a[gates] = gate[key] ".A"
        pin_x[gates] = gate[key] ".X"
        net_x[gates] = output_net[key]
        gates++
      }
    }
    if (errors)
      exit 1

    printf "localparam int CLAMP_GATES = %d;\n", gates > probes
    printf "wire [CLAMP_GATES-1:0] clamp_inputs = {\n" > probes
    for (k = gates - 1; k >= 0; k--)
      printf "  %s%s\n", pin_a[k], k ? "," : "};" > probes
    printf "wire [CLAMP_GATES-1:0] clamp_outputs = {\n" > probes
    for (k = gates - 1; k >= 0; k--)
      printf "  %s%s\n", pin_x[k], k ? "," : "};" > probes
    printf "wire [CLAMP_GATES-1:0] clamp_nets = {\n" > probes
    for (k = gates - 1; k >= 0; k--)
      printf "  %s%s\n", net_x[k], k ? "," : "};" > probes
    printf "string clamp_gates [CLAMP_GATES];\ninitial begin\n" > probes
    for (k = 0; k < gates; k++)
      printf "  clamp_gates[%d] = \"%s\";\n", k, label[k] > probes
    printf "end\n" > probes
    printf "NOTE %d clamp gates found, %s\n", gates, hierarchical ? "under u_clamps" : "flat"
  }
' "$out/triglav_rbn.v" "$out/triglav_rbn.v" | tee "$out/clamp_probes.log"

# REFERENCE MODEL
# Icarus does not compile the model's package (queues of classes), so the
# view is compared in Verilator from the files that the simulation writes.
verilator --binary -j 2 -Wno-fatal --top-module power_sim_view -Mdir "$out/view" \
  tb/rbn_model_pkg.sv tests/netlist/power_sim_view.sv > "$out/verilator.log" 2>&1 &
model_build=$!

# SIMULATION
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -I "$out" -s power_sim_tb -o "$out/power_sim.vvp" \
  tests/netlist/power_sim_tb.sv tb/rbn_ahb_master.sv tb/rbn_power_switch.sv \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  $netlists > "$out/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$out/compile.log" | tail -20; exit 1; }
vvp -n "$out/power_sim.vvp" +dump="$out" > "$out/power_sim.log" 2>&1 || true
grep -E '^(PASS|FAIL|NOTE|POWER SIM)' "$out/power_sim.log" || true
echo "Icarus: $((SECONDS - start)) s"

# VIEW AGAINST THE MODEL
wait $model_build || { tail -20 "$out/verilator.log"; exit 1; }
if [ -f "$out/view.hex" ]; then
  "$out/view/Vpower_sim_view" +dump="$out" > "$out/view.log" 2>&1 || true
  grep -E '^(FAIL|VIEW)' "$out/view.log" || true
else
  echo "VIEW not compared, the simulation wrote no view" | tee "$out/view.log"
fi

grep -q '^POWER SIM PASS' "$out/power_sim.log" && grep -q '^VIEW PASS' "$out/view.log"
