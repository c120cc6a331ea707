#!/usr/bin/env bash
# Usage: scripts/handoff.sh, from the project's root, after make ir-levels on
# the same build. HANDOFF_OUT sets the folder (build/handoff), and
# HANDOFF_CORE_LEF replaces rbn_core's abstract. HANDOFF_VARIANT names the
# flow variant of both levels (base, or eco for release 1.1), whose sign-off
# runs are then NAME-VARIANT.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${HANDOFF_OUT:-build/handoff}
logs=$out/logs
variant=${HANDOFF_VARIANT:-base}
export HANDOFF_VARIANT=$variant
core=build/flow/rbn_core/results/ihp-sg13g2/rbn_core/$variant
top=build/flow/triglav_rbn/results/ihp-sg13g2/triglav_rbn/$variant
runs="build/signoff/rbn_core build/signoff/triglav_rbn"
[ $variant = base ] || runs="build/signoff/rbn_core-$variant build/signoff/triglav_rbn-$variant"
kit=$FLOW_HOME/platforms/ihp-sg13g2/lib
bank=build/flow/kit/RM_IHPSG13_1P_2048x64_c2_bm_bist
start=$SECONDS

# An old item must never pass for a new one.
rm -rf "$out/rbn_core" "$out/triglav_rbn" "$logs" "$out/manifest.tsv"
mkdir -p "$out/rbn_core" "$out/triglav_rbn" "$logs"
: > "$logs/failed"
: > "$logs/items"

# Each item is listed with its source. A step that fails names its item in
# logs/failed.
item() {
  printf '%s\t%s\n' "$1" "$2" >> "$logs/items"
}

failed() {
  echo "$1" >> "$logs/failed"
  echo "FAIL $1: $2"
}

copy() {
  item "$2" "$1"
  if [ -s "$1" ]; then
    cp "$1" "$out/$2"
  fi
}

# LAYOUT, ABSTRACTS, TIMING VIEWS AND NETLISTS
for level in rbn_core triglav_rbn; do
  results=$core
  [ $level = triglav_rbn ] && results=$top
  lef=$results/final/$level.lef
  [ $level = rbn_core ] && lef=${HANDOFF_CORE_LEF:-$lef}
  copy "$results/6_final.gds" $level/$level.gds
  copy "$lef" $level/$level.lef
  for corner in slow typ fast; do
    copy "$results/final/${level}_$corner.lib" $level/${level}_$corner.lib
  done
  copy "$results/6_final.v" $level/$level.v
done
copy upf/triglav_rbn.upf triglav_rbn/triglav_rbn.upf

# The flow's netlist leaves out physical-only cells, the antenna diodes among
# them, which the GDS and the SPEF hold. The chip's LVS and a full annotation
# take this one, with every cell and the supply pins.
for level in rbn_core triglav_rbn; do
  results=$core
  [ $level = triglav_rbn ] && results=$top
  netlist=$level/${level}_pg.v
  item $netlist "$results/6_final.odb, every cell with supply pins"
  echo "read_db $results/6_final.odb
write_verilog -include_pwr_gnd $out/$netlist" > $logs/${level}_pg.tcl
  if ! openroad -no_init -no_splash -threads 1 -exit $logs/${level}_pg.tcl > $logs/${level}_pg.log 2>&1; then
    failed $netlist "write_verilog stopped, $logs/${level}_pg.log"
  elif ! grep -q sg13g2_antennanp "$out/$netlist"; then
    failed $netlist "no antenna diode in the netlist"
  fi
done

# PARASITICS
# The flow's extraction at unit scale, with the capacitance scaled as the
# final views were written (flow/scripts/write_views.tcl).
for level in rbn_core triglav_rbn; do
  results=$core
  [ $level = triglav_rbn ] && results=$top
  for corner in slow typ fast; do
    scale=$(case $corner in slow) echo 1.12 ;; typ) echo 1 ;; fast) echo 0.88 ;; esac)
    spef=$level/${level}_$corner.spef
    item $spef "$results/6_final.spef, capacitance times $scale"
    [ -s "$results/6_final.spef" ] || continue
    sed "s/^\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" "$results/6_final.spef" > "$out/$spef"
    if [ "$(grep -c "^\*C_UNIT $scale PF\$" "$out/$spef")" != 1 ]; then
      failed $spef "no single capacitance unit of 1 PF in $results/6_final.spef"
    fi
  done
done

# CONSTRAINTS
libs() {
  local level=$1 corner=$2 files
  files=$(case $corner in
    slow) echo "$kit/sg13g2_stdcell_slow_1p08V_125C.lib ${bank}_slow_1p08V_125C.lib" ;;
    typ) echo "$kit/sg13g2_stdcell_typ_1p20V_25C.lib ${bank}_typ_1p20V_25C.lib" ;;
    fast) echo "$kit/sg13g2_stdcell_fast_1p32V_m40C.lib ${bank}_fast_1p32V_m55C.lib" ;;
  esac)
  [ $level = triglav_rbn ] && files="$files $core/final/rbn_core_$corner.lib"
  echo "$files"
}

