#!/bin/bash
# The targets check must fail on a planted SLVT share, on a partition drop
# over its share, and on a missing IR report
cd "$(dirname "$0")/../.."
database=${DATABASE:-build/sorter_slice/3_place.global.odb}
work=${TARGETS_CASES_BUILD:-build/checks_scratch/targets_cases}
mkdir -p "$work"
export TMPDIR=/tmp

failures=0
expect() {
  local case=$1 log=$2 status=$3
  shift 3
  for pattern in "$@"; do
    if [ $status -eq 0 ] || ! grep -q "$pattern" "$log"; then
      echo "FAIL targets case $case: no line matches '$pattern' (exit $status), see $log"
      failures=$((failures + 1))
      return
    fi
  done
  echo "PASS targets case $case: caught"
  grep '^FAIL' "$log" | sed 's/^/  /'
}

# SLVT over its share and a partition drop over 1%
log=$work/planted.log
rm -f "$work/planted.odb"
DATABASE=$database PLANTED=$work/planted.odb \
  openroad -exit -no_init tests/cases/targets_planted_slvt.tcl > "$log" 2>&1
LEVEL=sorter_slice DATABASE=$work/planted.odb IR_REPORTS=tests/cases/ir_reports \
  openroad -exit -no_init scripts/check_targets.tcl >> "$log" 2>&1
expect planted "$log" $? '^FAIL targets sorter_slice slvt: .*5[0-9]\.[0-9]%' \
  '^FAIL targets sorter_slice ir: .*1\.40%, at most 1\.0%'
rm -f "$work/planted.odb"

# No IR report
log=$work/no_ir_report.log
LEVEL=sorter_slice DATABASE=$database IR_REPORTS=$work/no_reports \
  openroad -exit -no_init scripts/check_targets.tcl > "$log" 2>&1
expect no-ir-report "$log" $? '^FAIL targets sorter_slice ir: .*report.json missing'

exit $((failures > 0))
