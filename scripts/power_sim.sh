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

# REFERENCE MODEL
# Icarus does not compile the model's package (queues of classes), so the
# view is compared in Verilator from the files that the simulation writes.
verilator --binary -j 2 -Wno-fatal --top-module power_sim_view -Mdir "$out/view" \
  tb/rbn_model_pkg.sv tests/netlist/power_sim_view.sv > "$out/verilator.log" 2>&1 &
model_build=$!

# SIMULATION
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL -s power_sim_tb -o "$out/power_sim.vvp" \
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
"$out/view/Vpower_sim_view" +dump="$out" > "$out/view.log" 2>&1 || true
grep -E '^(FAIL|VIEW)' "$out/view.log" || true

grep -q '^POWER SIM PASS' "$out/power_sim.log" && grep -q '^VIEW PASS' "$out/view.log"
