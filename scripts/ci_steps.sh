#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : continuous integration steps with a pass and fail count
# ============================================================================
set -uo pipefail

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

step model                 make --no-print-directory model
step vectors               make --no-print-directory vectors
step bench                 make --no-print-directory bench
step place                 make --no-print-directory place
step early                 make --no-print-directory early
step check-floorplan       make --no-print-directory check-floorplan
step check-floorplan-fault make --no-print-directory check-floorplan-fault
step reset-xcheck          make --no-print-directory reset-xcheck
step scan-sim              make --no-print-directory scan-sim SCAN_ODB=build/eepp/3_place.odb

if (( failed )); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
exit $(( failed > 0 ))
