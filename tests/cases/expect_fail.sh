#!/bin/sh
# usage: tests/cases/expect_fail.sh TEXT COMMAND...
set -u
text=$1
shift

output=$("$@" 2>&1)
code=$?
printf '%s\n' "$output" | tail -5
if [ $code -eq 0 ]; then
  echo "expected a failure, but $* passed"
  exit 1
fi
if ! printf '%s\n' "$output" | grep -qF -- "$text"; then
  echo "failed with exit $code, but without '$text'"
  exit 1
fi
echo "failed as expected: $text"
