# ============================================================================
# compact.mk : compact derivative on a smaller outline
# ============================================================================

.PHONY: compact-floorplan compact-place compact-cts compact-grt compact-congestion compact-route compact-gds

# The derivative's stages run in a make of their own (VARIANT=compact), at
# a thread count of their own, so that their results repeat exactly. The
# ECO's synthesis is made first at the release thread count, which the
# release 1.1 ECO also reads.
COMPACT_THREADS ?= 7
compact_dir     := build/compact
compact_out     := $(compact_dir)/eepp
compact_make     = $(MAKE) --no-print-directory VARIANT=compact THREADS=$(COMPACT_THREADS)

compact-floorplan: eco-synth
	$(compact_make) floorplan

compact-place: eco-synth
	$(compact_make) place

compact-cts: eco-synth
	$(compact_make) cts

compact-grt: eco-synth
	$(compact_make) grt

compact-congestion: eco-synth
	$(compact_make) congestion

compact-route: eco-synth
	$(compact_make) route

compact-gds: eco-synth
	$(compact_make) gds final

# ----------------------------------------------------------------------------
# Own checks on the derivative's databases
# ----------------------------------------------------------------------------

.PHONY: compact-check-floorplan compact-check-floorplan-fault compact-check-final compact-check-final-fault \
        compact-scan-sim compact-scan-sim-fault compact-reset-xcheck compact-views compact-views-commit \
        compact-pair-timing compact-pair-timing-fault compact-prove

# The checks read the databases as they are and never rebuild them. The
# floorplan check reads the final database unless told otherwise.
COMPACT_PLACED_ODB ?= $(compact_out)/6_final.odb
compact_settings   := EEPP_SETTINGS=flow/settings/compact.tcl
compact_views       = VIEWS_ODB=$(compact_out)/6_final.odb VIEWS_DIR=$(compact_dir)/views VIEWS_KEPT=views/compact \
                      VIEWS_SDC_DIR=$(eco_src)/flow/constraints PAIR_DIR=$(compact_dir)/pair

compact-check-floorplan:
	$(compact_settings) FLOORPLAN_ODB=$(compact_out)/2_floorplan.odb PLACED_ODB=$(COMPACT_PLACED_ODB) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# The floorplan check must fail on the derivative's layout with one feed
# pin moved.
compact-check-floorplan-fault:
	mkdir -p $(compact_dir)/faults
	SOURCE_ODB=$(COMPACT_PLACED_ODB) DAMAGED_ODB=$(compact_dir)/faults/moved_feed_pin.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/faults/move_feed_pin.tcl > $(compact_dir)/faults/move.log 2>&1
	! $(compact_settings) FLOORPLAN_ODB=$(compact_out)/2_floorplan.odb PLACED_ODB=$(compact_dir)/faults/moved_feed_pin.odb \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $(compact_dir)/faults/check.log 2>&1
	grep -q "FAIL  feed_offsets" $(compact_dir)/faults/check.log

compact-check-final:
	EEPP_CONSTRAINTS=$(eco_src)/flow/constraints FINAL_ODB=$(compact_out)/6_final.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_final.tcl

compact-check-final-fault:
	mkdir -p $(compact_dir)/faults
	SOURCE_ODB=$(compact_out)/6_final.odb DAMAGED_ODB=$(compact_dir)/faults/late_port_clock.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/faults/late_port_clock.tcl > $(compact_dir)/faults/late.log 2>&1
	! EEPP_CONSTRAINTS=$(eco_src)/flow/constraints FINAL_ODB=$(compact_dir)/faults/late_port_clock.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_final.tcl > $(compact_dir)/faults/check_final.log 2>&1
	grep -q "FAIL  port_window" $(compact_dir)/faults/check_final.log

compact-scan-sim:
	$(MAKE) --no-print-directory scan-sim SCAN_ODB=$(compact_out)/6_final.odb SCAN_DIR=$(compact_dir)/scan

compact-scan-sim-fault:
	$(MAKE) --no-print-directory scan-sim-fault SCAN_ODB=$(compact_out)/6_final.odb SCAN_DIR=$(compact_dir)/scan

compact-reset-xcheck: eco-source
	$(MAKE) --no-print-directory reset-xcheck XCHECK_SOURCE=$(eco_src) XCHECK_DIR=$(compact_dir)/reset-xcheck

compact-views:
	$(MAKE) --no-print-directory views $(compact_views)

compact-views-commit:
	$(MAKE) --no-print-directory views-commit $(compact_views)

compact-pair-timing:
	$(MAKE) --no-print-directory pair-timing $(compact_views)

compact-pair-timing-fault:
	$(MAKE) --no-print-directory pair-timing-fault $(compact_views)

compact-prove: eco-source
	$(MAKE) --no-print-directory prove-eco1 PROVE_DIR=$(compact_dir)/prove
