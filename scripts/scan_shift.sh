#!/bin/bash
# Scan shift check of a placed level: scan_shift.sh LEVEL [DATABASE]
set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:?usage: scan_shift.sh LEVEL [DATABASE]}
database=${2:-build/$level/3_place.odb}
work=${SCAN_SHIFT_BUILD:-build/checks_scratch/scan_shift/$level}

fail() {
  echo "FAIL scan-shift $level: $1"
  exit 1
}

for tool in openroad python3 iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
for file in "$database" tests/scan_shift_tb.v tests/scan_cell_models.py tests/icg_asap7_model.v tb/fakeram7_64x256.v; do
  [ -f "$file" ] || fail "$file missing"
done
mkdir -p "$work"
rm -f "$work"/netlist.v "$work"/models.v "$work"/scan_*.vh "$work"/cells.txt "$work"/*.log "$work"/shift.vvp

# Chains traced, netlist and chain table written
LEVEL=$level DATABASE=$database OUT=$work openroad -exit -no_init scripts/scan_shift.tcl > "$work/trace.log" 2>&1
status=$?
grep -E '^(chain|Scan flops|FAIL|PASS)' "$work/trace.log"
[ $status -eq 0 ] && grep -q "^PASS scan-trace $level" "$work/trace.log" || fail "chain trace"

python3 tests/scan_cell_models.py "$work/cells.txt" "$work/models.v" || fail "cell models"

iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/shift.vvp" tests/scan_shift_tb.v \
  "$work/netlist.v" "$work/models.v" tests/icg_asap7_model.v tb/fakeram7_64x256.v > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$work/compile.log"
  fail "compile error"
fi

vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1
grep -E '^(chain|FAIL|PASS)' "$work/shift.log"
grep -q '^FAIL' "$work/shift.log" && fail "shift simulation"
grep -q '^PASS scan-shift' "$work/shift.log" || fail "no pass line from the shift simulation"
echo "PASS scan-shift $level"
