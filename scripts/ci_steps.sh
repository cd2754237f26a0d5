#!/usr/bin/env bash
# Runs each make target given, keeps going after a failure, and counts.
set -u
mkdir -p build/ci
passed=0
failed=0
failures=()
for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failures+=("$step")
  fi
  echo "$result $step ($(( $(date +%s) - start )) s)"
  if [ "$result" = FAIL ]; then
    tail -25 "build/ci/$step.log" | sed 's/^/    /'
  fi
done
[ "$failed" -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
