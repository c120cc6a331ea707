#!/usr/bin/env bash
# Usage: bench_bad.sh RTL_DIR OUT_DIR TEST
# Exits with 0 on BENCH PASS, 1 on BENCH FAIL, and 2 when the build or the
# run ends without a verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=$1
out=$2
test_name=$3
rm -rf "$out"
mkdir -p "$out"

# SOURCES
design_field() {
  python3 -c "import json; value = json.load(open('design.json'))$1
print('\n'.join(value) if isinstance(value, list) else value)"
}
design=$(design_field '["files"]' | sed "s#^rtl/#$rtl/#")
bench=$(design_field '["bench"]["files"]')
top=$(design_field '["bench"]["top"]')
timescale=$(design_field '["bench"]["timescale"]')
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"

# BUILD
# The C++ is compiled without optimization. The bench's tests become one
# coroutine of about 118,000 lines, which takes over four minutes at -O1,
# and the run is short enough at -O0.
start=$SECONDS
verilator --binary --timing -j 4 --timescale "$timescale" -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -Wno-ZERODLY \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module "$top" -o bench --Mdir "$out/obj" $models $design $bench > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "build failed"; exit 2; }
echo "build: $((SECONDS - start)) s"

# RUN
start=$SECONDS
log=$out/$test_name.log
timeout 300 "$out/obj/bench" "+test=$test_name" > "$log" 2>&1
code=$?
grep '^BENCH' "$log"
echo "run: $((SECONDS - start)) s"
if ((code != 0)); then
  echo "bench exited with $code"
  exit 2
fi
if grep -qx 'BENCH PASS' "$log"; then
  exit 0
fi
if grep -qE "^BENCH FAIL [0-9]+ failures in run $test_name$" "$log"; then
  exit 1
fi
echo "no verdict in $log"
exit 2
