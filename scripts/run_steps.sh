#!/usr/bin/env bash
# Runs each named make target in turn, prints its time and verdict, and ends with
# the usual "N passed, M failed" line. Any failed step fails the whole run.
set -uo pipefail

passed=0
failed=0
failed_names=()
mkdir -p build/ci

for step in "$@"; do
  start=$(date +%s)
  echo "=== ${step}"
  if make --no-print-directory "${step}" > "build/ci/${step}.log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    failed_names+=("${step}")
    tail -n 40 "build/ci/${step}.log"
  fi
  echo "${verdict} ${step} ($(( $(date +%s) - start )) s)"
done

if [ "${failed}" -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ]
