#!/bin/sh
# Model checks of the destage protocol and the lookup pipeline
set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out="$root/build/model"
mkdir -p "$out"

# Build and run one model, failing on any error or unfinished run
check() {
  name=$1
  deadlock=$2
  echo "model $name: generating verifier"
  rumur --quiet --threads 4 --deadlock-detection "$deadlock" \
    --output "$out/$name.c" "$root/model/$name.m"
  echo "model $name: compiling"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  echo "model $name: checking (log in $out/$name.log)"
  status=0
  timeout 300 "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  grep -E 'states, .* rules fired' "$out/$name.log" || true
  if [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    grep -A3 'error trace for' "$out/$name.log" || true
    echo "model $name: FAIL (exit $status)"
    return 1
  fi
  echo "model $name: PASS"
}

# Check both models before reporting
failed=0
check destage stuck || failed=1
check pipeline off || failed=1
exit $failed
