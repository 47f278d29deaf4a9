#!/bin/bash
# ready_reset bench run

set -uo pipefail

log=$1
shift
mkdir -p "$(dirname "$log")"

# Run, keep the log and show it
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# The last line of the bench is its verdict
last=$(grep '^ready_reset: ' "$log" | tail -n 1)
if [ "$status" -ne 0 ]; then
  echo "ready_reset: FAIL, exit status $status, see $log"
  exit 1
fi
if grep -q '^ready_reset: FAIL' "$log"; then
  echo "ready_reset: FAIL, see $log"
  exit 1
fi
case "$last" in
  "ready_reset: PASS"*) echo "ready_reset: pass, log in $log" ;;
  *) echo "ready_reset: FAIL, the last line is not PASS, see $log"; exit 1 ;;
esac
