#!/bin/bash
# The scan shift check must fail on each planted fault, and on that fault
cd "$(dirname "$0")/../.."
database=${DATABASE:-build/sorter_slice/3_place.global.odb}
work=${SCAN_FAULTS_BUILD:-build/checks_scratch/scan_faults}
mkdir -p "$work"

declare -A expected=(
  [cut_link]='^FAIL scan-trace sorter_slice: chain 3 0 scan loads'
  [swap_links]='^FAIL scan-trace sorter_slice: chain 3 ends at scan_out\[5\]'
  [open_enable]='^FAIL scan-shift: chain 3 of'
)

failures=0
for fault in cut_link swap_links open_enable; do
  log=$work/$fault.log
  DATABASE=$database FAULT=$fault FAULTY=$work/$fault.odb \
    openroad -exit -no_init tests/cases/scan_fault.tcl > "$log" 2>&1
  if [ ! -f "$work/$fault.odb" ]; then
    echo "FAIL scan fault $fault: no faulty database made"
    failures=$((failures + 1))
    continue
  fi
  SCAN_SHIFT_BUILD=$work/$fault scripts/scan_shift.sh sorter_slice "$work/$fault.odb" >> "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "${expected[$fault]}" "$log"; then
    echo "PASS scan fault $fault: caught"
    grep -m 1 "${expected[$fault]}" "$log"
  else
    echo "FAIL scan fault $fault: not caught (status $status), see $log"
    failures=$((failures + 1))
  fi
  rm -f "$work/$fault.odb"
done
exit $((failures > 0))
