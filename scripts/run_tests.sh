#!/usr/bin/env bash
# Runs the landing checks in order and prints one closing line of counts.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/test
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -20 "$log_dir/$name.log"
  fi
}


# FUNCTION
step lock signoff lock
step bench_top signoff run signoff/triglav_rbn.toml --only lock,design,bench --out build/test/bench_top
step bench_core signoff run signoff/rbn_core.toml --only lock,design,bench --out build/test/bench_core
step mutants_top signoff run signoff/triglav_rbn.toml --only mutants --out build/test/mutants_top
step mutants_core signoff run signoff/rbn_core.toml --only mutants --out build/test/mutants_core

# FLOW THROUGH GLOBAL PLACEMENT
step flow_core make ci-flow
step early_core signoff run signoff/rbn_core.toml --early build/flow/rbn_core/results/ihp-sg13g2/rbn_core/base/3_3_place_gp.odb --out build/test/early_core
step synth_top make synth-top
step early_top signoff run signoff/triglav_rbn.toml --early build/flow/triglav_rbn/results/ihp-sg13g2/triglav_rbn/base/1_2_yosys.v --out build/test/early_top

# FLOORPLAN AND SCAN TARGETS
step floorplan make check-floorplan
step floorplan_bad_input make check-floorplan-bad

echo
if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
