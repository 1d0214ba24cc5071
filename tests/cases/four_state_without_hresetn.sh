#!/bin/bash
# The four-state check with hresetn never asserted must fail on the AHB outputs
cd "$(dirname "$0")/../.."
log=build/checks_scratch/four_state_without_hresetn.log
mkdir -p "$(dirname "$log")"

FOUR_STATE_BUILD=build/checks_scratch/four_state_without_hresetn \
  scripts/four_state.sh +omit_reset=hresetn > "$log" 2>&1
status=$?
tail -3 "$log"
if [ $status -ne 0 ] && grep -q '^UNKNOWN .*ahb_hreadyout=x' "$log" && grep -q '^FAIL four-state' "$log"; then
  echo "PASS four-state case: fails without hresetn, as it must"
  exit 0
fi
echo "FAIL four-state case: the check did not fail without hresetn (status $status)"
exit 1
