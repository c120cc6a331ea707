#!/usr/bin/env bash
# Usage: flat_timing.sh --top-netlist FILE --core-netlist FILE
#          (--top-spef-slow FILE --top-spef-fast FILE --core-spef-slow FILE --core-spef-fast FILE | --no-spef)
#          [--ideal-clocks] [--modes "func_on ..."] [--corners "slow fast"] [--sdc FILE]
#          [--core-path u_core] [--unannotated-max N] [--paths N] [--jobs N] [--out DIR]
# Exit 0 when every slack is positive, 1 on a negative slack, and 2 when a
# session could not be judged. The table is written in every case.
set -uo pipefail
cd "$(dirname "$0")/.."

top_netlist=""
core_netlist=""
declare -A spef=()
no_spef=0
clocks=propagated
modes="func_on func_off scan_shift mbist"
corners="slow fast"
sdc=constraints/triglav_rbn.sdc
core_path=u_core
unannotated_max=10
paths=5
jobs=2
out=build/flat/final

while (($#)); do
  case $1 in
    --top-netlist) top_netlist=$2; shift ;;
    --core-netlist) core_netlist=$2; shift ;;
    --top-spef-slow) spef[top_slow]=$2; shift ;;
    --top-spef-fast) spef[top_fast]=$2; shift ;;
    --core-spef-slow) spef[core_slow]=$2; shift ;;
    --core-spef-fast) spef[core_fast]=$2; shift ;;
    --no-spef) no_spef=1 ;;
    --ideal-clocks) clocks=ideal ;;
    --modes) modes=$2; shift ;;
    --corners) corners=$2; shift ;;
    --sdc) sdc=$2; shift ;;
    --core-path) core_path=$2; shift ;;
    --unannotated-max) unannotated_max=$2; shift ;;
    --paths) paths=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    --out) out=$2; shift ;;
    *) echo "FAIL unknown argument $1"; exit 2 ;;
  esac
  shift
done

# ARGUMENTS
# Every path must be given, so that a forgotten SPEF never turns into a run
# with ideal wires.
if [ -z "$top_netlist" ] || [ -z "$core_netlist" ]; then
  echo "FAIL both netlists are needed"
  exit 2
fi
for corner in $corners; do
  for level in top core; do
    if ((no_spef)) && [ -n "${spef[${level}_$corner]:-}" ]; then
      echo "FAIL --no-spef with a SPEF given"
      exit 2
    fi
    if ((!no_spef)) && [ -z "${spef[${level}_$corner]:-}" ]; then
      echo "FAIL no SPEF of $level at the $corner corner (or give --no-spef)"
      exit 2
    fi
  done
done

rm -rf "$out"
mkdir -p "$out"

# SESSIONS
# One sta session for each mode and corner, as sign-off times them, with
# at most $jobs sessions of one thread each.
run_session() {
  local mode=$1 corner=$2
  local folder=$out/${mode}_$corner
  mkdir -p "$folder"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$folder FLAT_CLOCKS=$clocks \
  FLAT_TOP_NETLIST=$top_netlist FLAT_CORE_NETLIST=$core_netlist FLAT_SDC=$sdc \
  FLAT_TOP_SPEF=${spef[top_$corner]:-} FLAT_CORE_SPEF=${spef[core_$corner]:-} \
  FLAT_CORE_PATH=$core_path FLAT_UNANNOTATED_MAX=$unannotated_max FLAT_PATHS=$paths \
  FLAT_THREADS=1 \
    sta -no_init -exit scripts/flat_timing.tcl > "$folder/flat_timing.log" 2>&1
  echo $? > "$folder/status"
}

start=$SECONDS
running=0
for corner in $corners; do
  for mode in $modes; do
    if ((running >= jobs)); then
      wait -n
      running=$((running - 1))
    fi
    run_session "$mode" "$corner" &
    running=$((running + 1))
  done
done
wait
echo "sessions: $((SECONDS - start)) s"

# SUMMARY
table=$out/summary.rst
status=0
rows=()
for corner in $corners; do
  for mode in $modes; do
    folder=$out/${mode}_$corner
    grep -E '^(FAIL|NOTE)' "$folder/flat_timing.log" | sed "s/^/$mode $corner: /"
    if [ ! -f "$folder/result.txt" ]; then
      rows+=("$mode $corner FAIL")
      status=2
      continue
    fi
    failed=0
    if [ "$(cat "$folder/status")" != 0 ]; then
      failed=1
      status=2
    fi
    rows+=("$(awk -v mode="$mode" -v corner="$corner" -v failed=$failed '
      { value[$1] = $2 }
      END {
        miss = (value["setup_wns"] < 0 || value["hold_wns"] < 0 || value["pulse_width_violations"] > 0)
        printf "%s %s %s %s %s %s %s %s %s %s %s %s %s %s %s %s\n", mode, corner,
          value["setup_wns"], value["setup_tns"], value["setup_violations"],
          value["hold_wns"], value["hold_tns"], value["hold_violations"],
          value["setup_into_core"] "/" value["hold_into_core"],
          value["setup_out_of_core"] "/" value["hold_out_of_core"],
          value["pulse_width_violations"], value["dout_capacitance_violations"],
          value["capacitance_violations"] "/" value["slew_violations"] "/" value["fanout_violations"],
          value["unannotated"], value["unconstrained"], failed ? "FAIL" : miss ? "miss" : "met"
      }' "$folder/result.txt")")
    if [[ ${rows[-1]} == *miss ]] && ((status == 0)); then
      status=1
    fi
  done
done

{
  echo "Flat timing of triglav_rbn with rbn_core as $core_path: parasitics $( ((no_spef)) && echo none || echo SPEF), clocks $clocks"
  echo
  printf '%s\n' "${rows[@]}" | awk '
    BEGIN {
      split("Mode,Corner,Setup WNS,Setup TNS,Setup ends,Hold WNS,Hold TNS,Hold ends,Into core S/H,Out of core S/H,Pulse width,A_DOUT cap,Cap/slew/fanout,Unannotated,Unconstrained,Result", title, ",")
      columns = 16
    }
    {
      for (i = 1; i <= columns; i++) {
        cell[NR, i] = (i <= NF) ? $i : ""
        if (length(cell[NR, i]) > width[i]) width[i] = length(cell[NR, i])
      }
    }
    END {
      for (i = 1; i <= columns; i++) if (length(title[i]) > width[i]) width[i] = length(title[i])
      line = ""
      for (i = 1; i <= columns; i++) {
        bar = sprintf("%" width[i] "s", ""); gsub(/ /, "=", bar)
        line = line (i > 1 ? " " : "") bar
      }
      print line
      out = ""
      for (i = 1; i <= columns; i++) out = out (i > 1 ? " " : "") sprintf("%-" width[i] "s", title[i])
      print out
      print line
      for (r = 1; r <= NR; r++) {
        out = ""
        for (i = 1; i <= columns; i++) out = out (i > 1 ? " " : "") sprintf("%-" width[i] "s", cell[r, i])
        sub(/ +$/, "", out)
        print out
      }
      print line
    }'
} > "$table"
cat "$table"

case $status in
  0) echo "FLAT TIMING PASS: no negative slack" ;;
  1) echo "FLAT TIMING MISS: negative slack, see $table" ;;
  2) echo "FLAT TIMING FAIL: a session could not be judged, see $out/*/flat_timing.log" ;;
esac
exit $status
