#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# unit_tests.sh  Build and run every unit testbench in Verilator
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

jobs=4
out=build/unit
while getopts "j:o:h" option; do
  case $option in
    j) jobs=$OPTARG ;;
    o) out=$OPTARG ;;
    *) echo "usage: $0 [-j JOBS] [-o DIR] [BENCH...]" >&2
       echo "  JOBS benches are built at once (4), BENCH names tb/unit/vpu_BENCH_tb.sv" >&2
       exit 2 ;;
  esac
done
shift $((OPTIND - 1))
# The smallest bench goes first, since it lends its runtime objects to the
# rest, and the longest builds start next.
benches=${*:-op_input load_path store_path seq ahb_regs lane fma_pipe}
mkdir -p "$out"

# ============================================================================
# Benches
# ============================================================================

# RTL modules that a bench instantiates
rtl_tops() {
  case $1 in
    ahb_regs) echo vpu_ahb_regs vpu_reset_sync ;;
    *)        echo "vpu_$1" ;;
  esac
}

# one line of plusargs for each run of a bench
runs() {
  local fma=$out/cases/fma
  local seq=$out/cases/seq
  case $1 in
    ahb_regs)
      echo ""
      echo "+late_sync"
      echo "+vclk_ps=2600 +late_sync" ;;
    fma_pipe)
      echo "+cases=$fma" ;;
    seq)
      echo "+case=$seq/sustained"
      echo "+case=$seq/random"
      echo "+case=$seq/hazard"
      echo "+case=$seq/random +latency"
      echo "+case=$seq/random +starve"
      echo "+case=$seq/sustained +flush_at=2000"
      echo "+held=load"
      echo "+held=store" ;;
    *)
      echo "" ;;
  esac
}

# The sequencer's runs are long, so its model is optimized. The other benches
# run for about a second and build faster without.
optimization() {
  case $1 in
    seq) echo -O1 ;;
    *)   echo -O0 ;;
  esac
}

source_files() {
  local files
  files=$(for top in $(rtl_tops "$1"); do sh scripts/rtl_files.sh "$top"; done | tr ' ' '\n' | awk '!seen[$0]++')
  case " $(echo $files) " in *vpu_sram_2p128x64*) files="$files macros/fakeregfile_128x64.sv" ;; esac
  case " $(echo $files) " in *vpu_clock_gate*)    files="$files tb/models/ICGx1_ASAP7_75t_R.sv" ;; esac
  echo $files "tb/unit/vpu_$1_tb.sv"
}

# ============================================================================
# Build
# ============================================================================

# Every bench is built with the same options, so the simulator's runtime
# objects of the first bench are copied into the others instead of being
# compiled again. They are touched to stay newer than the new makefile.
runtime=""

build() {
  local bench=$1
  local make_jobs=$2
  local dir=$out/$bench
  local top=vpu_${bench}_tb
  rm -rf "$dir"
  mkdir -p "$dir"
  verilator --cc --exe --main --timing --assert -j 1 --timescale 1ns/1ps \
    --top-module "$top" -Mdir "$dir/obj" -o sim $(source_files "$bench") > "$dir/build.log" 2>&1 || return 1
  if [ -n "$runtime" ]; then
    cp "$runtime"/verilated*.o "$dir/obj/"
    touch "$dir"/obj/verilated*.o
  fi
  make -C "$dir/obj" -f "V$top.mk" -j "$make_jobs" OPT_FAST="$(optimization "$bench")" OPT_SLOW=-O0 \
    OPT_GLOBAL=-O1 sim >> "$dir/build.log" 2>&1
}

# ============================================================================
# Run
# ============================================================================

# A run passes on exit status 0 with the bench's own PASS line and no error,
# failed assertion or fatal message.
run() {
  local bench=$1
  local dir=$out/$bench
  local number=0
  local status=0
  local plusargs
  while IFS= read -r plusargs; do
    number=$((number + 1))
    echo "$plusargs" > "$dir/run$number.args"
    if ! timeout 600 "$dir/obj/sim" $plusargs > "$dir/run$number.log" 2>&1; then
      status=1
    elif ! grep -qx "PASS" "$dir/run$number.log"; then
      status=1
    elif grep -Eq "%Error|%Fatal|Assertion failed" "$dir/run$number.log"; then
      status=1
    fi
  done < <(runs "$bench")
  return $status
}

test_bench() {
  local bench=$1
  local make_jobs=$2
  local start=$(date +%s.%N)
  local verdict=FAIL
  local note=""
  if build "$bench" "$make_jobs"; then
    run "$bench" && verdict=PASS
  else
    note="  (build failed)"
  fi
  printf "%-4s  %-20s %6.1f s%s\n" "$verdict" "vpu_${bench}_tb" \
    "$(echo "$(date +%s.%N) - $start" | bc)" "$note" > "$out/$bench.result"
}

# ============================================================================
# Cases, first bench, then the rest in parallel
# ============================================================================

start=$(date +%s.%N)
rm -f "$out"/*.result

for bench in $benches; do
  [ -f "tb/unit/vpu_${bench}_tb.sv" ] || { echo "no bench tb/unit/vpu_${bench}_tb.sv" >&2; exit 2; }
done

# FMA vectors, and sequencer cases at the package's pipe count
mkdir -p "$out/cases"
case " $benches " in *" fma_pipe "*)
  python3 tests/gen_fma_vectors.py --out "$out/cases/fma" --count 20000 --seed 1 > "$out/cases/fma.log" 2>&1 &
esac
case " $benches " in *" seq "*)
  python3 model/cycle_model.py --pipes --cases "$out/cases/seq" > "$out/cases/seq.log" 2>&1 &
esac
wait

set -- $benches
first=$1
shift
test_bench "$first" "$jobs"
ls "$out/$first"/obj/verilated*.o > /dev/null 2>&1 && runtime=$out/$first/obj

for bench in "$@"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  test_bench "$bench" 1 &
done
wait

failed=0
for bench in $(echo $benches | tr ' ' '\n' | sort); do
  if [ -f "$out/$bench.result" ]; then
    cat "$out/$bench.result"
    grep -q "^PASS " "$out/$bench.result" || failed=$((failed + 1))
  else
    printf "%-4s  %-20s %6s    (no result)\n" FAIL "vpu_${bench}_tb" "-"
    failed=$((failed + 1))
  fi
done
printf "total %.1f s, %d of %d benches failed, logs in %s\n" \
  "$(echo "$(date +%s.%N) - $start" | bc)" "$failed" "$(echo $benches | wc -w)" "$out"
[ "$failed" -eq 0 ]
