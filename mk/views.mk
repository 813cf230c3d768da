# ============================================================================
# views.mk : hand-off views and boundary timing of an abutted pair
# ============================================================================

.PHONY: views views-commit pair-timing pair-timing-fault

# The database is read only, so it is not a prerequisite and make never
# rebuilds the layout for the views. The views follow a hash of its content
# instead.
VIEWS_ODB     ?= $(out)/6_final.odb
VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 4
PAIR_DIR      ?= build/pair
VIEWS_KEPT    ?= views
# Folder of the constraints that the views are written from; the ECO's
# views take the patched copy's (build/eco1/src/flow/constraints).
VIEWS_SDC_DIR ?= flow/constraints
STA           ?= sta

views_corners := ss tt ff
views_modes   := func shift
views_env     := FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_SDC_DIR=$(VIEWS_SDC_DIR)
views_session  = $(views_env) $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS)

views: $(VIEWS_DIR)/eepp.lef $(VIEWS_DIR)/eepp.v $(VIEWS_DIR)/eepp.spef $(VIEWS_DIR)/eepp_pins.csv \
       $(foreach mode,$(views_modes),$(VIEWS_DIR)/eepp_$(mode).sdc) \
       $(foreach corner,$(views_corners),$(VIEWS_DIR)/eepp_$(corner).lib $(VIEWS_DIR)/eepp_$(corner)_early.lib)

$(VIEWS_DIR)/database.hash: FORCE
	@mkdir -p $(@D)/logs
	@test -f $(VIEWS_ODB) || { echo "no database $(VIEWS_ODB)"; exit 1; }
	@sha256sum < $(VIEWS_ODB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/eepp.lef $(VIEWS_DIR)/eepp.v $(VIEWS_DIR)/eepp.spef $(VIEWS_DIR)/eepp_pins.csv &: \
    flow/scripts/views_layout.tcl flow/scripts/views_header.tcl flow/scripts/load.tcl \
    $(VIEWS_DIR)/database.hash
	rm -f $(VIEWS_DIR)/eepp.lef $(VIEWS_DIR)/eepp.v $(VIEWS_DIR)/eepp.spef $(VIEWS_DIR)/eepp_pins.csv
	$(views_session) $< > $(VIEWS_DIR)/logs/layout.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/logs/layout.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing models, one corner a session
# ----------------------------------------------------------------------------

# Each session writes the model and its early view (views_early.tcl).
$(VIEWS_DIR)/eepp_%.lib $(VIEWS_DIR)/eepp_%_early.lib: flow/scripts/views_model.tcl \
    flow/scripts/views_early.tcl flow/scripts/views_header.tcl $(VIEWS_SDC_DIR)/eepp_views.sdc \
    $(VIEWS_SDC_DIR)/eepp_func.sdc $(VIEWS_SDC_DIR)/eepp_common.sdc \
    $(VIEWS_DIR)/eepp.spef $(VIEWS_DIR)/database.hash
	rm -f $(VIEWS_DIR)/eepp_$*.lib $(VIEWS_DIR)/eepp_$*_early.lib
	VIEWS_CORNER=$* $(views_session) $< > $(VIEWS_DIR)/logs/model_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/logs/model_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Constraints, one mode a session
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/eepp_func.sdc $(VIEWS_DIR)/eepp_shift.sdc: $(VIEWS_DIR)/eepp_%.sdc: \
    flow/scripts/views_sdc.tcl flow/scripts/sdc_order.tcl flow/scripts/views_header.tcl $(VIEWS_SDC_DIR)/eepp_%.sdc \
    $(VIEWS_SDC_DIR)/eepp_common.sdc \
    $(VIEWS_DIR)/eepp.spef $(VIEWS_DIR)/database.hash
	rm -f $@
	VIEWS_MODE=$* $(views_session) $< > $(VIEWS_DIR)/logs/sdc_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/logs/sdc_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The abstract, the models, the pin order and the constraints are kept
# under views/. make signoff compares them with a fresh build ([[rebuilt]]
# in signoff/eepp.toml), so they are copied in again after every layout
# change. GDS, netlist and parasitics are only built.
committed_views := eepp.lef eepp_pins.csv \
                   $(foreach mode,$(views_modes),eepp_$(mode).sdc) \
                   $(foreach corner,$(views_corners),eepp_$(corner).lib eepp_$(corner)_early.lib)

views-commit: $(addprefix $(VIEWS_DIR)/,$(committed_views))
	mkdir -p $(VIEWS_KEPT)
	cp $^ $(VIEWS_KEPT)/

# ============================================================================
# Pair of abutted copies
# ============================================================================

# The pair is timed with the committed models, against the netlist and
# parasitics of the current build.
pair_env := FLOW_HOME=$(FLOW_HOME) STA=$(STA)
pair_run  = $(pair_env) $(PYTHON) scripts/pair_timing.py --layout $(VIEWS_DIR) --threads $(VIEWS_THREADS)

pair-timing: $(VIEWS_DIR)/eepp.v $(VIEWS_DIR)/eepp.spef
	$(pair_run) --models $(VIEWS_KEPT) --build $(PAIR_DIR)

# The comparison must fail on a typical model whose arc from clk to
# feed_out[0] is 40 ps late (setup), and on a typical early view with that
# arc 40 ps late (hold), on that bit, with both ways timed. Each fault
# folder links the committed model and early view, and one of them is
# replaced by its damaged copy.
pair_fault_models = mkdir -p $(PAIR_DIR)/fault/$(1)/models && \
	for view in eepp_tt.lib eepp_tt_early.lib; do \
	  ln -sf $(abspath $(VIEWS_KEPT))/$$view $(PAIR_DIR)/fault/$(1)/models/$$view; \
	done && \
	rm $(PAIR_DIR)/fault/$(1)/models/$(2) && \
	SOURCE_LIB=$(VIEWS_KEPT)/$(2) DAMAGED_LIB=$(PAIR_DIR)/fault/$(1)/models/$(2) tclsh tests/faults/late_feed_arc.tcl

pair-timing-fault: $(VIEWS_DIR)/eepp.v $(VIEWS_DIR)/eepp.spef
	rm -rf $(PAIR_DIR)/fault
	$(call pair_fault_models,late,eepp_tt.lib)
	! $(pair_run) --models $(PAIR_DIR)/fault/late/models --build $(PAIR_DIR)/fault/late \
	  --corners tt > $(PAIR_DIR)/fault/late/pair.log 2>&1
	grep "FAIL" $(PAIR_DIR)/fault/late/pair.log
	grep -q "FAIL  tt  setup_match .* at feed\[0\]" $(PAIR_DIR)/fault/late/pair.log
	$(call pair_fault_models,early,eepp_tt_early.lib)
	! $(pair_run) --models $(PAIR_DIR)/fault/early/models --build $(PAIR_DIR)/fault/early \
	  --corners tt > $(PAIR_DIR)/fault/early/pair.log 2>&1
	grep "FAIL" $(PAIR_DIR)/fault/early/pair.log
	grep -q "FAIL  tt  hold_match .* at feed\[0\]" $(PAIR_DIR)/fault/early/pair.log
