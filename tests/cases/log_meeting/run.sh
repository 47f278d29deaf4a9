#!/bin/bash
# Log meeting bench run

set -uo pipefail

log=$1
bench=$2
args=$3
mkdir -p "$(dirname "$log")"

# Run with the plusargs of the case file, keep the log and show it
read -r -a plusargs < "$args"
echo "log_meeting: $bench ${plusargs[*]}"
"$bench" "${plusargs[@]}" +period_ns=1.0 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# The bench exits with 0 after BENCH FAIL too, so its last line is the verdict
meetings=$(grep -o 'meetings made at .*' "$log" | tail -n 1)
last=$(grep -v '^- ' "$log" | tail -n 1)
if [ "$status" -ne 0 ]; then
  echo "log_meeting: FAIL, exit status $status, see $log"
  exit 1
fi
if grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log" || [ "$last" != "BENCH PASS" ]; then
  echo "log_meeting: FAIL, see $log"
  exit 1
fi
echo "log_meeting: PASS${meetings:+, $meetings}, log in $log"
