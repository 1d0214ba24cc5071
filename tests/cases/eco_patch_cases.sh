#!/bin/bash
# Bad inputs of the ECO patch, each of which must fail: its comparison
# against a flat synthesis of the base RTL in place of the patched one, the
# base and patched boundary netlists swapped, and a patched boundary netlist
# whose arbiter never sees a bucket complete. The true inputs must pass.
# With the ECO stage's timing dump, the patch runs as in the stage and
# selects late inputs last.
# eco_patch_cases.sh LEVEL ROUTED_DUMP BOUNDARY_FOLDER [TIMING_DUMP]
set -u -o pipefail
cd "$(dirname "$0")/../.."

level=${1:?usage: eco_patch_cases.sh LEVEL ROUTED_DUMP BOUNDARY_FOLDER}
routed=${2:?usage: eco_patch_cases.sh LEVEL ROUTED_DUMP BOUNDARY_FOLDER}
boundary=${3:?usage: eco_patch_cases.sh LEVEL ROUTED_DUMP BOUNDARY_FOLDER}
timing=${4:+--timing $4}
work=${ECO_PATCH_CASES_BUILD:-build/checks_scratch/eco_patch}
mkdir -p "$work"
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=$(ls $lib/asap7sc7p5t_{AO,OA,SIMPLE}_{R,L,SL}VT_SS_nldm_211120.lib.gz \
  $lib/asap7sc7p5t_INVBUF_{R,L,SL}VT_SS_nldm_220122.lib.gz $lib/asap7sc7p5t_SEQ_{R,L,SL}VT_SS_nldm_220123.lib)
status=0

# The base's own flat synthesis, as the wrong target
LEVEL=$level DUMP_VERILOG=build/$level/1_synth.v DUMP_OUT=$work/base_flat.txt \
  openroad -exit -no_init eco/dump.tcl > "$work/base_flat.log" 2>&1 || { echo "FAIL cases: no base dump"; exit 1; }

run_case() {
  local name=$1 expected=$2 line=$3 old=$4 new=$5 target=$6
  ${PYTHON:-python3} eco/patch.py --routed "$routed" --old "$old" --new "$new" --target "$target" \
    --liberty $libs --inserted 'scan_out*' $timing --out "$work/$name.tcl" --report "$work/$name.rpt" \
    > "$work/$name.log" 2>&1
  local outcome=$([ $? -eq 0 ] && echo pass || echo fail)
  if [ "$outcome" = "$expected" ] && grep -q "$line" "$work/$name.log"; then
    echo "PASS case $name"
  else
    echo "FAIL case $name: expected to $expected with '$line', see $work/$name.log"
    status=1
  fi
}

run_case wrong_target fail '^FAIL eco patch: .* endpoints still differ from the flat synthesis' \
  "$boundary/base.txt" "$boundary/patched.txt" "$work/base_flat.txt"
run_case swapped fail '^FAIL eco patch' "$boundary/patched.txt" "$boundary/base.txt" "$boundary/flat.txt"

# The arbiter's bucket-complete input read from scan_en, which the comparison
# holds at 0. The strobe needs a directory key match, which random states
# alone never make, so only the directed states tell the two apart.
awk '$1 == "inst" { arbiter = ($2 ~ /^u_arbiter\//) }
  $1 == "pin" && arbiter && $4 == "completing" { $4 = "scan_en"; moved++ }
  { print }
  END { exit moved ? 0 : 1 }' "$boundary/patched.txt" > "$work/patched_no_completion.txt" ||
  { echo "FAIL cases: no arbiter pin on completing in $boundary/patched.txt"; exit 1; }
run_case no_completion fail '^FAIL eco patch: .* endpoints still differ from the flat synthesis: .*u_arbiter.read_wins' \
  "$boundary/base.txt" "$work/patched_no_completion.txt" "$boundary/flat.txt"
run_case true_inputs pass '^PASS eco patch' "$boundary/base.txt" "$boundary/patched.txt" "$boundary/flat.txt"
exit $status
