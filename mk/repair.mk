# ============================================================================
# repair.mk : copy with the core reset notice repair
# ============================================================================

.PHONY: repair-source repair-synth repair-bench

# The counter patch and the reset notice repair, applied in that order to
# the release 1.0 sources
repair_dir     := build/repair
repair_src     := $(repair_dir)/src
repair_out     := $(repair_dir)/eepp
repair_patches := eco/counters_subtract.patch eco/core_reset_notice.patch
repair_sdc     := $(repair_src)/flow/constraints/eepp_func.sdc $(repair_src)/flow/constraints/eepp_common.sdc \
                  $(repair_src)/flow/constraints/eepp_shift.sdc $(repair_src)/flow/constraints/eepp_views.sdc

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

repair-source: $(repair_src)/design.json

$(repair_src)/design.json: $(eco_copied) design.json $(repair_patches) scripts/eco_design.py
	rm -rf $(repair_src) && mkdir -p $(repair_src)
	cp --parents $(eco_copied) $(repair_src)
	for patch in $(repair_patches); do \
	  patch -d $(repair_src) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	$(PYTHON) scripts/eco_design.py design.json $(repair_src) > $@.new
	mv $@.new $@

$(repair_sdc): $(repair_src)/design.json ;

# ----------------------------------------------------------------------------
# Synthesis with the release settings
# ----------------------------------------------------------------------------

repair_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
                eco_source=$(CURDIR)/$(repair_src) \
                WORK_HOME=$(CURDIR)/$(repair_dir)/orfs \
                RESULTS_DIR=$(CURDIR)/$(repair_out) \
                NUM_CORES=$(THREADS)

repair-synth: $(repair_out)/1_synth.v

# Both layouts' makes check this hash at once, so each writes a file of its
# own before comparing.
$(repair_out)/synth.hash: $(repair_src)/design.json eco/config.mk flow/config.mk FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $(repair_src)/rtl/*.sv eco/config.mk flow/config.mk | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(repair_out)/1_synth.v: $(repair_out)/synth.hash
	rm -f $(repair_out)/1_1_yosys_canonicalize.rtlil $(repair_out)/1_2_yosys.v
	$(repair_orfs) do-yosys-canonicalize do-yosys
	cp $(repair_out)/1_2_yosys.v $@
	$(PYTHON) scripts/count_cells.py $@ | tee $(repair_out)/1_synth_cells.txt

# ----------------------------------------------------------------------------
# Bench of the repaired copy, as CI runs it
# ----------------------------------------------------------------------------

repair-bench: $(repair_src)/design.json
	signoff run signoff/eepp_full.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-repair-bench
