#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: start $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: FAIL $name ($((SECONDS - start)) s)"
  fi
}

step model-tests make model-test
step bench make bench
step eco-bench make eco-bench
step part-place make stt_part-place
step part-floorplan-check make stt_part-check-floorplan
step part-floorplan-check-fault make stt_part-check-floorplan-fault
step part-stage-check-fault make stt_part-check-stage-fault
step part-equivalence make stt_part-equiv
step part-early make stt_part-early
step top-early make anqing_stt-early

for name in "${failures[@]}"; do
  echo "ci: failed step $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
