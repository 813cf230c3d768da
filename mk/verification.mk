# ============================================================================
# verification.mk : four-state reset simulation of the RTL
# ============================================================================

.PHONY: reset-xcheck

XCHECK_DIR     ?= build/reset-xcheck
XCHECK_TIMEOUT ?= 120

# XCHECK_SOURCE names a patched copy of the sources (the ECO's) in place of
# the project's own.
XCHECK_SOURCE  ?= .

xcheck_sources  = $(XCHECK_SOURCE)/tb/models/ICGx1_ASAP7_75t_L.sv \
                  $(XCHECK_SOURCE)/tb/models/fakeregfile_32x46.sv \
                  $(XCHECK_SOURCE)/tb/models/fakeregfile_64x64.sv \
                  $(XCHECK_SOURCE)/rtl/eepp_pkg.sv \
                  $(filter-out %/eepp_pkg.sv,$(sort $(wildcard $(XCHECK_SOURCE)/rtl/*.sv))) \
                  $(XCHECK_SOURCE)/tb/eepp_reset_xcheck_tb.sv

# Icarus reports every constant select in an always_comb as "sorry" and still
# builds. Those lines stay in compile.log, which is printed only on failure.
reset-xcheck:
	@rm -rf $(XCHECK_DIR) && mkdir -p $(XCHECK_DIR)
	@if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then \
	  echo "FAIL  reset-xcheck  iverilog or vvp not found"; exit 1; \
	fi
	@if ! iverilog -g2012 -s eepp_reset_xcheck_tb -o $(XCHECK_DIR)/sim $(xcheck_sources) \
	      > $(XCHECK_DIR)/compile.log 2>&1; then \
	  cat $(XCHECK_DIR)/compile.log; \
	  echo "FAIL  reset-xcheck  compile error"; exit 1; \
	fi
	@timeout $(XCHECK_TIMEOUT) vvp -n $(XCHECK_DIR)/sim > $(XCHECK_DIR)/sim.log 2>&1; \
	status=$$?; \
	cat $(XCHECK_DIR)/sim.log; \
	if [ $$status -eq 124 ]; then \
	  echo "FAIL  reset-xcheck  no result after $(XCHECK_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "FAIL  reset-xcheck  simulator exit code $$status"; exit 1; \
	elif grep -q "RESET XCHECK FAIL" $(XCHECK_DIR)/sim.log || ! grep -qx "RESET XCHECK PASS" $(XCHECK_DIR)/sim.log; then \
	  echo "FAIL  reset-xcheck  control outputs unknown after reset, or the run did not finish"; exit 1; \
	fi; \
	echo "PASS  reset-xcheck  no control output unknown after reset"

# ============================================================================
# One bench run on the RTL, outside the sign-off command
# ============================================================================

# Builds the bench with Verilator as the sign-off bench does (--binary
# --timing, assertions on) and runs one test. Verilator's own report lines
# ("- ...") follow the bench's last line and are not read. It serves the fault that
# shows the assertion coefficients_settled failing on a bad design.
.PHONY: bench-run

BENCH_DIR  ?= build/bench-run
BENCH_TEST ?= workload

# BENCH_ROOT names another copy of the sources, such as the ECO's patched
# copy (build/eco1/src).
BENCH_ROOT ?= .

bench_sources := $(BENCH_ROOT)/tb/models/ICGx1_ASAP7_75t_L.sv \
                 $(BENCH_ROOT)/tb/models/fakeregfile_32x46.sv \
                 $(BENCH_ROOT)/tb/models/fakeregfile_64x64.sv \
                 $(BENCH_ROOT)/rtl/eepp_pkg.sv \
                 $(filter-out $(BENCH_ROOT)/rtl/eepp_pkg.sv,$(sort $(wildcard $(BENCH_ROOT)/rtl/*.sv))) \
                 $(BENCH_ROOT)/tb/eepp_apb_master.sv \
                 $(BENCH_ROOT)/tb/eepp_tb.sv

bench-run:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@if ! command -v verilator > /dev/null; then echo "FAIL  bench-run  verilator not found"; exit 1; fi
	@if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	      --top-module eepp_tb -Mdir $(BENCH_DIR)/obj $(bench_sources) > $(BENCH_DIR)/build.log 2>&1; then \
	  tail -n 30 $(BENCH_DIR)/build.log; echo "FAIL  bench-run  build error"; exit 1; \
	fi
	@timeout 120 $(BENCH_DIR)/obj/Veepp_tb +test=$(BENCH_TEST) +period_ns=0.889 > $(BENCH_DIR)/sim.log 2>&1; \
	status=$$?; \
	tail -n 20 $(BENCH_DIR)/sim.log; \
	if [ $$status -ne 0 ] || grep -q "Assertion failed\|%Error\|BENCH FAIL" $(BENCH_DIR)/sim.log \
	   || [ "$$(grep -v '^- ' $(BENCH_DIR)/sim.log | tail -n 1)" != "BENCH PASS" ]; then \
	  echo "FAIL  bench-run  test $(BENCH_TEST) (exit code $$status)"; exit 1; \
	fi; \
	echo "PASS  bench-run  test $(BENCH_TEST)"

# ============================================================================
# Core reset notice in three harder cases, on the repaired copy
# ============================================================================

# A core reset with apb_clk stopped, a second core reset during the notice
# handshake, and an APB reset during it, swept over clock pairs and times
# in Icarus (tb/eepp_reset_handshake_tb.sv, scripts/reset_handshake.sh).
# Each fault must fail the run with the message named: a notice that falls
# without the APB side's acknowledge is missed with apb_clk stopped, an
# acknowledge 16 cycles late stretches the refusal window past its bound,
# and an acknowledge that waits for the core's ready flag never completes
# the handshake.
.PHONY: reset-handshake reset-handshake-fault

RESET_HANDSHAKE_DIR ?= build/reset-handshake

reset-handshake: repair-source
	scripts/reset_handshake.sh $(repair_src) $(RESET_HANDSHAKE_DIR)/repair

# $(1): fault name, $(2): patch, $(3): message that the run must print
define reset_handshake_fault
	rm -rf $(RESET_HANDSHAKE_DIR)/$(1) && mkdir -p $(RESET_HANDSHAKE_DIR)/$(1)
	cp -r $(repair_src) $(RESET_HANDSHAKE_DIR)/$(1)/src
	patch -d $(RESET_HANDSHAKE_DIR)/$(1)/src -p4 --no-backup-if-mismatch -s < $(2)
	! scripts/reset_handshake.sh $(RESET_HANDSHAKE_DIR)/$(1)/src $(RESET_HANDSHAKE_DIR)/$(1)/run \
	  > $(RESET_HANDSHAKE_DIR)/$(1)/run.log 2>&1
	grep "^ERROR" $(RESET_HANDSHAKE_DIR)/$(1)/run.log | head -n 3
	grep -q "$(3)" $(RESET_HANDSHAKE_DIR)/$(1)/run.log
endef

reset-handshake-fault: repair-source
	$(call reset_handshake_fault,notice,tests/faults/core_notice_unacknowledged.patch,the reset notice was not seen)
	$(call reset_handshake_fault,delayed,tests/faults/notice_ack_delayed.patch,ended with PSLVERR)
	$(call reset_handshake_fault,waits,tests/faults/notice_ack_waits_ready.patch,no OKAY read in)
	@echo "PASS  reset-handshake-fault  the three faults fail the run"
