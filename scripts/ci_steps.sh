#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : continuous integration steps with a pass and fail count
# ============================================================================
set -uo pipefail

# ----------------------------------------------------------------------------
# Threads
# ----------------------------------------------------------------------------

# CI has the machine to itself, so the steps share all its cores. Set
# CI_THREADS lower on a shared machine.
threads=${CI_THREADS:-$(nproc)}

# The bench runs beside synthesis and placement, which are single-threaded
# for most of their time. After placement, the early sign-off run and the
# scan simulation share what the two floorplan checks leave.
bench_jobs=$(( threads / 3 > 1 ? threads / 3 : 1 ))
layout_threads=$(( threads - bench_jobs > 1 ? threads - bench_jobs : 1 ))
early_jobs=$(( (threads - 2) / 2 > 1 ? (threads - 2) / 2 : 1 ))
scan_jobs=$(( threads - 2 - early_jobs > 1 ? threads - 2 - early_jobs : 1 ))

placed=build/eepp/3_place.odb
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

# A step writes its output to its own log, which is printed whole when the
# step ends, so that steps running side by side do not mix their lines.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local status=passed
  "$@" > "$logs/$name.log" 2>&1 || status=FAILED
  echo "$status $((SECONDS - start))" > "$logs/$name.result"
  {
    flock 9
    echo "=== $name"
    cat "$logs/$name.log"
    echo "=== $name: $status in $((SECONDS - start)) s"
  } 9> "$logs/.print"
}

# The checks after placement read the placed database as it is, so make
# is told not to look at the flow behind it again.
check() {
  make --no-print-directory -o "$placed" "$@"
}

rtl_steps() {
  step model           make --no-print-directory model
  step vectors         make --no-print-directory vectors
  step bench           make --no-print-directory bench SIGNOFF_JOBS=$bench_jobs
  step reset-xcheck    make --no-print-directory reset-xcheck
  step repair-bench    make --no-print-directory repair-bench SIGNOFF_JOBS=$bench_jobs
  # After repair-bench, which writes the repaired copy that two proofs read
  step prove           make --no-print-directory -j 3 prove
  step reset-handshake make --no-print-directory reset-handshake reset-handshake-fault
}

echo "threads $threads: bench $bench_jobs, layout $layout_threads, early $early_jobs, scan simulation $scan_jobs"
start=$SECONDS

rtl_steps &
step place make --no-print-directory THREADS=$layout_threads "$placed"
wait

step early                 check early SIGNOFF_JOBS=$early_jobs &
step check-floorplan       check check-floorplan &
step check-floorplan-fault check check-floorplan-fault &
step scan-sim              check scan-sim SCAN_ODB=$placed SCAN_JOBS=$scan_jobs &
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

names=(model vectors bench reset-xcheck repair-bench prove reset-handshake place early check-floorplan check-floorplan-fault scan-sim)
passed=0
failed=0
failures=()
for name in "${names[@]}"; do
  status=FAILED
  seconds=""
  [[ -f $logs/$name.result ]] && read -r status seconds < "$logs/$name.result"
  printf '%-22s %-7s %5s s\n' "$name" "$status" "${seconds:-}"
  if [[ $status == passed ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
done
echo "wall time $((SECONDS - start)) s"

if (( failed )); then
  echo "failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
exit $(( failed > 0 ))
