#!/bin/bash
# Bad inputs of scripts/clock_wires.tcl, each of which must fail, and an
# exact copy of the base, which must pass: clock_wires_cases.sh BASE_DATABASE
set -u -o pipefail
cd "$(dirname "$0")/../.."

base=${1:?usage: clock_wires_cases.sh BASE_DATABASE}
work=${CLOCK_WIRES_CASES_BUILD:-build/checks_scratch/clock_wires}
mkdir -p "$work"
status=0

check() {
  BASE=$1 ECO=$2 openroad -exit -no_init scripts/clock_wires.tcl > "$work/$3.log" 2>&1
}

expect() {
  local name=$1 outcome=$2 eco=$3
  shift 3
  if [ "$outcome" = fail ]; then
    check "$base" "$eco" "$name" && { echo "FAIL case $name: passed"; status=1; return; }
  else
    check "$base" "$eco" "$name" || { echo "FAIL case $name: failed"; status=1; return; }
  fi
  for line in "$@"; do
    if ! grep -q "^$line" "$work/$name.log"; then
      echo "FAIL case $name: no line '$line' in $work/$name.log"
      status=1
      return
    fi
  done
  echo "PASS case $name"
}

for case in copy stretched open taken_up held gained moved; do
  BASE=$base CASE=$case OUT=$work/$case.odb openroad -exit -no_init tests/cases/clock_wires_bad.tcl \
    > "$work/make_$case.log" 2>&1 || { echo "FAIL case $case: no database, see $work/make_$case.log"; exit 1; }
done

expect copy pass "$work/copy.odb" "PASS clock-wires verdict: .* 0 differing otherwise, 0 open"
expect stretched fail "$work/stretched.odb" "FAIL clock-wires net: .* differs: 1 of .* gone, 1 new" \
  "FAIL clock-wires verdict: .* 1 differing otherwise, 0 open"
expect open fail "$work/open.odb" "FAIL clock-wires net: .* is open in the ECO" \
  "FAIL clock-wires net: .* differs: 1 of .* gone, 1 new, .* first gone: via "
expect taken_up fail "$work/taken_up.odb" "FAIL clock-wires net: .* has no wires in the ECO"
expect held fail "$work/held.odb" "FAIL clock-wires net: .* is special in the ECO"
expect gained fail "$work/gained.odb" "FAIL clock-wires net: .* is open in the ECO: 1 pins apart from its driver"
expect moved fail "$work/moved.odb" "FAIL clock-wires net: .* lost .*/CLK, whose cell is still in the ECO"
expect missing fail "$work/none.odb" "FAIL clock-wires inputs: .* missing"
echo "not a database" > "$work/text.odb"
expect unreadable fail "$work/text.odb" "FAIL clock-wires inputs: .* unreadable"
exit $status
