#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutant_pdr.sh  Miter of a mutated RTL copy, proved by PDR
# ----------------------------------------------------------------------------
# usage: scripts/mutant_pdr.sh TOP WORK "LIBS" "GOLDEN" "CANDIDATE" "BLACKBOXES"
#          "CONSTANTS" BUDGET_S
# Exit: 0 equal, 1 not equal, 2 no answer, 4 no run.
set -u
top=$1
work=$2
libs=$3
golden=$4
candidate=$5
blackboxes=$6
constants=$7
budget=$8

rm -rf "$work"
mkdir -p "$work"
root=$(pwd)

liberty_reads=""
box_options=""
for lib in $libs; do
  liberty_reads="$liberty_reads read_liberty -lib $lib;"
done
for box in $blackboxes; do
  box_options="$box_options --blackboxed-module $box"
done

# ============================================================================
# Both sides flat, clock gates as enables, boxes cut out to ports
# ============================================================================

for side in golden candidate; do
  eval "sources=\$$side"
  if ! { yosys -q -p "$liberty_reads read_slang --top $top --ignore-assertions --ignore-timing \
           --single-unit --compat vcs --unroll-limit 100000 $box_options $sources; hierarchy -top $top; proc; flatten; memory_collect; memory_map; opt_clean; \
           write_json $work/$side.json" &&
         python3 scripts/clock_enables.py "$work/$side.json" "$work/$side.enables.json" &&
         python3 scripts/box_ports.py "$work/$side.enables.json" "$work/$side.cut.json" --top "$top" \
           --box fakeregfile_128x64 $(for box in $blackboxes; do echo "--box $box"; done); } \
       > "$work/$side.log" 2>&1; then
    tail -5 "$work/$side.log"
    echo "result: NO RUN (netlist of the $side failed)"
    exit 4
  fi
done

# ============================================================================
# Miter
# ============================================================================

# Inputs held constant are tied inside the miter. Every register starts at
# zero, as in the sign-off's own proofs, and the reset is a free input.
ties=""
for pair in $(echo "$constants" | tr -d ' ' | tr ',' ' '); do
  name=${pair%%:*}
  value=${pair#*:}
  ties="$ties delete -port miter/in_$name; connect -set in_$name 1'b$value;"
done

if ! yosys -q -l "$work/miter.log" -p "read_json $work/golden.cut.json; rename $top gold; \
       read_json $work/candidate.cut.json; rename $top gate; \
       miter -equiv -flatten gold gate miter; hierarchy -top miter; \
       $ties flatten; setundef -zero; opt -fast; techmap; opt -fast; async2sync; dffunmap; \
       setundef -zero -init; techmap; delete t:\$scopeinfo; aigmap; opt_clean; \
       write_aiger $work/miter.aig" > /dev/null 2>&1; then
  tail -5 "$work/miter.log"
  echo "result: NO RUN (miter failed)"
  exit 4
fi

# ============================================================================
# Proof
# ============================================================================

# Signal correspondence first: it merges the registers that stay equal and
# often leaves the miter's output at constant zero. PDR then works on what
# remains.
cd "$work"
timeout $((budget + 60)) yosys-abc -c "read_aiger miter.aig; strash; orpos; &get; &scl; &lcorr; \
  &scorr; &put; scorr; write_aiger reduced.aig" > scorr.log 2>&1 ||
  { cd "$root"; echo "result: NO ANSWER (correspondence)"; exit 2; }
read -r _ _ _ latches _ _ < <(head -1 reduced.aig)
output=$(sed -n "$((latches + 2))p" reduced.aig)
if [ "$latches" = 0 ] && [ "$output" = 0 ]; then
  cd "$root"
  echo "result: EQUIVALENT (output constant after correspondence)"
  exit 0
fi
# A bounded search finds the deep traces of a real change sooner than PDR.
timeout 180 yosys-abc -c "read_aiger reduced.aig; bmc3 -T 120" > bmc.log 2>&1
if grep -q "was asserted in frame" bmc.log; then
  cd "$root"
  tail -1 "$work/bmc.log"
  echo "result: NOT EQUIVALENT"
  exit 1
fi
timeout $((budget + 60)) yosys-abc -c "read_aiger reduced.aig; pdr -T $budget" > pdr.log 2>&1
code=$?
cd "$root"
tail -2 "$work/pdr.log"
if [ $code -eq 124 ]; then
  echo "result: NO ANSWER (time-out)"
  exit 2
elif grep -q "Property proved" "$work/pdr.log"; then
  echo "result: EQUIVALENT"
  exit 0
elif grep -q "was asserted in frame" "$work/pdr.log"; then
  echo "result: NOT EQUIVALENT"
  exit 1
fi
echo "result: NO ANSWER"
exit 2
