#!/usr/bin/env bash
# Checks of every landing
set -uo pipefail

# The top's synthesis takes the placed slice's timing model, since no step
# here needs the routed slice
export SLICE_VIEW_STAGE=place

# Run each step, then report
passed=0
failed=0
# The function checks serve both grades, which share the RTL and the bench,
# and the period sweep runs the bench at both grades' periods and around them.
# Each grade's flow runs through the slice's placement and the top's synthesis.
for step in ci-function sim-periods ci-flow ci-equiv ci-early "ci-flow GRADE=1ghz" "ci-equiv GRADE=1ghz" "ci-early GRADE=1ghz"; do
  echo "=== $step"
  if make --no-print-directory $step; then
    passed=$((passed + 1))
  else
    echo "=== $step failed"
    failed=$((failed + 1))
  fi
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
