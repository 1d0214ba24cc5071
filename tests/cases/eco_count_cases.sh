#!/bin/bash
# Bad inputs of scripts/eco_count.tcl, each of which must fail, and the limit
# itself, which must pass: eco_count_cases.sh BASE_DATABASE
set -u -o pipefail
cd "$(dirname "$0")/../.."

base=${1:?usage: eco_count_cases.sh BASE_DATABASE}
work=${ECO_COUNT_CASES_BUILD:-build/checks_scratch/eco_count}
mkdir -p "$work"
status=0

count() {
  BASE=$1 ECO=$2 openroad -exit -no_init scripts/eco_count.tcl > "$work/$3.log" 2>&1
}

expect() {
  local name=$1 outcome=$2 line=$3
  if [ "$outcome" = fail ]; then
    count "$4" "$5" "$name" && { echo "FAIL case $name: passed"; status=1; return; }
  else
    count "$4" "$5" "$name" || { echo "FAIL case $name: failed"; status=1; return; }
  fi
  if grep -q "^$line" "$work/$name.log"; then
    echo "PASS case $name"
  else
    echo "FAIL case $name: no line '$line' in $work/$name.log"
    status=1
  fi
}

# Databases with 300 and with 301 cells moved
for moved in 300 301; do
  BASE=$base COUNT=$moved OUT=$work/moved_$moved.odb openroad -exit -no_init tests/cases/eco_count_moved.tcl \
    > "$work/moved_$moved.log" 2>&1 || { echo "FAIL case moved_$moved: no database"; exit 1; }
done

expect at_limit pass "PASS eco-count: 300 cells" "$base" "$work/moved_300.odb"
expect over_limit fail "FAIL eco-count: 301 cells" "$base" "$work/moved_301.odb"
expect missing fail "FAIL eco-count: .* missing" "$base" "$work/none.odb"
echo "not a database" > "$work/text.odb"
expect unreadable fail "FAIL eco-count: .* unreadable" "$base" "$work/text.odb"
exit $status
