#!/usr/bin/env bash
# Runs each make target in turn, keeps going after a failure, and ends with a count.
set -u
passed=0
failed=0
failed_steps=()
mkdir -p build/ci
for step in "$@"; do
  echo "== ci: $step"
  start=$(date +%s)
  if make --no-print-directory "$step" > >(tee "build/ci/$step.log") 2>&1; then
    passed=$((passed + 1))
    echo "== ci: $step passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_steps+=("$step")
    echo "== ci: $step FAILED in $(( $(date +%s) - start )) s"
  fi
done
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failed_steps[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
