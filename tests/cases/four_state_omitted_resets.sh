#!/bin/bash
# The four-state check with one reset never asserted must fail, on the
# outputs of the domain that reset leaves unknown
cd "$(dirname "$0")/../.."
work=${FOUR_STATE_CASES_BUILD:-build/checks_scratch/four_state_cases}
mkdir -p "$work"

declare -A expected=(
  [hresetn]='^UNKNOWN .*ahb_hreadyout=x'
  [rst_n]='^UNKNOWN .*rast_ready=x'
)

failures=0
for reset in hresetn rst_n; do
  log=$work/without_$reset.log
  FOUR_STATE_BUILD=$work/without_$reset scripts/four_state.sh +omit_reset=$reset > "$log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "${expected[$reset]}" "$log" && grep -q '^FAIL four-state' "$log"; then
    echo "PASS four-state case: fails without $reset"
    grep -m 1 '^FAIL four-state' "$log"
  else
    echo "FAIL four-state case: the check did not fail without $reset (status $status), see $log"
    failures=$((failures + 1))
  fi
done
exit $((failures > 0))
