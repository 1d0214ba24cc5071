#!/bin/bash
# The project's own sign-off checks on the final databases, one line a check
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${SIGNOFF_CHECKS_BUILD:-build/signoff_checks}
threads=${THREADS:-3}
levels="sorter_slice wave_assembler wave_merger"
export TMPDIR=/tmp
mkdir -p "$work"

# Final database of a level, or the one that LEVEL_DATABASE names (for example
# SORTER_SLICE_DATABASE) while the final ones are being built
database_of() {
  local name=${1^^}_DATABASE
  echo "${!name:-build/$1/6_final.odb}"
}

# A check passes on a zero exit with a PASS line and no FAIL line in its log
failures=0
check() {
  local name=$1
  shift
  local log=$work/$name.log
  "$@" > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -q '^PASS' "$log" && ! grep -q '^FAIL' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (exit $status), see $log"
    grep '^FAIL' "$log" | head -5 | sed 's/^/  /'
    failures=$((failures + 1))
  fi
}

# Flat timing across the levels
for corner in SS FF; do
  for mode in func shift; do
    check flat-timing-$corner-$mode env CORNER=$corner MODE=$mode FLAT_WORK=$work/flat_timing \
      sta -no_init -exit -threads $threads scripts/flat_timing.tcl
  done
done

# Floorplan, utilization and channels, then the targets that sign-off leaves out
for level in $levels; do
  database=$(database_of $level)
  check floorplan-$level env LEVEL=$level DATABASE=$database \
    openroad -exit -no_init -threads $threads scripts/check_floorplan.tcl
  check targets-$level env LEVEL=$level DATABASE=$database \
    openroad -exit -no_init -threads $threads scripts/check_targets.tcl
done

# Top IR drop with the partitions' current along their straps, in place of
# sign-off's feed of each partition at the middle of its straps
check ir-top env DATABASE="$(database_of wave_merger)" SIGNOFF_RUN=build/signoff-run/wave_merger \
  IR_TOP_BUILD=$work/ir_top openroad -exit -no_init -threads 1 scripts/ir_top.tcl

# Scan shift through every chain, and the reset check from an unknown start
for level in $levels; do
  check scan-shift-$level env SCAN_SHIFT_BUILD=$work/scan_shift/$level \
    scripts/scan_shift.sh $level "$(database_of $level)"
done
check four-state env FOUR_STATE_BUILD=$work/four_state scripts/four_state.sh

# The ECO revision: the slice's cells added and moved against the base, its
# clock nets' wires against the base's, and scan shift through the slice's
# chains
check eco-count make --no-print-directory eco-count LEVEL=sorter_slice
check eco-clock-wires make --no-print-directory eco-clock-wires LEVEL=sorter_slice
check scan-shift-sorter_slice_eco env SCAN_SHIFT_BUILD=$work/scan_shift/sorter_slice_eco \
  scripts/scan_shift.sh sorter_slice build/sorter_slice_eco/6_final.odb

# Gaps and bends in the routing metal over each level's whole die, which
# sign-off's deck reads on some windows and without the gaps at short edges
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
for level in $levels sorter_slice_eco wave_merger_eco; do
  check metal-$level "$python" scripts/metal_check.py build/$level/6_final.gds \
    "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef" --report $work/metal_$level.rpt
done

# Clock slew is measured by a script of its own only where the constraints
# limit it, and they do not today
if grep -q 'set_max_transition.*-clock_path' constraints/*.sdc; then
  echo "FAIL clock-slew: the constraints limit clock slew, and no check measures it"
  failures=$((failures + 1))
else
  echo "N/A  clock-slew: no set_max_transition -clock_path in the constraints, so sign-off's slew check covers the tree"
fi

echo "signoff checks: $failures failed"
exit $((failures > 0))
