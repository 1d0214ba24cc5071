#!/bin/bash
# Bad inputs of scripts/abstract_within.py, each of which must fail, and
# two that must pass
set -u -o pipefail
cd "$(dirname "$0")/../.."

base=tests/cases/abstract_within_base.lef
work=${ABSTRACT_CASES_BUILD:-build/checks_scratch/abstract_within}
mkdir -p "$work"
status=0

expect() {
  local name=$1 outcome=$2 line=$3
  python3 scripts/abstract_within.py "$base" "$work/$name.lef" > "$work/$name.log" 2>&1
  local rc=$? wanted=1
  [ "$outcome" = pass ] && wanted=0
  if [ $rc -ne $wanted ]; then
    echo "FAIL case $name: exit $rc, expected to $outcome"
    status=1
  elif ! grep -q "^$line" "$work/$name.log"; then
    echo "FAIL case $name: no line '$line' in $work/$name.log"
    status=1
  else
    echo "PASS case $name"
  fi
}

variant() {
  sed "$2" "$base" > "$work/$1.lef"
}

variant copy ''
variant shrunk 's/RECT  0 0 20.16 12.857/RECT  0 0 20.16 12.515/'
variant grown '/LAYER M4 ;/{n;s/RECT  0 0 20.16 12.857/RECT  0 0 20.16 12.96/}'
variant new_layer 's/LAYER RVTN ;/LAYER M3 ;/'
variant pin_moved 's/RECT  0 6.024 0.084 6.048/RECT  0 6.048 0.084 6.072/'
variant pin_gone '/PIN data_in/,/END data_in/d'
variant polygon 's/RECT  0 0 20.16 12.857 ;/POLYGON 0 0 20.16 0 20.16 12.857 ;/'
variant unended '/^  END$/,$d'
variant no_macro '/MACRO\|END case_block/d'

expect copy pass "PASS abstract-within verdict: .* 3 obstructions lie inside"
expect shrunk pass "PASS abstract-within verdict"
expect grown fail "FAIL abstract-within obstruction: M4 0 0 20.16 12.96 lies outside"
expect new_layer fail "FAIL abstract-within obstruction: M3 "
expect pin_moved fail "FAIL abstract-within pins: base line 17 'RECT 0 6.024"
expect pin_gone fail "FAIL abstract-within pins: 2[0-9] lines outside obstructions in the base"
expect polygon fail "FAIL abstract-within inputs: .* unparsed obstruction"
expect unended fail "FAIL abstract-within inputs: .* without its END"
expect no_macro fail "FAIL abstract-within inputs: .* no MACRO"
rm -f "$work/missing.lef"
expect missing fail "FAIL abstract-within inputs: .*No such file"
exit $status
