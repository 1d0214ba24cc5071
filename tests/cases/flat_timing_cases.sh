#!/bin/bash
# Flat timing must fail on a missing SPEF, an unlinked partition and a
# tightened clock. The cases need the final views of every level.
cd "$(dirname "$0")/../.."
views=${FLAT_BUILD:-build}
work=${FLAT_CASES_BUILD:-build/checks_scratch/flat_timing_cases}
threads=${THREADS:-3}
export TMPDIR=/tmp
mkdir -p "$work"

# A folder of views that links to the real ones, with one file swapped or left out
views_without() {
  local folder=$work/$1 left_out=$2 level
  rm -rf "$folder"
  for level in wave_merger sorter_slice wave_assembler; do
    mkdir -p "$folder/$level"
    for file in 6_final.v 6_final_SS.spef 6_final_FF.spef; do
      ln -s "$(realpath $views/$level/$file)" "$folder/$level/$file"
    done
  done
  rm -f "$folder/$left_out"
}

failures=0
run_case() {
  local case=$1 pattern=$2
  shift 2
  local log=$work/$case.log
  env CORNER=SS MODE=func "$@" sta -no_init -exit -threads $threads scripts/flat_timing.tcl > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "$pattern" "$log"; then
    echo "PASS flat-timing case $case: caught"
    grep -m 1 "$pattern" "$log" | sed 's/^/  /'
  else
    echo "FAIL flat-timing case $case: no line matches '$pattern' (exit $status), see $log"
    failures=$((failures + 1))
  fi
}

views_without missing_spef wave_assembler/6_final_SS.spef
run_case missing-spef '^FAIL flat-timing SS func inputs: .*wave_assembler/6_final_SS.spef missing' \
  FLAT_BUILD=$work/missing_spef

views_without unlinked wave_assembler/6_final.v
ln -s "$(realpath tests/cases/flat_timing_no_assembler.v)" "$work/unlinked/wave_assembler/6_final.v"
run_case unlinked '^FAIL flat-timing SS func inputs: link' FLAT_BUILD=$work/unlinked

run_case tight-clock '^FAIL flat-timing SS func setup: worst slack -' \
  FLAT_BUILD=$views FLAT_SDC=tests/cases/flat_timing_tight_clock.sdc

exit $((failures > 0))
