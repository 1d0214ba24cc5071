#!/bin/bash
# The top IR check must fail on a supply bump pad beside its strap. The case
# needs a routed top with its grid and a sign-off run of the top.
cd "$(dirname "$0")/../.."
work=${IR_TOP_CASES_BUILD:-build/ir_top/cases}
mkdir -p "$work"
export TMPDIR=/tmp

log=$work/sources_off_straps.log
IR_TOP_BUILD=$work CONFIG=tests/cases/ir_top_sources_off_straps.toml \
  openroad -exit -no_init -threads 1 scripts/ir_top.tcl > "$log" 2>&1
status=$?
pattern='^FAIL ir-top inputs: VDD source at (28.980, 24.471) on M9 touches no VDD wire$'
if [ $status -eq 0 ] || ! grep -q "$pattern" "$log"; then
  echo "FAIL ir-top case sources-off-straps: no line matches '$pattern' (exit $status), see $log"
  exit 1
fi
echo "PASS ir-top case sources-off-straps: caught"
grep '^FAIL' "$log" | sed 's/^/  /'
