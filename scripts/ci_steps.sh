#!/bin/bash
# CI steps, each run to its end; the last line counts them
cd "$(dirname "$0")/.."

steps=(
  "model-test"
  "top-bumps-check"
  "signoff-bench-tile"
  "signoff-bench-top"
  "signoff-bench-top-1g2"
  "signoff-bench-top-nonfinite"
  "pairing-opening"
  "pairing-opening-broken"
  "stop-moves"
  "stop-moves-broken"
  "drain-equivalence"
  "drain-equivalence-broken"
  "tile-place"
  "tile-check"
  "tile-floorplan-check"
  "tile-equivalence"
  "tile-early"
  "tile-views"
  "top-place"
  "top-floorplan-check"
  "top-early"
)

passed=0
failed=0
failures=()
mkdir -p build/ci
for step in "${steps[@]}"; do
  echo "=== $step"
  start=$SECONDS
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    echo "$step: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$step")
    echo "$step: FAIL ($((SECONDS - start)) s)"
    tail -25 "build/ci/$step.log"
  fi
done

[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
