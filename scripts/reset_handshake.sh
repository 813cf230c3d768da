#!/usr/bin/env bash
# ============================================================================
# reset_handshake.sh : core reset notice in three harder cases, one copy
# ============================================================================
#
# Usage: scripts/reset_handshake.sh SOURCE_COPY RUN_FOLDER
# Builds tb/eepp_reset_handshake_tb.sv with the copy's RTL and models in
# Icarus and runs it. Passes only if the run's last line of its own is
# RESET HANDSHAKE PASS and it prints no ERROR line; a missing simulator, a
# compile error, a time-out or another exit code fails.
set -uo pipefail

source_copy=$1
run=$2
timeout_s=${RESET_HANDSHAKE_TIMEOUT:-300}
bench=$(dirname "$0")/../tb/eepp_reset_handshake_tb.sv

fail() {
  echo "FAIL  reset-handshake  $*"
  exit 1
}

command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp not found"
[ -f "$source_copy/rtl/eepp.sv" ] || fail "no RTL in $source_copy"

rm -rf "$run" && mkdir -p "$run"
sources=(
  "$source_copy/tb/models/ICGx1_ASAP7_75t_L.sv"
  "$source_copy/tb/models/fakeregfile_32x46.sv"
  "$source_copy/tb/models/fakeregfile_64x64.sv"
  "$source_copy/rtl/eepp_pkg.sv"
)
for file in $(ls "$source_copy"/rtl/*.sv | sort); do
  [ "$(basename "$file")" = eepp_pkg.sv ] || sources+=("$file")
done
sources+=("$bench")

# Icarus reports every constant select in an always_comb as "sorry" and
# still builds; the log is printed only on failure.
if ! iverilog -g2012 -s eepp_reset_handshake_tb -o "$run/sim" "${sources[@]}" > "$run/compile.log" 2>&1; then
  cat "$run/compile.log"
  fail "compile error"
fi

timeout "$timeout_s" vvp -n "$run/sim" > "$run/sim.log" 2>&1
status=$?
cat "$run/sim.log"
[ $status -eq 124 ] && fail "no result after $timeout_s s"
[ $status -eq 0 ] || fail "simulator exit code $status"
# Icarus prints a line of its own after $finish.
last=$(grep -v '\$finish called' "$run/sim.log" | tail -n 1)
if grep -q "^ERROR" "$run/sim.log" || [ "$last" != "RESET HANDSHAKE PASS" ]; then
  fail "core reset notice with apb_clk stopped, a second core reset or an APB reset"
fi
echo "PASS  reset-handshake  core reset notice with apb_clk stopped, a second core reset and an APB reset"
