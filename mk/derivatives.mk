# ============================================================================
# derivatives.mk : layouts of the repaired copy
# ============================================================================

# Each layout of the repaired copy runs in a make of its own (VARIANT), at
# a thread count of its own, so that its results repeat exactly. The copy's
# synthesis is made first, at the release thread count. FULL is the macro
# on the release outline, COMPACT the derivative on the smaller one.
FULL_THREADS    ?= 8
COMPACT_THREADS ?= 7

# $(1) is the variant, $(2) the prefix of its make variables.
define derivative

.PHONY: $(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-congestion $(1)-route $(1)-gds \
        $(1)-check-floorplan $(1)-check-floorplan-fault $(1)-check-final $(1)-check-final-fault \
        $(1)-scan-sim $(1)-scan-sim-fault $(1)-reset-xcheck $(1)-views $(1)-views-commit \
        $(1)-pair-timing $(1)-pair-timing-fault $(1)-prove

$(1)_dir  := build/$(1)
$(1)_out  := build/$(1)/eepp
$(1)_make  = $$(MAKE) --no-print-directory VARIANT=$(1) THREADS=$$($(2)_THREADS)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

$(1)-floorplan $(1)-place $(1)-cts $(1)-grt $(1)-congestion $(1)-route: $(1)-%: repair-synth
	$$($(1)_make) $$*

$(1)-gds: repair-synth
	$$($(1)_make) gds final

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# The checks read the databases as they are and never rebuild them. The
# floorplan check reads the final database unless told otherwise.
$(2)_PLACED_ODB ?= $$($(1)_out)/6_final.odb
$(1)_settings   := EEPP_SETTINGS=flow/settings/$(1).tcl
$(1)_views       = VIEWS_ODB=$$($(1)_out)/6_final.odb VIEWS_DIR=$$($(1)_dir)/views VIEWS_KEPT=views/$(1) \
                   VIEWS_SDC_DIR=$$(repair_src)/flow/constraints PAIR_DIR=$$($(1)_dir)/pair

$(1)-check-floorplan:
	$$($(1)_settings) FLOORPLAN_ODB=$$($(1)_out)/2_floorplan.odb PLACED_ODB=$$($(2)_PLACED_ODB) \
	  $$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# The floorplan check must fail with one feed pin moved.
$(1)-check-floorplan-fault:
	mkdir -p $$($(1)_dir)/faults
	SOURCE_ODB=$$($(2)_PLACED_ODB) DAMAGED_ODB=$$($(1)_dir)/faults/moved_feed_pin.odb \
	  $$(OPENROAD) -exit -no_init -no_splash tests/faults/move_feed_pin.tcl > $$($(1)_dir)/faults/move.log 2>&1
	! $$($(1)_settings) FLOORPLAN_ODB=$$($(1)_out)/2_floorplan.odb PLACED_ODB=$$($(1)_dir)/faults/moved_feed_pin.odb \
	  $$(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > $$($(1)_dir)/faults/check.log 2>&1
	grep -q "FAIL  feed_offsets" $$($(1)_dir)/faults/check.log

$(1)-check-final:
	EEPP_CONSTRAINTS=$$(repair_src)/flow/constraints FINAL_ODB=$$($(1)_out)/6_final.odb FLOW_HOME=$$(FLOW_HOME) \
	  $$(OPENROAD) -exit -no_init -no_splash scripts/check_final.tcl

# The final check must fail with the west port registers clocked late.
$(1)-check-final-fault:
	mkdir -p $$($(1)_dir)/faults
	SOURCE_ODB=$$($(1)_out)/6_final.odb DAMAGED_ODB=$$($(1)_dir)/faults/late_port_clock.odb \
	  $$(OPENROAD) -exit -no_init -no_splash tests/faults/late_port_clock.tcl > $$($(1)_dir)/faults/late.log 2>&1
	! EEPP_CONSTRAINTS=$$(repair_src)/flow/constraints FINAL_ODB=$$($(1)_dir)/faults/late_port_clock.odb \
	  FLOW_HOME=$$(FLOW_HOME) $$(OPENROAD) -exit -no_init -no_splash scripts/check_final.tcl \
	  > $$($(1)_dir)/faults/check_final.log 2>&1
	grep -q "FAIL  port_window" $$($(1)_dir)/faults/check_final.log

$(1)-scan-sim:
	$$(MAKE) --no-print-directory scan-sim SCAN_ODB=$$($(1)_out)/6_final.odb SCAN_DIR=$$($(1)_dir)/scan

$(1)-scan-sim-fault:
	$$(MAKE) --no-print-directory scan-sim-fault SCAN_ODB=$$($(1)_out)/6_final.odb SCAN_DIR=$$($(1)_dir)/scan

$(1)-reset-xcheck: repair-source
	$$(MAKE) --no-print-directory reset-xcheck XCHECK_SOURCE=$$(repair_src) XCHECK_DIR=$$($(1)_dir)/reset-xcheck

$(1)-views:
	$$(MAKE) --no-print-directory views $$($(1)_views)

$(1)-views-commit:
	$$(MAKE) --no-print-directory views-commit $$($(1)_views)

$(1)-pair-timing:
	$$(MAKE) --no-print-directory pair-timing $$($(1)_views)

$(1)-pair-timing-fault:
	$$(MAKE) --no-print-directory pair-timing-fault $$($(1)_views)

$(1)-prove: repair-source
	$$(MAKE) --no-print-directory prove-repair PROVE_DIR=$$($(1)_dir)/prove

endef

$(eval $(call derivative,full,FULL))
$(eval $(call derivative,compact,COMPACT))
