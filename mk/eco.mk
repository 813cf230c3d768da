# ============================================================================
# eco.mk : counter ECO on the release 1.0 database
# ============================================================================

.PHONY: eco-source eco-synth

eco_dir   := build/eco1
eco_src   := $(eco_dir)/src
eco_out   := $(eco_dir)/eepp
eco_patch := eco/counters_subtract.patch
eco_sdc   := $(eco_src)/flow/constraints/eepp_func.sdc

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

# The copy holds every source that the patch may touch, the constraints
# among them, and its design file names the copy's sources and
# constraints from the project's root.
eco_copied := $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv model/*.py tests/cases/* flow/constraints/*.sdc)

eco-source: $(eco_src)/design.json

$(eco_src)/design.json: $(eco_copied) design.json $(eco_patch) scripts/eco_design.py
	rm -rf $(eco_src) && mkdir -p $(eco_src)
	cp --parents $(eco_copied) $(eco_src)
	patch -d $(eco_src) -p1 --no-backup-if-mismatch -s < $(eco_patch)
	$(PYTHON) scripts/eco_design.py design.json $(eco_src) > $@.new
	mv $@.new $@

# The copy's constraints, which the ECO stages read
$(eco_sdc): $(eco_src)/design.json ;

# ----------------------------------------------------------------------------
# Synthesis with the release settings
# ----------------------------------------------------------------------------

eco_orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
             WORK_HOME=$(CURDIR)/$(eco_dir)/orfs \
             RESULTS_DIR=$(CURDIR)/$(eco_out) \
             NUM_CORES=$(THREADS)

eco-synth: $(eco_out)/1_synth.v

# Synthesis runs again only when the content of the copy's RTL changes.
$(eco_out)/synth.hash: $(eco_src)/design.json eco/config.mk flow/config.mk FORCE
	@mkdir -p $(@D)
	@sha256sum $(eco_src)/rtl/*.sv eco/config.mk flow/config.mk | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eco_out)/1_synth.v: $(eco_out)/synth.hash
	rm -f $(eco_out)/1_1_yosys_canonicalize.rtlil $(eco_out)/1_2_yosys.v
	$(eco_orfs) do-yosys-canonicalize do-yosys
	cp $(eco_out)/1_2_yosys.v $@
	$(PYTHON) scripts/count_cells.py $@ | tee $(eco_out)/1_synth_cells.txt

# ----------------------------------------------------------------------------
# Cones of the changed registers
# ----------------------------------------------------------------------------

# The counters' value registers are the only ones whose next state the
# patch changes, and their clock gates the only ones whose enable changes
# (a counter write opens the gate in the fetch cycle). The sign-off's
# equivalence check proves the rest.
eco_registers := g_counter\[[0-4]\]\.value\[[0-9]+\]
eco_gates     := g_counter\[[0-4]\]\.counter_gate

eco_libs := $(foreach flavour,RVT LVT SLVT,$(foreach group,AO_$(flavour)_SS_nldm_211120.lib.gz \
              OA_$(flavour)_SS_nldm_211120.lib.gz SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
              INVBUF_$(flavour)_SS_nldm_220122.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib,\
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
            $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib \
            $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

$(eco_dir)/cones.hash: $(eco_out)/1_synth.v scripts/eco_cones.py FORCE
	$(hash_inputs)

$(eco_dir)/cones.tcl: $(eco_dir)/cones.hash | scripts/eco_cones.py
	yosys -q -l $(eco_dir)/cones_yosys.log \
	  -p "$(foreach lib,$(eco_libs),read_liberty -lib $(lib);) read_verilog $(eco_out)/1_synth.v; hierarchy -top eepp; write_json $(eco_dir)/synth.json"
	$(PYTHON) scripts/eco_cones.py --json $(eco_dir)/synth.json --top eepp --instance core_regs \
	  --registers '$(eco_registers)' --gates '$(eco_gates)' --prefix eco1_ --out $@.new | tee $(eco_dir)/cones.txt
	mv $@.new $@

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

.PHONY: eco1 eco1-gds

eco_stage = mkdir -p $(eco_out)/logs && \
            FLOW_HOME=$(FLOW_HOME) ECO_OUT=$(eco_out) ECO_SDC=$(eco_sdc) $(OPENROAD) -exit -no_init -threads $(THREADS) \
              -log $(eco_out)/logs/$(basename $(notdir $@)).log $(firstword $| $<)

eco1: $(eco_out)/6_final.odb

# Release nets on paths with little setup slack, whose wires the ECO keeps
$(eco_out)/critical.hash: $(release_out)/6_final.odb flow/scripts/eco_critical.tcl $(stage_common) FORCE
	$(hash_inputs)

$(eco_out)/release_critical.txt: $(eco_out)/critical.hash | flow/scripts/eco_critical.tcl
	export ECO_START=$(release_out)/6_final.odb && $(eco_stage)

$(eco_out)/place.hash: $(release_out)/6_final.odb $(eco_dir)/cones.tcl $(eco_out)/release_critical.txt \
                       flow/scripts/eco_functional.tcl $(eco_sdc) $(stage_common) FORCE
	$(hash_inputs)

$(eco_out)/5_func_place.odb: $(eco_out)/place.hash | flow/scripts/eco_functional.tcl
	export ECO_START=$(release_out)/6_final.odb ECO_CONES=$(eco_dir)/cones.tcl ECO_CRITICAL=$(eco_out)/release_critical.txt \
	  ECO_TARGET=5_func_place && $(eco_stage)

$(eco_out)/func.hash: $(eco_out)/5_func_place.odb flow/scripts/eco_route.tcl flow/scripts/eco_routing.tcl flow/scripts/eco_droute.tcl \
                      $(eco_sdc) $(stage_common) FORCE
	$(hash_inputs)

$(eco_out)/5_func.odb: $(eco_out)/func.hash | flow/scripts/eco_route.tcl
	export ECO_SOURCE=5_func_place ECO_TARGET=5_func && $(eco_stage)

# Repair rounds on the routed database and its extraction, each from the
# one before. A round that starts with setup, hold and slew met passes its
# database on unchanged. In attempt 14 of run r17 setup went from -14.4 ps
# to -8.5, -1.3 and +7.4 ps in rounds 1 to 3 (rounds 2 and 3 each split
# the loads of 17 gates), so there are five, in case one more is needed.
define eco_round
$$(eco_out)/repair_$(1).hash: $$(eco_out)/5_func$(2).odb flow/scripts/eco_repair.tcl flow/scripts/eco_routing.tcl flow/scripts/eco_droute.tcl \
                             flow/scripts/eco_split.tcl $$(eco_sdc) $$(stage_common) FORCE
	$$(hash_inputs)

$$(eco_out)/5_func_$(1).odb: $$(eco_out)/repair_$(1).hash | flow/scripts/eco_repair.tcl
	export ECO_SOURCE=5_func$(2) ECO_TARGET=5_func_$(1) && $$(eco_stage)
endef
$(eval $(call eco_round,1,))
$(eval $(call eco_round,2,_1))
$(eval $(call eco_round,3,_2))
$(eval $(call eco_round,4,_3))
$(eval $(call eco_round,5,_4))

$(eco_out)/final.hash: $(eco_out)/5_func_5.odb flow/scripts/eco_final.tcl $(stage_common) FORCE
	$(hash_inputs)

$(eco_out)/6_final.odb: $(eco_out)/final.hash | flow/scripts/eco_final.tcl
	export ECO_SOURCE=5_func_5 && $(eco_stage)

eco1-gds: $(eco_out)/6_final.gds

$(eco_out)/6_final.gds: $(eco_out)/6_final.odb
	rm -f $@
	$(eco_orfs) do-gds

# ----------------------------------------------------------------------------
# Bench of the patched copy, as CI runs it
# ----------------------------------------------------------------------------

.PHONY: eco-bench

eco-bench: $(eco_src)/design.json
	signoff run signoff/eepp_eco1.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff-eco1-bench

# ----------------------------------------------------------------------------
# Picture of the ECO's area
# ----------------------------------------------------------------------------

.PHONY: eco1-image

eco1-image: $(eco_out)/eco1_routed.png

$(eco_out)/eco1_routed.png: flow/scripts/eco_image.tcl $(eco_out)/6_final.odb
	mkdir -p $(eco_out)/logs
	IMAGE_DB=$(eco_out)/6_final.odb IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen timeout 600 \
	  $(OPENROAD) -gui -no_init -log $(eco_out)/logs/eco1_image.log $< < /dev/null
