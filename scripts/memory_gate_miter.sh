#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# memory_gate_miter.sh  Miter of clock-gated RTL against its ungated form
# ----------------------------------------------------------------------------
# usage: scripts/memory_gate_miter.sh TOP WORK "GOLDEN" "CANDIDATE" BUDGET_S THREADS
# Exit: 0 equal, 1 not equal, 2 no answer, 4 no run.
set -u
top=$1
work=$2
golden=$3
candidate=$4
budget=$5
export YOSYS_MAX_THREADS=$6

rm -rf "$work"
mkdir -p "$work"
root=$(pwd)
deadline=$(( $(date +%s) + budget ))

# timeout reads 0 as no limit
left() {
  local seconds=$(( deadline - $(date +%s) ))
  echo $(( seconds > 0 ? seconds : 1 ))
}

# ============================================================================
# Both sides flat, clock gates as latches
# ============================================================================

# The ICG is read through its simulation model, so the gated side keeps its
# latches and no clock gate becomes an enable.
for side in golden candidate; do
  eval "sources=\$$side"
  timeout "$(left)" yosys -q -l "$work/$side.log" -p "read_slang --top $top --ignore-assertions \
    --ignore-timing --single-unit --compat vcs $sources; hierarchy -top $top; proc; flatten; \
    memory_collect; memory_map; opt_clean; tee -q -o $work/$side.stat.txt stat -width; \
    write_json $work/$side.json" > /dev/null 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "result: NO ANSWER (time-out in the netlist of the $side)"
    exit 2
  elif [ $status -ne 0 ]; then
    tail -5 "$work/$side.log"
    echo "result: NO RUN (netlist of the $side failed)"
    exit 4
  fi
  awk -v side="$side" '$2 ~ /dff_[0-9]+$/ { n = split($2, part, "_"); flops += $1 * part[n] }
    $2 ~ /dlatch_[0-9]+$/ { n = split($2, part, "_"); latches += $1 * part[n] }
    END { printf "%s: %d flip-flops, %d latches\n", side, flops, latches }' "$work/$side.stat.txt"
done

# ============================================================================
# Miter
# ============================================================================

# The clock is a free input sampled at every step of a global clock, so data
# may change in either phase and the gated clocks are derived as in the RTL.
# The clock gate rewrite of clk2fflogic is turned off because it replaces the
# latch under test with a flip-flop. Every register starts at zero on both
# sides, the samples of clock and data that clk2fflogic adds included.
timeout "$(left)" yosys -q -l "$work/miter.log" -p "read_json $work/golden.json; rename $top gold; \
  read_json $work/candidate.json; rename $top gate; \
  miter -equiv -flatten gold gate miter; hierarchy -top miter; flatten; opt -fast; \
  clk2fflogic -nopeepopt; opt -fast; techmap; opt -fast; dffunmap; setundef -zero -init; \
  techmap; delete t:\$scopeinfo; aigmap; opt_clean; write_aiger $work/miter.aig" > /dev/null 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "result: NO ANSWER (time-out in the miter)"
  exit 2
elif [ $status -ne 0 ]; then
  grep -m3 ERROR "$work/miter.log"
  echo "result: NO RUN (miter failed)"
  exit 4
fi
read -r _ _ inputs latches outputs ands < <(head -1 "$work/miter.aig")
echo "miter: $inputs inputs, $latches registers, $ands and gates"
echo "initial state: every register 0 on both sides (memory words, read data, ICG latches, clock and data samples)"
if [ "$outputs" != 1 ]; then
  echo "result: NO RUN (miter has $outputs outputs)"
  exit 4
fi

# ============================================================================
# Difference search
# ============================================================================

# A port gated by the wrong enable differs within a few clock cycles and is
# found in seconds. Without the memory merged, a search of the equal design
# slows to a minute per step, so it stops after 30 s and the proof follows.
cd "$work"
timeout "$(left)" yosys-abc -c "read_aiger miter.aig; strash; bmc3 -T 30" > bmc.log 2>&1
status=$?
if grep -q "was asserted in frame" bmc.log; then
  cd "$root"
  grep -m1 -o "asserted in frame [0-9]*" "$work/bmc.log" | sed 's/^/bounded search: miter output /'
  echo "result: NOT EQUIVALENT"
  exit 1
elif [ $status -eq 124 ]; then
  cd "$root"
  echo "result: NO ANSWER (time-out in the bounded search)"
  exit 2
elif ! grep -q "No output asserted in" bmc.log; then
  cd "$root"
  tail -3 "$work/bmc.log"
  echo "result: NO RUN (bounded search ended without a verdict, exit $status)"
  exit 4
fi
grep -m1 -o "No output asserted in [0-9]* frames" bmc.log | sed 's/^No output/bounded search: miter output not/; s/$/ (30 s)/'

# ============================================================================
# Proof
# ============================================================================

# Signal correspondence proves its classes by induction from the initial
# state. A miter output reduced to constant zero is the proof.
timeout "$(left)" yosys-abc -c "read_aiger miter.aig; strash; orpos; &get; &scl; &lcorr; \
  &scorr; &put; scorr; write_aiger reduced.aig" > scorr.log 2>&1
status=$?
if [ $status -eq 124 ]; then
  cd "$root"
  echo "result: NO ANSWER (time-out in the correspondence)"
  exit 2
elif [ ! -s reduced.aig ]; then
  cd "$root"
  tail -3 "$work/scorr.log"
  echo "result: NO RUN (correspondence wrote no netlist, exit $status)"
  exit 4
fi
read -r _ _ _ latches _ _ < <(head -1 reduced.aig)
output=$(sed -n "$((latches + 2))p" reduced.aig)
if [ "$latches" = 0 ] && [ "$output" = 0 ]; then
  cd "$root"
  echo "correspondence: miter output constant 0, no register left"
  echo "result: EQUIVALENT"
  exit 0
fi
echo "correspondence: $latches registers left"

remaining=$(left)
timeout "$remaining" yosys-abc -c "read_aiger reduced.aig; pdr -T $remaining" > pdr.log 2>&1
status=$?
cd "$root"
if grep -q "Property proved" "$work/pdr.log"; then
  echo "pdr: property proved"
  echo "result: EQUIVALENT"
  exit 0
elif grep -q "was asserted in frame" "$work/pdr.log"; then
  grep -m1 -o "asserted in frame [0-9]*" "$work/pdr.log" | sed 's/^/pdr: miter output /'
  echo "result: NOT EQUIVALENT"
  exit 1
fi
tail -2 "$work/pdr.log"
echo "result: NO ANSWER (exit $status)"
exit 2
