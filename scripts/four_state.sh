#!/bin/bash
# Four-state reset check of the top's RTL; arguments go to the simulation
set -u -o pipefail
cd "$(dirname "$0")/.."

work=${FOUR_STATE_BUILD:-build/checks_scratch/four_state}
mkdir -p "$work"

for tool in iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL four-state: $tool not found"
    exit 1
  fi
done

# Top's file list, with the memory and clock-gate models
files=$(python3 -c 'import json; print("\n".join(json.load(open("designs/wave_merger.json"))["files"]))') || {
  echo "FAIL four-state: cannot read designs/wave_merger.json"
  exit 1
}
for file in $files tb/fakeram7_64x256.v tests/icg_asap7_model.v tests/four_state_tb.v; do
  if [ ! -f "$file" ]; then
    echo "FAIL four-state: $file missing"
    exit 1
  fi
done

if ! iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" \
    $files tb/fakeram7_64x256.v tests/icg_asap7_model.v tests/four_state_tb.v > "$work/compile.log" 2>&1; then
  cat "$work/compile.log"
  echo "FAIL four-state: compile error"
  exit 1
fi

vvp -n "$work/four_state.vvp" "$@" 2>&1 | tee "$work/run.log"
if grep -q '^FAIL' "$work/run.log"; then
  exit 1
fi
if grep -q '^ERROR' "$work/run.log"; then
  echo "FAIL four-state: assertion failed in the RTL"
  exit 1
fi
if ! grep -q '^PASS four-state' "$work/run.log"; then
  echo "FAIL four-state: no pass line"
  exit 1
fi
