#!/usr/bin/env bash
# ============================================================================
# signoff_steps.sh : full sign-off run and the project's own checks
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

# SIGNOFF OPEN exits 0 as well, so the verdict line is read.
signoff_run() {
  signoff run signoff/eepp.toml -j "${SIGNOFF_JOBS:-8}" --record --out build/signoff/eepp \
    | tee build/signoff-eepp.log
  local verdict
  verdict=$(tail -n 1 build/signoff-eepp.log)
  [[ $verdict == "SIGNOFF PASS"* ]]
}

step gds               make --no-print-directory gds
step views             make --no-print-directory views
step signoff           signoff_run
step check-floorplan   make --no-print-directory check-floorplan
step check-final       make --no-print-directory check-final
step scan-sim          make --no-print-directory scan-sim
step reset-xcheck      make --no-print-directory reset-xcheck
step pair-timing       make --no-print-directory pair-timing
step pair-timing-fault make --no-print-directory pair-timing-fault

if (( failed )); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
exit $(( failed > 0 ))
