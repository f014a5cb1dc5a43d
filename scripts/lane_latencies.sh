#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# lane_latencies.sh  Quad testbench with probes in every lane copy
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

jobs=4
out=build/checks/lanes
while getopts "j:o:h" option; do
  case $option in
    j) jobs=$OPTARG ;;
    o) out=$OPTARG ;;
    *) echo "usage: $0 [-j JOBS] [-o DIR]" >&2
       echo "  builds vpu_tb_lanes and runs every run of the quad bench, logs in DIR" >&2
       exit 2 ;;
  esac
done

# The sign-off bench may not reach inside the design, so its runs repeat here
# inside a wrapper whose probes read each lane's banks, buffers, pipes and
# store station and hold every fixed latency in every copy.
# QUAD_DESIGN names another design file of the quad, such as an ECO's, whose
# bench folder then also gives the probes.
design=${QUAD_DESIGN:-designs/quad.json}
rtl=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") || exit 1
bench=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['bench']['files']))") || exit 1
runs=$(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))") || exit 1
tb=$(dirname "${bench%% *}")

rm -rf "$out"
mkdir -p "$out"

# ============================================================================
# Build
# ============================================================================

if ! verilator --binary --timing --assert -j "$jobs" --build-jobs "$jobs" --timescale 1ns/1ps \
       -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
       --top-module vpu_tb_lanes -Mdir "$out/obj" -o sim \
       macros/fakeregfile_128x64.sv $tb/models/ICGx1_ASAP7_75t_R.sv $rtl $bench \
       $tb/vpu_tb_lane_probe.sv $tb/vpu_tb_lanes.sv > "$out/build.log" 2>&1; then
  echo "FAIL: lane latencies, the probe bench did not build (see $out/build.log)"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================

# A run passes when its last line is BENCH PASS and no error, failed
# assertion or fatal message stands in its log. The simulator's own report
# lines after the bench's finish (starting "- ") are not the bench's.
verdict() {
  local log=$1
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo FAIL
  elif grep -Eq "BENCH FAIL|%Error|%Fatal|Assertion failed" "$log"; then
    echo FAIL
  else
    echo PASS
  fi
}

failed=0
count=0
while IFS= read -r plusargs; do
  [ -n "$plusargs" ] || continue
  count=$((count + 1))
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/run.${name//\//_}.log"
  if timeout 300 "$out/obj/sim" $plusargs +period_ns=1.25 > "$log" 2>&1; then
    status=$(verdict "$log")
  else
    status=FAIL
  fi
  [ "$status" = PASS ] || failed=$((failed + 1))
  printf "%-4s  %s\n" "$status" "$name"
done <<< "$runs"

if [ "$count" -eq 0 ]; then
  echo "FAIL: lane latencies, no run found in $design"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "FAIL: lane latencies, $failed of $count runs failed, logs in $out"
  exit 1
fi
echo "PASS: lane latencies, $count runs with probes in every lane, logs in $out"
