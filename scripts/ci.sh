#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail

# The top's synthesis takes the placed slice's timing model, since no step
# here needs the routed slice
export SLICE_VIEW_STAGE=place

# Run each step, then report
passed=0
failed=0
for step in ci-function ci-flow ci-equiv ci-early; do
  echo "=== $step"
  if make --no-print-directory "$step"; then
    passed=$((passed + 1))
  else
    echo "=== $step failed"
    failed=$((failed + 1))
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
