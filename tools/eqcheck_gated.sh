#!/bin/sh
# ----------------------------------------------------------------------------
# eqcheck_gated.sh  Proves clock-gated RTL equal to its ungated form
# ----------------------------------------------------------------------------
# usage: tools/eqcheck_gated.sh TOP WORK "LIBS" "GOLDEN" "CANDIDATE" "CLOCKS" BUDGET_S THREADS
# Exit as eqcheck's: 0 equal, 1 not equal, 2 no answer, 3 and above no run.
set -u
top=$1
work=$2
libs=$3
golden=$4
candidate=$5
clocks=$6
budget=$7
threads=$8

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")

lib_options=""
lib_list=""
liberty_reads=""
for lib in $libs; do
  lib_options="$lib_options --lib $lib"
  lib_list="$lib_list, '$lib'"
  liberty_reads="$liberty_reads read_liberty -lib $lib;"
done

# ============================================================================
# References
# ============================================================================

# Memory models stay RTL on both sides, so their registers are compared and
# not their clock pins. The kit's gates stay library cells.
for side in golden candidate; do
  eval "sources=\$$side"
  if ! gatesyn ref --top "$top" $lib_options --ignore-assertions \
         --findings "$work/$side.findings.txt" -o "$work/$side.word.v" $sources \
         > "$work/$side.log" 2>&1; then
    tail -5 "$work/$side.log"
    echo "result: NO RUN (reference of the $side failed)"
    exit 4
  fi
  cp "$work/$side.word.v.boxes" "$work/in/$side.v.boxes"
done
mv "$work/golden.word.v" "$work/in/golden.v"

# eqcheck takes word-level cells in the golden only
if ! yosys -q -p "$liberty_reads read_verilog -icells $work/candidate.word.v; hierarchy -top $top; \
       techmap; opt_clean; write_verilog -noattr -noexpr $work/in/candidate.v" \
       > "$work/candidate.lower.log" 2>&1; then
  tail -5 "$work/candidate.lower.log"
  echo "result: NO RUN (lowering of the candidate failed)"
  exit 4
fi

# ============================================================================
# Job
# ============================================================================

# Mode strict pairs every register and starts both designs from the same
# state, so an equal result holds for every input sequence. The gates are
# read as enables of the flip-flops behind them.
clock_list=$(echo "$clocks" | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/candidate.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list#, }]
mode: strict
registers: paired
clock_gates: as_enables
golden_x: free
coarse_cells: true
fine_cells: both
clock: [$clock_list]
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
JOB

cd "$work"
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -m1 'Found difference for PO' run.log | sed 's/.*\[eqcheck\] //'
grep -m1 'Verdict:' run.log | sed 's/.*\[eqcheck\] //'
python3 -c "import json; r = json.load(open('report.json')); \
print('registers paired:', r['registers']['paired'], ' gates as enables:', len(r['opened'][1]))" \
  2> /dev/null
case $status in
  0) echo "result: EQUIVALENT" ;;
  1) echo "result: NOT EQUIVALENT" ;;
  2) echo "result: NO ANSWER" ;;
  124) echo "result: NO ANSWER (time-out)"; status=2 ;;
  *) echo "result: NO RUN (eqcheck exit $status)" ;;
esac
exit $status
