#!/usr/bin/env bash
# Runs the landing checks and prints one closing line of counts.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/test
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status

# Each step leaves NAME.log and NAME.status (its exit code).
step() {
  local name=$1
  shift
  local start=$SECONDS
  "$@" >"$log_dir/$name.log" 2>&1
  local code=$?
  echo "$code" >"$log_dir/$name.status"
  if ((code == 0)); then
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log"
  fi
}

# FUNCTION
step lock signoff lock
step bench_top signoff run signoff/triglav_rbn.toml --only lock,design,bench -j 6 --out build/test/bench_top
step bench_core signoff run signoff/rbn_core.toml --only lock,design,bench -j 6 --out build/test/bench_core
step bench_bad_input make bench-bad

# The coverage and mutant checks run beside the flow, six threads against its eight.
(
  step coverage_top signoff run signoff/triglav_rbn.toml --only lock,design,coverage -j 6 --out build/test/coverage_top
  step coverage_core signoff run signoff/rbn_core.toml --only lock,design,coverage -j 6 --out build/test/coverage_core
  step mutants_top signoff run signoff/triglav_rbn.toml --only mutants -j 6 --out build/test/mutants_top
  step mutants_core signoff run signoff/rbn_core.toml --only mutants -j 6 --out build/test/mutants_core
) &
mutants=$!

# FLOW THROUGH GLOBAL PLACEMENT
step flow_core make ci-flow NUM_CORES=8
step flow_bad_input make ci-flow-bad NUM_CORES=8
step early_core signoff run signoff/rbn_core.toml --early build/flow/rbn_core/results/ihp-sg13g2/rbn_core/base/3_3_place_gp.odb --out build/test/early_core
step synth_top make synth-top NUM_CORES=8
step early_top signoff run signoff/triglav_rbn.toml --early build/flow/triglav_rbn/results/ihp-sg13g2/triglav_rbn/base/1_2_yosys.v --out build/test/early_top

# FLOORPLAN AND SCAN TARGETS
step floorplan make check-floorplan NUM_CORES=8
step floorplan_bad_input make check-floorplan-bad NUM_CORES=8

wait "$mutants"

passed=0
failed=0
failures=()
for status in "$log_dir"/*.status; do
  if [ "$(cat "$status")" = 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$(basename "$status" .status)")
  fi
done
echo
if ((failed)); then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
((failed == 0))
