#!/bin/sh
# Run one check under a time limit, keep its log and print its result lines
# usage: scripts/run_check.sh NAME LOG SECONDS COMMAND [ARGUMENT ...]
#
# A check passes only when it exits 0 within the limit, prints a PASS (or OPEN) line
# and prints no FAIL line. A crash, a time-out or a log without a verdict fails.

name=$1
log=$2
seconds=$3
shift 3
mkdir -p "$(dirname "$log")"

start=$(date +%s)
timeout --kill-after=30 "$seconds" "$@" > "$log" 2>&1
status=$?
elapsed=$(($(date +%s) - start))

verdicts='^(PASS|FAIL|OPEN) |^[A-Z][A-Z ]* (PASS|FAIL|OPEN)'
grep -E "$verdicts" "$log"

if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  echo "FAIL $name: timed out after $seconds s, see $log"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL $name: exit status $status after $elapsed s, see $log"
  exit 1
fi
if grep -qE '^FAIL |^[A-Z][A-Z ]* FAIL' "$log"; then
  echo "FAIL $name: see $log"
  exit 1
fi
if ! grep -qE '^(PASS|OPEN) |^[A-Z][A-Z ]* (PASS|OPEN)' "$log"; then
  echo "FAIL $name: no verdict in $log"
  exit 1
fi
echo "$name: done in $elapsed s, log $log"