# The constraints in one mode, written on the final database and read back
# with the final netlist into a fresh sta session, which must print nothing
# and write them again unchanged.
mode_sdc() {
  local level=$1 mode=$2 results=$core
  [ $level = triglav_rbn ] && results=$top
  local sdc=$level/${level}_$mode.sdc log=$logs/${level}_$mode
  export HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_SDC=$out/$sdc HANDOFF_AGAIN=$log.again.sdc \
    HANDOFF_ODB=$results/6_final.odb HANDOFF_NETLIST=$results/6_final.v \
    HANDOFF_LIBS_SLOW="$(libs $level slow)" HANDOFF_LIBS_TYP="$(libs $level typ)" \
    HANDOFF_LIBS_FAST="$(libs $level fast)" HANDOFF_SPEF_SLOW=$out/${level}/${level}_slow.spef \
    HANDOFF_SPEF_TYP=$out/${level}/${level}_typ.spef HANDOFF_SPEF_FAST=$out/${level}/${level}_fast.spef
  if ! HANDOFF_STEP=write openroad -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl \
    > $log.write.log 2>&1; then
    failed $sdc "write stopped, $log.write.log"
  elif grep -qi 'warning\|error' $log.write.log; then
    failed $sdc "warnings while writing, $log.write.log"
  elif ! HANDOFF_STEP=check sta -no_init -no_splash -exit scripts/handoff_sdc.tcl > $log.check.log 2>&1; then
    failed $sdc "read-back stopped, $log.check.log"
  elif [ -s $log.check.log ]; then
    failed $sdc "read-back printed $(wc -l < $log.check.log) lines, $log.check.log"
  elif ! tail -n +2 "$out/$sdc" | cmp -s - $log.again.sdc; then
    failed $sdc "read-back wrote other constraints, $log.again.sdc"
  fi
}

# Four sessions at a time, the partition's first since they take longest.
jobs=0
for job in rbn_core:func_on rbn_core:scan_shift rbn_core:mbist \
  triglav_rbn:func_on triglav_rbn:func_off triglav_rbn:scan_shift triglav_rbn:mbist; do
  level=${job%%:*}
  mode=${job#*:}
  item $level/${level}_$mode.sdc "constraints/$level.sdc, SIGNOFF_MODE $mode"
  mode_sdc $level $mode &
  jobs=$((jobs + 1))
  if ((jobs >= 4)); then
    wait -n
    jobs=$((jobs - 1))
  fi
done
wait

# SUPPLY TAPS AND DROP
# The check of make ir-levels runs again with resistor currents, for the
# top's tap currents. Its own verdict is make ir-levels'.
read -r core_run top_run <<< "$runs"
item rbn_core/rbn_core_ir.rst "$core_run/ir, report.json"
item triglav_rbn/triglav_rbn_ir.rst "$top_run/ir, report.json, build/own/ir_levels"
IR_OUT=$logs/ir_levels openroad -exit -no_init -no_splash -threads 2 scripts/handoff_ir_levels.tcl \
  > $logs/ir_levels.log 2>&1
python3 scripts/handoff_ir.py rbn_core $out/rbn_core/rbn_core_ir.rst
python3 scripts/handoff_ir.py triglav_rbn $out/triglav_rbn/triglav_rbn_ir.rst $logs/ir_levels

# MANIFEST
status=0
{
  echo "# Written by scripts/handoff.sh (make handoff)"
  printf 'item\tbytes\tsha256\tstatus\tsource\n'
  while IFS=$'\t' read -r name source; do
    file=$out/$name
    if [ ! -e "$file" ]; then
      state=missing
    elif [ ! -s "$file" ]; then
      state=empty
    elif grep -qxF "$name" "$logs/failed"; then
      state=failed
    else
      state=ok
    fi
    [ $state = ok ] || status=1
    bytes=$(stat -c %s "$file" 2>/dev/null || echo 0)
    sum=$(sha256sum "$file" 2>/dev/null | cut -d' ' -f1)
    printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$bytes" "${sum:--}" "$state" "$source"
  done < "$logs/items"
} > "$out/manifest.tsv"

column -t -s $'\t' "$out/manifest.tsv" | cut -c1-200
count=$(grep -vc '^#\|^item' "$out/manifest.tsv")
bad=$(awk -F'\t' '!/^#/ && NR > 2 && $4 != "ok"' "$out/manifest.tsv" | wc -l)
echo "handoff: $count items in $out, $bad missing, empty or failed, $((SECONDS - start)) s"
exit $status
