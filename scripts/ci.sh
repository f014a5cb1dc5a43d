#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Steps of continuous integration, with a pass and fail count
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    echo "pass $name ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL $name ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/    /'
  fi
}

# A sign-off run passes when its verdict is PASS, OPEN (every miss listed in
# a pending file) or PARTIAL (a run of some checks with nothing failing).
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log.full" 2>&1
  local status=$?
  cat "$log.full"
  [ $status -eq 0 ] || return 1
  tail -1 "$log.full" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' || return 1
  ! grep -Eq '^FAIL ' "$log.full"
}

# ============================================================================
# Steps, in four groups that run side by side
# ============================================================================

# Function checks, the quad's mutants and the layout flow share no files, so
# each group keeps its own order and the groups run at once. Thread counts
# are fixed, so that runs repeat, and add up to the machine's 15 cores. The
# quad's mutant check is the longest group and has the most threads.
function_group() {
  step lock            signoff lock
  step model           python3 -m unittest model/test_model.py
  step function-quad   signoff_step build/ci/function-quad signoff/quad.toml --only lock,design,bench,coverage -j 2 --out build/ci/signoff/quad
}

mutant_group() {
  step mutants-quad    signoff_step build/ci/mutants-quad signoff/quad.toml --only mutants -j 5 --out build/ci/signoff/quad.mutants
}

bench_group() {
  step unit            scripts/unit_tests.sh -j 2 -o build/ci/unit
  step lane-latencies  scripts/lane_latencies.sh -j 2 -o build/ci/lanes
  step lane-workload   make lane-workload-check THREADS=2
  step function-lane   signoff_step build/ci/function-lane signoff/lane.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff/lane
  step memory-gates    make memory-gate-proof THREADS=2
}

# Flow through placement, equivalence, floorplan targets, and the sign-off
# command's early check of constraints and taps at both levels
flow_group() {
  step place-lane      make place-lane THREADS=4
  step equiv-lane      make equiv-lane THREADS=4
  step floorplan-lane  make check-floorplan-lane
  step place-quad      make place-quad THREADS=4
  step floorplan-quad  make check-floorplan-quad
  step early-lane      signoff_step build/ci/early-lane signoff/lane.toml --early build/lane/placed.def -j 4 --out build/ci/signoff/lane.early
  step early-quad      signoff_step build/ci/early-quad signoff/quad.toml --early build/quad/placed.def -j 4 --out build/ci/signoff/quad.early
}

function_group > build/ci/function_group.txt 2>&1 &
function_pid=$!
mutant_group > build/ci/mutant_group.txt 2>&1 &
mutant_pid=$!
bench_group > build/ci/bench_group.txt 2>&1 &
bench_pid=$!
flow_group > build/ci/flow_group.txt 2>&1 &
flow_pid=$!
wait $function_pid $mutant_pid $bench_pid $flow_pid

# ============================================================================
# Summary
# ============================================================================

cat build/ci/function_group.txt build/ci/mutant_group.txt build/ci/bench_group.txt \
    build/ci/flow_group.txt
passed=$(grep -c '^pass ' build/ci/*_group.txt | awk -F: '{sum += $2} END {print sum}')
failed=$(grep -c '^FAIL ' build/ci/*_group.txt | awk -F: '{sum += $2} END {print sum}')
failures=$(grep -h '^FAIL ' build/ci/*_group.txt | awk '{printf " %s", $2}')
expected=16
if [ $((passed + failed)) -ne $expected ]; then
  echo "FAIL: $((passed + failed)) of $expected steps reported"
  failed=$((failed + 1))
fi
[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
