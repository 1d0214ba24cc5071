#!/bin/bash
# Flat timing must fail on each of these bad inputs. The cases need the final
# views of every level.
cd "$(dirname "$0")/../.."
views=${FLAT_BUILD:-build}
work=${FLAT_CASES_BUILD:-build/checks_scratch/flat_timing_cases}
threads=${THREADS:-3}
export TMPDIR=/tmp
mkdir -p "$work"

# A folder of views that links to the real ones, with one file left out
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
  env CORNER=SS MODE=func FLAT_WORK=$work/$case.work "$@" \
    sta -no_init -exit -threads $threads scripts/flat_timing.tcl > "$log" 2>&1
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

run_case cut-boundary '^FAIL flat-timing SS func setup across u_slice_0: no timed path' \
  FLAT_BUILD=$views FLAT_SDC=tests/cases/flat_timing_cut_boundary.sdc

# The slice's nets at its first twelve ray quad pins left out, so the top's
# wires to those pins reach no load inside any of the four copies
views_without cut_port_nets sorter_slice/6_final_SS.spef
awk '/^\*D_NET /{held = $0 "\n"; holding = 1; next}
  holding && /^\*P in_ray_quad\[([0-9]|1[01])\] /{dropping = 1}
  holding && /^\*CAP/{if (!dropping) printf "%s", held; holding = 0}
  holding {held = held $0 "\n"; next}
  dropping {if (/^\*END/) dropping = 0; next}
  {print}' "$views/sorter_slice/6_final_SS.spef" > "$work/cut_port_nets/sorter_slice/6_final_SS.spef"
run_case cut-port-nets '^FAIL flat-timing SS func parasitics: 0 unannotated and [1-9][0-9]* partially' \
  FLAT_BUILD=$work/cut_port_nets

# The assembler's SPEF in femtofarads, which the joined nets cannot mix
views_without spef_units wave_assembler/6_final_SS.spef
sed '1,20s/^\*C_UNIT 1 PF/*C_UNIT 1 FF/' "$views/wave_assembler/6_final_SS.spef" \
  > "$work/spef_units/wave_assembler/6_final_SS.spef"
run_case spef-units '^FAIL flat-timing SS func inputs: .*wave_assembler/6_final_SS.spef: units differ' \
  FLAT_BUILD=$work/spef_units

# A coupling capacitor between two other nets' nodes, which the timer takes
# and the joining of nets at the partition pins cannot place, in the first
# top net that reaches a slice
views_without spef_coupling wave_merger/6_final_SS.spef
awk '/^\*D_NET /{held = $0 "\n"; holding = 1; next}
  holding && /^\*CAP/{
    if (!done && held ~ /\n\*I \*[0-9]+:in_/) {held = held $0 "\n0 *1:1 *2:1 1e-06\n"; done = 1}
    else {held = held $0 "\n"}
    printf "%s", held; holding = 0; next}
  holding {held = held $0 "\n"; next}
  {print}' "$views/wave_merger/6_final_SS.spef" > "$work/spef_coupling/wave_merger/6_final_SS.spef"
run_case spef-coupling '^FAIL flat-timing SS func inputs: SPEF cap on .* touches none of its nodes' \
  FLAT_BUILD=$work/spef_coupling

# Kit Liberty whose clock gates pass the clock with no condition to lift
platform=$work/gate_condition/platform
rm -rf "$work/gate_condition"
mkdir -p "$platform/platforms/asap7/lib/NLDM"
for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/*; do
  ln -s "$file" "$platform/platforms/asap7/lib/NLDM/"
done
lib=asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
rm "$platform/platforms/asap7/lib/NLDM/$lib"
grep -v 'when : "(ENA) + (!ENA \* SE)";' "$FLOW_HOME/platforms/asap7/lib/NLDM/$lib" \
  > "$platform/platforms/asap7/lib/NLDM/$lib"
run_case gate-condition "^FAIL flat-timing SS func inputs: .*$lib: 0 of [1-9][0-9]* clock gates" \
  FLAT_BUILD=$views FLOW_HOME=$platform

exit $((failures > 0))
