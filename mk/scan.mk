# ============================================================================
# scan.mk : scan shift simulation of a layout database
# ============================================================================

.PHONY: scan-sim scan-sim-fault

# The database is read only, so it is not a prerequisite and make never
# rebuilds the layout for this check.
SCAN_ODB  ?= $(out)/6_final.odb
SCAN_JOBS ?= 4
SCAN_DIR  ?= build/scan

scan_env := FLOW_HOME=$(FLOW_HOME) OPENROAD=$(OPENROAD)

scan-sim:
	$(scan_env) $(PYTHON) scripts/scan_shift.py --odb $(SCAN_ODB) --build $(SCAN_DIR)/shift --jobs $(SCAN_JOBS)

# The simulation must fail on a copy with one scan input reconnected.
scan-sim-fault:
	mkdir -p $(SCAN_DIR)/fault
	SOURCE_ODB=$(SCAN_ODB) DAMAGED_ODB=$(SCAN_DIR)/fault/broken_chain.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/faults/break_scan_chain.tcl > $(SCAN_DIR)/fault/break.log 2>&1
	! $(scan_env) $(PYTHON) scripts/scan_shift.py --odb $(SCAN_DIR)/fault/broken_chain.odb --build $(SCAN_DIR)/fault \
	  > $(SCAN_DIR)/fault/scan_sim.log 2>&1
	grep "FAIL" $(SCAN_DIR)/fault/scan_sim.log
	grep -q "scan_out\[3\] follows scan_in\[5\]" $(SCAN_DIR)/fault/scan_sim.log
