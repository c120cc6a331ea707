#!/usr/bin/env bash
# Usage: scan_flush.sh core CORE_NETLIST CORE_CHAINS
#        scan_flush.sh top TOP_NETLIST CORE_NETLIST CORE_CHAINS [TOP_CHAINS]
# A netlist may be a Verilog file or a database (.odb). Paths are taken from
# the project's root, and OUT sets the run folder.
set -euo pipefail
cd "$(dirname "$0")/.."

level=$1
case $level in
  core) top_netlist=""; core_netlist=$2; core_chains=$3; top_chains="" ;;
  top) top_netlist=$2; core_netlist=$3; core_chains=$4; top_chains=${5:-} ;;
  *) echo "unknown level $level"; exit 2 ;;
esac
out=${OUT:-build/simchecks/scan_flush_$level}
rm -rf "$out"
mkdir -p "$out"

# NETLISTS
source scripts/netlist_copy.sh
netlists=$(verilog_of "$core_netlist" rbn_core)
if [ -n "$top_netlist" ]; then
  netlists="$(verilog_of "$top_netlist" triglav_rbn) $netlists"
fi

# CELL MODELS
# Flops and latches get 100 ps from clock to Q. With none, Icarus lets a
# flop behind a buffered or gated clock see its neighbour's new value, and a
# chain loses bits.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sed -E '/^module sg13g2_(s?df|dl[lh])/,/^endmodule/ s/buf \((Q|Q_N), /buf #(0.1) (\1, /' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"

# CHAIN LENGTHS
# The core's chains are chains 2 to 9 of the top.
lengths() {
  awk -v offset="$2" '/^chain [0-9]+:/ { sub(":", "", $2); print "+length" $2 + offset "=" $3 }' "$1"
}
offset=0
[ "$level" = top ] && offset=2
cp "$core_chains" "$out/rbn_core_chains.rpt"
plusargs=$(lengths "$out/rbn_core_chains.rpt" "$offset")
if [ -n "$top_chains" ]; then
  cp "$top_chains" "$out/triglav_rbn_chains.rpt"
  plusargs="$plusargs $(lengths "$out/triglav_rbn_chains.rpt" 0)"
fi
echo "$plusargs" > "$out/lengths.txt"

# SIMULATION
defines=""
[ "$level" = top ] && defines="-DTOP_LEVEL"
start=$SECONDS
iverilog -g2012 -DFUNCTIONAL $defines -s scan_flush_tb -o "$out/scan_flush.vvp" \
  tests/netlist/scan_flush_tb.sv \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$out/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  $netlists > "$out/compile.log" 2>&1 || { grep -v 'sorry: ifnone' "$out/compile.log" | tail -20; exit 1; }
vvp -n "$out/scan_flush.vvp" $plusargs > "$out/scan_flush.log" 2>&1 || true
grep -E '^(PASS|FAIL|NOTE|SCAN FLUSH)' "$out/scan_flush.log" || true
echo "$level: $((SECONDS - start)) s in Icarus"
grep -q "^SCAN FLUSH PASS" "$out/scan_flush.log"
