#!/usr/bin/env bash
# ============================================================================
# signoff_steps.sh : full sign-off run and the project's own checks
# ============================================================================
#
# The two layouts of the repaired copy, the macro and the compact
# derivative, are built side by side, and each one's sign-off runs beside
# its own checks. The two sign-off runs take turns (signoff_run). Releases
# 1.0 and 1.1 are built and signed off at the commit that the README names.
# Each step's verdict goes to build/signoff-steps.txt, and the lines of the
# steps that run side by side carry the name of their branch.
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
# the record check is made and the two runs never write the file at
# once. A change that moves the figures is recorded by hand (--record).
#
# One sign-off run at a time: each holds build/signoff.lock while it runs,
# and the other waits for it. Two runs beside the ECO's detailed routing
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

# ----------------------------------------------------------------------------
# Own checks of a layout of the repaired copy
# ----------------------------------------------------------------------------

own_checks() {
  local variant=$1
  step $variant-check-floorplan       make --no-print-directory $variant-check-floorplan
  step $variant-check-floorplan-fault make --no-print-directory $variant-check-floorplan-fault
  step $variant-check-final           make --no-print-directory $variant-check-final
  step $variant-check-final-fault     make --no-print-directory $variant-check-final-fault
  step $variant-scan-sim              make --no-print-directory $variant-scan-sim
  step $variant-scan-sim-fault        make --no-print-directory $variant-scan-sim-fault
  step $variant-reset-xcheck          make --no-print-directory $variant-reset-xcheck
  step $variant-pair-timing           make --no-print-directory $variant-pair-timing
  step $variant-pair-timing-fault     make --no-print-directory $variant-pair-timing-fault
  step $variant-prove                 make --no-print-directory $variant-prove
}

layout() {
  local variant=$1
  step $variant-gds   make --no-print-directory $variant-gds
  step $variant-views make --no-print-directory $variant-views

  branch $variant-signoff step $variant-signoff signoff_run eepp_$variant &
  branch $variant-checks own_checks $variant &
  wait
}

# ----------------------------------------------------------------------------
# Both layouts
# ----------------------------------------------------------------------------

# The copy is synthesized once, at the release thread count, before the two
# layouts read it.
step repair-synth make --no-print-directory repair-synth

branch full layout full &
branch compact layout compact &
wait

passed=$(grep -c '^passed ' "$results")
failed=$(grep -c '^FAILED ' "$results")
if (( failed )); then
  echo "failed steps: $(grep '^FAILED ' "$results" | cut -d' ' -f2 | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
exit $(( failed > 0 ))
