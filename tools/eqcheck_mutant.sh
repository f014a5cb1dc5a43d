#!/bin/sh
# ----------------------------------------------------------------------------
# eqcheck_mutant.sh  Proves a mutated RTL copy equal to the RTL
# ----------------------------------------------------------------------------
# usage: tools/eqcheck_mutant.sh TOP WORK "LIBS" "GOLDEN" "CANDIDATE" "BLACKBOXES"
#          "CLOCKS" "RESETS" "CONSTANTS" MODE RESET_CYCLES BUDGET_S THREADS
# Exit as eqcheck's: 0 equal, 1 not equal, 2 no answer, 3 and above no run.
set -u
top=$1
work=$2
libs=$3
golden=$4
candidate=$5
blackboxes=$6
clocks=$7
resets=$8
constants=$9
shift 9
mode=$1
reset_cycles=$2
budget=$3
threads=$4

# eqcheck refuses paths through links and inputs in its working folder
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")

lib_options=""
lib_list=""
for lib in $libs; do
  lib_options="$lib_options --lib $lib"
  lib_list="$lib_list, '$lib'"
done
box_options=""
for box in $blackboxes; do
  box_options="$box_options --blackbox $box"
done

# both sides as word-level references with the same boxes
for side in golden candidate; do
  eval "sources=\$$side"
  if ! gatesyn ref --top "$top" $lib_options $box_options --ignore-assertions \
         --findings "$work/$side.findings.txt" -o "$work/in/$side.v" $sources \
         > "$work/$side.log" 2>&1; then
    tail -5 "$work/$side.log"
    echo "result: NO RUN (reference of the $side failed)"
    exit 4
  fi
done

# Clock gates become flop enables on both sides, so that a changed gate
# enable is judged by the registers it loads and not at the gate's pins.
# eqcheck takes word-level cells in the golden only, so the candidate goes
# down to Yosys's gate cells, written as instances.
liberty_reads=""
for lib in $libs; do
  liberty_reads="$liberty_reads read_liberty -lib $lib;"
done
for side in golden candidate; do
  lower=""
  [ $side = candidate ] && lower="techmap; setundef -zero; opt_clean;"
  if ! { yosys -q -p "$liberty_reads read_verilog -icells $work/in/$side.v; write_json $work/$side.json" &&
         python3 scripts/clock_enables.py "$work/$side.json" "$work/$side.enables.json" &&
         yosys -q -p "read_json $work/$side.enables.json; hierarchy -top $top; $lower \
           write_verilog -noattr -noexpr $work/$side.v"; } > "$work/$side.enables.log" 2>&1; then
    tail -5 "$work/$side.enables.log"
    echo "result: NO RUN (clock enables of the $side failed)"
    exit 4
  fi
  mv "$work/$side.v" "$work/in/$side.v"
done

clock_list=$(echo "$clocks" | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/candidate.v', 'in/candidate.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list#, }]
mode: $mode
reset: {$resets}
reset_cycles: $reset_cycles
golden_x: free
coarse_cells: true
fine_cells: both
clock: [$clock_list]
constants: {$constants}
control_rule: off
unset_registers: coupled
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
JOB

cd "$work"
status=0
timeout $((budget + 120)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -3 run.log
case $status in
  0) echo "result: EQUIVALENT" ;;
  1) echo "result: NOT EQUIVALENT" ;;
  2) echo "result: NO ANSWER" ;;
  124) echo "result: NO ANSWER (time-out)"; status=2 ;;
  *) echo "result: NO RUN (eqcheck exit $status)" ;;
esac
exit $status
