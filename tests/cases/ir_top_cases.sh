#!/bin/bash
# The top IR check must fail on a supply bump pad beside its straps, with
# either partition load, and on an unknown partition load. The pad cases
# need a routed top with its grid and a sign-off run of the top.
cd "$(dirname "$0")/../.."
work=${IR_TOP_CASES_BUILD:-build/ir_top/cases}
mkdir -p "$work"
export TMPDIR=/tmp

failures=0
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name.log
  env IR_TOP_BUILD=$work/$name "$@" openroad -exit -no_init -threads 1 scripts/ir_top.tcl > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] || ! grep -q "$pattern" "$log"; then
    echo "FAIL ir-top case $name: no line matches '$pattern' (exit $status), see $log"
    failures=$((failures + 1))
    return
  fi
  echo "PASS ir-top case $name: caught"
  grep '^FAIL' "$log" | sed 's/^/  /'
}

off_straps='^FAIL ir-top inputs: VDD source at (28.980, 24.471) on M9 touches no VDD wire$'
expect_failure sources-off-straps "$off_straps" CONFIG=tests/cases/ir_top_sources_off_straps.toml
expect_failure sources-off-straps-middle "$off_straps" CONFIG=tests/cases/ir_top_sources_off_straps.toml \
  PARTITION_LOAD=middle
expect_failure unknown-load '^FAIL ir-top inputs: PARTITION_LOAD is whole, not straps or middle$' PARTITION_LOAD=whole
exit $((failures > 0))
