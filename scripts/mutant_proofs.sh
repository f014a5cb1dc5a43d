#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# mutant_proofs.sh  Equivalence proofs of the surviving mutants
# ----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

out=build/mutant_proofs
threads=3
while getopts "o:t:h" option; do
  case $option in
    o) out=$OPTARG ;;
    t) threads=$OPTARG ;;
    *) echo "usage: $0 [-o DIR] [-t THREADS] [NAME ...]" >&2
       echo "  proves each mutant of tests/mutants/proofs.txt (or the named ones) against the RTL" >&2
       exit 2 ;;
  esac
done
shift $((OPTIND - 1))
wanted=" $* "

if [ -z "${MUTANT_CHECK:-}" ] || [ -z "${MUTANT_LIBS:-}" ]; then
  echo "FAIL: mutant proofs, MUTANT_CHECK and MUTANT_LIBS are not set (run through make mutant-proofs)"
  exit 1
fi

list=tests/mutants/proofs.txt
report=$out/report.txt
mkdir -p "$out"

# ============================================================================
# Scopes
# ============================================================================

# Each scope is RTL only. Boxed modules become free inputs, which can only
# add behaviour, so an equal result holds for the full design too. The
# memory scope reads the memory's model as RTL, so that a change seen only
# at the memory's pins is judged by what the memory then holds.
scope() {
  clocks="vclk"
  constants="scan_en: 0"
  boxes=""
  case $1 in
    lane_forward|lane_store)
      top=lane_${1#lane_}_rule
      files="$(scripts/rtl_files.sh vpu_lane) tests/mutants/lane_rules.sv"
      resets="rst_n: 0"
      cycles=8 ;;
    quad_store)
      top=vpu_quad
      files=$(scripts/rtl_files.sh vpu_quad)
      boxes="vpu_lane vpu_seq vpu_load_path vpu_ahb_regs vpu_op_input"
      clocks="vclk hclk"
      resets="vrst_n: 0, hrst_n: 0"
      constants="scan_en: 0, test_mode: 0"
      cycles=8 ;;
    quad_lanes)
      top=vpu_quad
      files=$(scripts/rtl_files.sh vpu_quad)
      boxes="vpu_fma_pipe vpu_lane_xbar vpu_lane_write vpu_load_path vpu_ahb_regs vpu_op_input
             vpu_seq_table vpu_seq_place vpu_seq_lookup vpu_seq_load vpu_seq_pipe"
      clocks="vclk hclk"
      resets="vrst_n: 0, hrst_n: 0"
      constants="scan_en: 0, test_mode: 0"
      cycles=10 ;;
    memory)
      top=vpu_sram_2p128x64
      files="$(scripts/rtl_files.sh vpu_sram_2p128x64) macros/fakeregfile_128x64.sv"
      clocks="clk"
      resets=""
      constants=""
      cycles=0 ;;
    seq)
      top=vpu_seq
      files=$(scripts/rtl_files.sh vpu_seq)
      clocks="clk"
      resets="rst_n: 0"
      constants=""
      cycles=4 ;;
    *)
      return 1 ;;
  esac
}

# ============================================================================
# Proofs
# ============================================================================

printf '%-12s %-5s %-7s %-13s %-8s %-10s %-10s %-8s %s\n' \
  mutant level number scope engine start result seconds verdict > "$report"

# The equivalence checker starts from its reset sequence; the miter of the
# PDR engine starts from zeros with the reset a free input.
declare -A origin=([checker]=reset [pdr]=zeros)

status=0
count=0
while read -r name level number scope_name engine recipe expect budget; do
  # open entries stay commented out and run only by name
  if [ "$name" = "#" ] && [[ "$expect" == *.sed ]] && [[ "$wanted" == *" $level "* ]]; then
    read -r name level number scope_name engine recipe expect budget \
      <<< "$level $number $scope_name $engine $recipe $expect $budget"
  fi
  case $name in ''|'#'*) continue ;; esac
  [ "$wanted" = "  " ] || [[ "$wanted" == *" $name "* ]] || continue
  count=$((count + 1))
  work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"

  # mutated copy of the RTL
  cp -r rtl "$work/rtl"
  sed -i -f "tests/mutants/$recipe" "$work"/rtl/*.sv
  edits=$(grep -c '^s' "tests/mutants/$recipe")
  hunks=$(diff -r rtl "$work/rtl" | grep -c '^[0-9]')
  result="NO RUN"
  seconds=0
  if ! scope "$scope_name"; then
    result="NO RUN (scope)"
  elif [ "$hunks" -ne "$edits" ]; then
    result="NO RUN (recipe)"
  else
    candidate=$(echo "$files" | sed "s#rtl/#$work/rtl/#g")
    start=$(date +%s)
    case $engine in
      checker)
        "$MUTANT_CHECK" "$top" "$work/eq" "$MUTANT_LIBS" "$files" "$candidate" "$boxes" \
          "$clocks" "$resets" "$constants" reset "$cycles" "$budget" "$threads" > "$work/check.log" 2>&1 ;;
      pdr)
        scripts/mutant_pdr.sh "$top" "$work/pdr" "$MUTANT_LIBS" "$files" "$candidate" "$boxes" \
          "$constants" "$budget" > "$work/check.log" 2>&1 ;;
      *)
        false ;;
    esac
    code=$?
    seconds=$(( $(date +%s) - start ))
    case $code in
      0) result=equal ;;
      1) result=differ ;;
      2) result=undecided ;;
      *) result="NO RUN" ;;
    esac
  fi

  if [ "$result" = "$expect" ]; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-12s %-5s %-7s %-13s %-8s %-10s %-10s %-8s %s\n' \
    "$name" "$level" "$number" "$scope_name" "$engine" "${origin[$engine]:-..}" "$result" "$seconds" \
    "$verdict" | tee -a "$report"
done < "$list"

if [ "$count" -eq 0 ]; then
  echo "FAIL: mutant proofs, no proof selected"
  exit 1
fi
if [ $status -eq 0 ]; then
  echo "PASS: mutant proofs, $count of $count as expected (report in $report)"
else
  echo "FAIL: mutant proofs, see $report"
fi
exit $status
