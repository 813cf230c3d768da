# ============================================================================
# views.mk : hand-off views and boundary timing of an abutted pair
# ============================================================================

.PHONY: views pair-timing pair-timing-fault

# The database is read only, so it is not a prerequisite and make never
# rebuilds the layout for the views. The views follow a hash of its content
# instead.
VIEWS_ODB     ?= $(out)/6_final.odb
VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 4
PAIR_DIR      ?= build/pair
STA           ?= sta

views_corners := ss tt ff
views_env     := FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR)
views_session  = $(views_env) $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS)

views: $(VIEWS_DIR)/eepp.lef $(VIEWS_DIR)/eepp.v $(VIEWS_DIR)/eepp.spef \
       $(foreach corner,$(views_corners),$(VIEWS_DIR)/eepp_$(corner).lib)

$(VIEWS_DIR)/database.hash: FORCE
	@mkdir -p $(@D)/logs
	@test -f $(VIEWS_ODB) || { echo "no database $(VIEWS_ODB)"; exit 1; }
	@sha256sum < $(VIEWS_ODB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/eepp.lef $(VIEWS_DIR)/eepp.v $(VIEWS_DIR)/eepp.spef &: flow/scripts/views_layout.tcl \
    flow/scripts/load.tcl $(VIEWS_DIR)/database.hash
	rm -f $(VIEWS_DIR)/eepp.lef $(VIEWS_DIR)/eepp.v $(VIEWS_DIR)/eepp.spef
	$(views_session) $< > $(VIEWS_DIR)/logs/layout.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/logs/layout.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing models, one corner a session
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/eepp_%.lib: flow/scripts/views_model.tcl flow/constraints/eepp_views.sdc \
    flow/constraints/eepp_func.sdc flow/constraints/eepp_common.sdc \
    $(VIEWS_DIR)/eepp.spef $(VIEWS_DIR)/database.hash
	rm -f $@
	VIEWS_CORNER=$* $(views_session) $< > $(VIEWS_DIR)/logs/model_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_DIR)/logs/model_$*.log; exit 1; }

# ============================================================================
# Pair of abutted copies
# ============================================================================

pair_env := FLOW_HOME=$(FLOW_HOME) STA=$(STA)

pair-timing: views
	$(pair_env) $(PYTHON) scripts/pair_timing.py --views $(VIEWS_DIR) --build $(PAIR_DIR)

# The comparison must fail on views whose typical model has the arc from
# clk to feed_out[0] 40 ps late. The netlist and parasitics are linked.
pair-timing-fault: views
	rm -rf $(PAIR_DIR)/fault && mkdir -p $(PAIR_DIR)/fault/views
	for view in eepp.v eepp.spef; do \
	  ln -s $(abspath $(VIEWS_DIR))/$$view $(PAIR_DIR)/fault/views/$$view; \
	done
	SOURCE_LIB=$(VIEWS_DIR)/eepp_tt.lib DAMAGED_LIB=$(PAIR_DIR)/fault/views/eepp_tt.lib \
	  tclsh tests/faults/late_feed_arc.tcl
	! $(pair_env) $(PYTHON) scripts/pair_timing.py --views $(PAIR_DIR)/fault/views --build $(PAIR_DIR)/fault --corners tt \
	  > $(PAIR_DIR)/fault/pair.log 2>&1
	grep "FAIL" $(PAIR_DIR)/fault/pair.log
	grep -q "FAIL  tt  setup_match" $(PAIR_DIR)/fault/pair.log
