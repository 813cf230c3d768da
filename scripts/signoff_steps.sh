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
  local name=$1
  signoff run signoff/$name.toml -j "${SIGNOFF_JOBS:-8}" --record --out build/signoff/$name \
    | tee build/signoff-$name.log
  local verdict
  verdict=$(tail -n 1 build/signoff-$name.log)
  [[ $verdict == "SIGNOFF PASS"* ]]
}

# ----------------------------------------------------------------------------
# Release 1.0
# ----------------------------------------------------------------------------

step gds               make --no-print-directory gds
step views             make --no-print-directory views
step signoff           signoff_run eepp
step check-floorplan   make --no-print-directory check-floorplan
step check-final       make --no-print-directory check-final
step scan-sim          make --no-print-directory scan-sim
step reset-xcheck      make --no-print-directory reset-xcheck
step pair-timing       make --no-print-directory pair-timing
step pair-timing-fault make --no-print-directory pair-timing-fault

# ----------------------------------------------------------------------------
# Release 1.1: the counter ECO on the release 1.0 database
# ----------------------------------------------------------------------------

eco=build/eco1
eco_views=(VIEWS_ODB=$eco/eepp/6_final.odb VIEWS_DIR=$eco/views VIEWS_KEPT=views/eco1 PAIR_DIR=$eco/pair)

step eco1-gds               make --no-print-directory eco1-gds
step eco1-views             make --no-print-directory views "${eco_views[@]}"
step eco1-signoff           signoff_run eepp_eco1
step eco1-check-floorplan   make --no-print-directory check-floorplan PLACED_ODB=$eco/eepp/6_final.odb
step eco1-check-final       make --no-print-directory check-final FINAL_ODB=$eco/eepp/6_final.odb
step eco1-scan-sim          make --no-print-directory scan-sim SCAN_ODB=$eco/eepp/6_final.odb
step eco1-reset-xcheck      make --no-print-directory reset-xcheck XCHECK_SOURCE=$eco/src XCHECK_DIR=$eco/reset-xcheck
step eco1-pair-timing       make --no-print-directory pair-timing "${eco_views[@]}"
step eco1-pair-timing-fault make --no-print-directory pair-timing-fault "${eco_views[@]}"

if (( failed )); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
exit $(( failed > 0 ))
