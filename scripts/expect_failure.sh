#!/bin/bash
# expect_failure.sh PATTERN COMMAND...: passes when COMMAND fails with a FAIL line matching PATTERN.
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
if [ $status -eq 0 ]; then
  echo "$output" | tail -n 20
  echo "expected a failure, and the check passed: $*"
  exit 1
fi
if ! echo "$output" | grep -E "^FAIL +$pattern" ; then
  echo "$output" | tail -n 20
  echo "the check failed (exit $status), but reported no FAIL line matching '$pattern'"
  exit 1
fi
echo "failed as expected"
