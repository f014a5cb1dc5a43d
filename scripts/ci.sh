#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# ci.sh  Steps of continuous integration, with a pass and fail count
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$(date +%s)
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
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
# Specification's limits and models
# ============================================================================

step lock            signoff lock
step model           python3 -m unittest model/test_model.py
step unit            scripts/unit_tests.sh -j 4 -o build/ci/unit
step lane-latencies  scripts/lane_latencies.sh -j 4 -o build/ci/lanes

# ============================================================================
# Function at both levels
# ============================================================================

step function-lane   signoff_step build/ci/function-lane signoff/lane.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff/lane
step function-quad   signoff_step build/ci/function-quad signoff/quad.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/signoff/quad

# ============================================================================
# Flow through placement, equivalence and floorplan targets
# ============================================================================

step place-lane      make place-lane
step equiv-lane      make equiv-lane
step floorplan-lane  make check-floorplan-lane
step place-quad      make place-quad
step floorplan-quad  make check-floorplan-quad

# ============================================================================
# Constraints and taps of every level
# ============================================================================

step early-lane      signoff_step build/ci/early-lane signoff/lane.toml --early build/lane/placed.def -j 8 --out build/ci/signoff/lane.early
step early-quad      signoff_step build/ci/early-quad signoff/quad.toml --early build/quad/placed.def -j 8 --out build/ci/signoff/quad.early

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
