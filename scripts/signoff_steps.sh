#!/usr/bin/env bash
# ============================================================================
# signoff_steps.sh : full sign-off run and the project's own checks
# ============================================================================
#
# Release 1.0 and the compact derivative are built side by side. The
# release's sign-off and own checks then run beside the counter ECO's
# layout stages, which start from its final database, and the ECO's
# sign-off runs beside the ECO's own checks. The derivative's sign-off runs
# beside its own checks. The three sign-off runs take turns (signoff_run).
# Each step's verdict goes to
# build/signoff-steps.txt, and the lines of the steps that run side by side
# carry the name of their branch.
set -uo pipefail

mkdir -p build
results=build/signoff-steps.txt
: > "$results"

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    echo "passed $name $((SECONDS - start)) s" >> "$results"
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    echo "FAILED $name $((SECONDS - start)) s" >> "$results"
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# SIGNOFF OPEN exits 0 as well, so the verdict line is read. The runs
# compare their figures with runs/signoff.csv and do not write it, so that
# the record check is made and the three runs never write the file at
# once. A change that moves the figures is recorded by hand (--record).
#
# One sign-off run at a time: each holds build/signoff.lock while it runs,
# and the others wait for it. Two runs beside the ECO's detailed routing
# (14 GB) used all of the machine's 48 GB twice in run r25, and the kernel
# killed the router.
signoff_run() {
  local name=$1
  flock build/signoff.lock \
    signoff run signoff/$name.toml -j "${SIGNOFF_JOBS:-8}" --out build/signoff/$name \
    > build/signoff-$name.log 2>&1
  tail -n 3 build/signoff-$name.log
  local verdict
  verdict=$(tail -n 1 build/signoff-$name.log)
  [[ $verdict == "SIGNOFF PASS"* ]]
}

# Runs a branch of steps with its name before each line of its output.
branch() {
  local label=$1
  shift
  "$@" 2>&1 | sed -u "s/^/[$label] /"
}

eco=build/eco1
eco_views=(VIEWS_ODB=$eco/eepp/6_final.odb VIEWS_DIR=$eco/views VIEWS_KEPT=views/eco1 VIEWS_SDC_DIR=$eco/src/flow/constraints PAIR_DIR=$eco/pair)

release_checks() {
  step signoff           signoff_run eepp
  step check-floorplan   make --no-print-directory check-floorplan
  step check-final       make --no-print-directory check-final
  step scan-sim          make --no-print-directory scan-sim
  step reset-xcheck      make --no-print-directory reset-xcheck
  step pair-timing       make --no-print-directory pair-timing
  step pair-timing-fault make --no-print-directory pair-timing-fault
  step prove-release     make --no-print-directory prove-release
}

# The release branch's make checks the release stages' hashes, so the ECO
# branch takes the release database as made (-o), and the two never write
# one file at once.
eco_layout() {
  step eco1-gds   make --no-print-directory -o build/eepp/6_final.odb eco1-gds
  step eco1-views make --no-print-directory -o build/eepp/6_final.odb views "${eco_views[@]}"
}

eco_checks() {
  step eco1-check-floorplan   make --no-print-directory check-floorplan PLACED_ODB=$eco/eepp/6_final.odb
  step eco1-check-final       make --no-print-directory check-final FINAL_ODB=$eco/eepp/6_final.odb
  step eco1-scan-sim          make --no-print-directory scan-sim SCAN_ODB=$eco/eepp/6_final.odb
  step eco1-reset-xcheck      make --no-print-directory reset-xcheck XCHECK_SOURCE=$eco/src XCHECK_DIR=$eco/reset-xcheck
  step eco1-pair-timing       make --no-print-directory pair-timing "${eco_views[@]}"
  step eco1-pair-timing-fault make --no-print-directory pair-timing-fault "${eco_views[@]}"
  step eco1-prove             make --no-print-directory prove-eco1
  step prove-fault            make --no-print-directory prove-fault
}

compact_checks() {
  step compact-check-floorplan       make --no-print-directory compact-check-floorplan
  step compact-check-floorplan-fault make --no-print-directory compact-check-floorplan-fault
  step compact-check-final           make --no-print-directory compact-check-final
  step compact-check-final-fault     make --no-print-directory compact-check-final-fault
  step compact-scan-sim              make --no-print-directory compact-scan-sim
  step compact-scan-sim-fault        make --no-print-directory compact-scan-sim-fault
  step compact-reset-xcheck          make --no-print-directory compact-reset-xcheck
  step compact-pair-timing           make --no-print-directory compact-pair-timing
  step compact-pair-timing-fault     make --no-print-directory compact-pair-timing-fault
  step compact-prove                 make --no-print-directory compact-prove
}

# ----------------------------------------------------------------------------
# Release 1.0, then release 1.1 from its final database
# ----------------------------------------------------------------------------

releases() {
  step gds   make --no-print-directory gds
  step views make --no-print-directory views

  branch release release_checks &
  branch eco1 eco_layout &
  wait

  branch eco1-signoff step eco1-signoff signoff_run eepp_eco1 &
  branch eco1-checks eco_checks &
  wait
}

# ----------------------------------------------------------------------------
# Compact derivative
# ----------------------------------------------------------------------------

# Its make synthesizes the ECO's patched copy first, at the release thread
# count, long before the ECO branch reads that netlist.
compact() {
  step compact-gds   make --no-print-directory compact-gds
  step compact-views make --no-print-directory compact-views

  branch compact-signoff step compact-signoff signoff_run eepp_compact &
  branch compact-checks compact_checks &
  wait
}

branch releases releases &
branch compact compact &
wait

passed=$(grep -c '^passed ' "$results")
failed=$(grep -c '^FAILED ' "$results")
if (( failed )); then
  echo "failed steps: $(grep '^FAILED ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
exit $(( failed > 0 ))
