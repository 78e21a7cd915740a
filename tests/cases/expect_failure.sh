#!/usr/bin/env bash
# Run a check on its bad input: expect_failure.sh NAME LOG PATTERN COMMAND [ARGUMENT ...]
#
# The case passes only when the check fails and its output holds a line that
# matches PATTERN (grep -E). A check that passes, or fails in another way,
# fails the case.
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 NAME LOG PATTERN COMMAND [ARGUMENT ...]" >&2
  exit 2
fi
name=$1
log=$2
pattern=$3
shift 3

mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
line=$(grep -E -m1 -e "$pattern" "$log")
if [ $status -eq 0 ]; then
  echo "$name: FAIL, the check passed on its bad input (see $log)"
  exit 1
fi
if [ -z "$line" ]; then
  tail -5 "$log"
  echo "$name: FAIL, the check failed (exit $status) without a line matching '$pattern' (see $log)"
  exit 1
fi
echo "$name: $line"
echo "$name: PASS, the check failed as expected (exit $status)"
