# ============================================================================
# Makefile : build, flow and sign-off targets for eepp
# ============================================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad
PYTHON       ?= python3
THREADS      ?= 8
SIGNOFF_JOBS ?= 4

# Release 1.0 builds in build/eepp. The layouts of the repaired copy
# (VARIANT=full or compact, mk/derivatives.mk) build in build/full and
# build/compact, each with its own settings.
VARIANT     ?= eepp
release_out := build/eepp

ifeq ($(VARIANT),eepp)
out         := $(release_out)
work        := build/orfs
constraints := flow/constraints
else
out         := build/$(VARIANT)/eepp
work        := build/$(VARIANT)/orfs
constraints := build/repair/src/flow/constraints
endif
settings := flow/settings/$(VARIANT).tcl
layout_env := EEPP_OUT=$(out) EEPP_CONSTRAINTS=$(constraints) EEPP_SETTINGS=$(settings)

.PHONY: all synth floorplan place cells clean FORCE
all: place

# Verification and layout checks kept apart by subject
include $(sort $(wildcard mk/*.mk))

# A stage runs again only when the content of its inputs changes. Each
# stage keeps a hash of its inputs, and the file is rewritten only when the
# hash differs, so its date moves only then. The stage's own script is in
# the hash and only an order-only prerequisite, so that a fresh checkout,
# which dates every script anew, does not run the stage again.
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ============================================================================
# Synthesis
# ============================================================================

rtl := rtl/eepp_pkg.sv $(filter-out rtl/eepp_pkg.sv,$(sort $(wildcard rtl/*.sv)))

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(CURDIR)/$(work) \
         RESULTS_DIR=$(CURDIR)/$(out) \
         NUM_CORES=$(THREADS)

synth: $(out)/1_synth.v

$(out)/synth.hash: $(rtl) flow/config.mk FORCE
	$(hash_inputs)

ifeq ($(VARIANT),eepp)
$(out)/1_synth.v: $(out)/synth.hash
	rm -f $(out)/1_1_yosys_canonicalize.rtlil $(out)/1_2_yosys.v
	$(orfs) do-yosys-canonicalize do-yosys
	cp $(out)/1_2_yosys.v $@
	$(PYTHON) scripts/count_cells.py $@ | tee $(out)/1_synth_cells.txt
else
# A derivative lays out the synthesis of the repaired copy, which uses
# the release settings.
$(out)/1_synth.v: $(repair_out)/1_synth.v
	mkdir -p $(@D)
	cp $< $@
	$(PYTHON) scripts/count_cells.py $@ | tee $(out)/1_synth_cells.txt
endif

cells: $(out)/1_synth.v
	$(PYTHON) scripts/count_cells.py $<

# ============================================================================
# Floorplan, power grid and taps
# ============================================================================

# Every stage reads the database of the one before and writes its own.
stage_common := flow/scripts/load.tcl $(settings) $(constraints)/eepp_func.sdc \
                $(constraints)/eepp_common.sdc

openroad_stage = mkdir -p $(out)/logs && \
                 $(layout_env) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(THREADS) \
                   -log $(out)/logs/$(basename $(notdir $@)).log $(firstword $| $<)

floorplan: $(out)/3_taps.odb

$(out)/floorplan.hash: $(out)/1_synth.v flow/scripts/floorplan.tcl $(stage_common) FORCE
	$(hash_inputs)

$(out)/2_floorplan.odb: $(out)/floorplan.hash | flow/scripts/floorplan.tcl
	$(openroad_stage)

$(out)/pdn.hash: $(out)/2_floorplan.odb flow/scripts/pdn.tcl $(stage_common) FORCE
	$(hash_inputs)

$(out)/3_pdn.odb: $(out)/pdn.hash | flow/scripts/pdn.tcl
	$(openroad_stage)

$(out)/taps.hash: $(out)/3_pdn.odb flow/scripts/taps.tcl $(stage_common) FORCE
	$(hash_inputs)

$(out)/3_taps.odb: $(out)/taps.hash | flow/scripts/taps.tcl
	$(openroad_stage)

# ============================================================================
# Scan and placement
# ============================================================================

place: $(out)/3_place.odb $(out)/3_place.rpt $(out)/placed.png

$(out)/scan.hash: $(out)/3_taps.odb flow/scripts/scan_swap.tcl $(stage_common) FORCE
	$(hash_inputs)

$(out)/3_scan.odb: $(out)/scan.hash | flow/scripts/scan_swap.tcl
	$(openroad_stage)

$(out)/global.hash: $(out)/3_scan.odb flow/scripts/global_place.tcl $(stage_common) FORCE
	$(hash_inputs)

$(out)/3_global.odb: $(out)/global.hash | flow/scripts/global_place.tcl
	$(openroad_stage)

$(out)/place.hash: $(out)/3_global.odb flow/scripts/scan_stitch.tcl $(stage_common) FORCE
	$(hash_inputs)

$(out)/3_place.odb: $(out)/place.hash | flow/scripts/scan_stitch.tcl
	$(openroad_stage)

# The report's log is named apart from the stage's own.
$(out)/3_place.rpt: flow/scripts/report.tcl $(out)/3_place.odb $(stage_common)
	mkdir -p $(out)/logs
	$(layout_env) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(out)/logs/3_place_report.log $<

# The picture needs the GUI, which stays open if its script fails.
$(out)/placed.png: flow/scripts/image.tcl $(out)/3_place.odb
	mkdir -p $(out)/logs
	$(layout_env) QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init \
	  -log $(out)/logs/placed_image.log $< < /dev/null

# ============================================================================
# Housekeeping
# ============================================================================

clean:
	rm -rf $(out) $(work)

# ============================================================================
# Model, bench and checks
# ============================================================================

.PHONY: ci model vectors bench early check-floorplan check-floorplan-fault

signoff_config := signoff/eepp.toml

model:
	$(PYTHON) -m unittest model/test_model.py

# The committed vectors must equal what the generator writes now.
vectors:
	rm -rf build/vectors && mkdir -p build/vectors
	VECTOR_DIR=build/vectors $(PYTHON) tests/cases/gen_vectors.py > build/vectors/summary.txt
	for file in tests/cases/*.hex; do cmp $$file build/vectors/$$(basename $$file) || exit 1; done

bench:
	signoff run $(signoff_config) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff-bench

early: $(out)/3_place.odb
	signoff run $(signoff_config) --early $(out)/3_place.odb -j $(SIGNOFF_JOBS) --out build/signoff-early

# The checks build nothing, so that a fault planted in a database is read
# as it is. A missing database fails them.
PLACED_ODB ?= $(out)/3_place.odb

check-floorplan:
	FLOORPLAN_ODB=$(out)/2_floorplan.odb PLACED_ODB=$(PLACED_ODB) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl

# The floorplan check must fail on a layout with one feed pin moved.
check-floorplan-fault: $(out)/3_place.odb
	mkdir -p build/faults
	SOURCE_ODB=$(out)/3_place.odb DAMAGED_ODB=build/faults/moved_feed_pin.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/faults/move_feed_pin.tcl > build/faults/move.log 2>&1
	! FLOORPLAN_ODB=$(out)/2_floorplan.odb PLACED_ODB=build/faults/moved_feed_pin.odb \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_floorplan.tcl > build/faults/check.log 2>&1
	grep -q "FAIL  feed_offsets" build/faults/check.log

ci:
	scripts/ci_steps.sh

# ============================================================================
# Clock tree and global routing
# ============================================================================

.PHONY: cts grt congestion

cts: $(out)/4_cts.odb $(out)/4_cts.rpt

$(out)/cts.hash: $(out)/3_place.odb flow/scripts/cts.tcl flow/scripts/clock_balance.tcl $(stage_common) FORCE
	$(hash_inputs)

$(out)/4_cts.odb: $(out)/cts.hash | flow/scripts/cts.tcl
	$(openroad_stage)

# The report loads TT beside SS and FF, so it does not use load.tcl. Its
# log is named apart from the stage's own.
$(out)/4_cts.rpt: flow/scripts/clock_report.tcl $(out)/4_cts.odb $(stage_common)
	mkdir -p $(out)/logs
	$(layout_env) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(out)/logs/4_cts_report.log $<

grt: $(out)/5_grt.odb

$(out)/grt.hash: $(out)/4_cts.odb flow/scripts/global_route.tcl $(stage_common) FORCE
	$(hash_inputs)

$(out)/5_grt.odb: $(out)/grt.hash | flow/scripts/global_route.tcl
	$(openroad_stage)

# The congestion map routes the stage's database again in the GUI, whose
# heat map needs the router's grid.
congestion: $(out)/congestion.png

$(out)/congestion.png: flow/scripts/congestion_image.tcl $(out)/5_grt.odb
	mkdir -p $(out)/logs
	$(layout_env) QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init \
	  -log $(out)/logs/congestion_image.log $< < /dev/null

# ============================================================================
# Detailed routing, final views and GDS
# ============================================================================

.PHONY: route eco final gds

route: $(out)/5_route.odb

$(out)/route.hash: $(out)/5_grt.odb flow/scripts/detail_route.tcl $(stage_common) FORCE
	$(hash_inputs)

$(out)/5_route.odb: $(out)/route.hash | flow/scripts/detail_route.tcl
	$(openroad_stage)

# The last violations are repaired on the routed database, and only the
# nets of changed cells are routed again.
eco: $(out)/5_eco.odb

# The extraction follows the content of its inputs, as the stages do. Its
# SPEF carries the date of the run, so the ECO round below hashes the
# extraction's inputs in its place and takes the SPEF as an order-only
# prerequisite.
$(out)/extract.hash: $(out)/5_route.odb flow/scripts/extract.tcl FORCE
	$(hash_inputs)

$(out)/5_route.spef: $(out)/extract.hash | flow/scripts/extract.tcl
	$(layout_env) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init -threads $(THREADS) \
	  -log $(out)/logs/5_extract.log flow/scripts/extract.tcl

# Two rounds, each repairing on the extracted wires of the one before. A
# round that finds every check met passes its database on unchanged.
$(out)/eco_1.hash: $(out)/5_route.odb $(out)/extract.hash flow/scripts/eco.tcl $(stage_common) FORCE | $(out)/5_route.spef
	$(hash_inputs)

$(out)/5_eco_1.odb: $(out)/eco_1.hash | flow/scripts/eco.tcl
	export ECO_SOURCE=5_route ECO_TARGET=5_eco_1 && $(openroad_stage)

$(out)/eco.hash: $(out)/5_eco_1.odb flow/scripts/eco.tcl $(stage_common) FORCE
	$(hash_inputs)

$(out)/5_eco.odb: $(out)/eco.hash | flow/scripts/eco.tcl
	export ECO_SOURCE=5_eco_1 ECO_TARGET=5_eco && $(openroad_stage)

final: $(out)/6_final.odb $(out)/routed.png

$(out)/final.hash: $(out)/5_eco.odb flow/scripts/final.tcl $(stage_common) FORCE
	$(hash_inputs)

$(out)/6_final.odb: $(out)/final.hash | flow/scripts/final.tcl
	$(openroad_stage)

$(out)/routed.png: flow/scripts/image.tcl $(out)/6_final.odb
	mkdir -p $(out)/logs
	$(layout_env) IMAGE_STAGE=6_final IMAGE_NAME=routed QT_QPA_PLATFORM=offscreen timeout 600 \
	  $(OPENROAD) -gui -no_init -log $(out)/logs/routed_image.log $< < /dev/null

# The GDS is streamed by the ORFS merge step from the final DEF, with the
# cells' layouts merged in. The register files have no layout.
gds: $(out)/6_final.gds

# A derivative runs no synthesis of its own under ORFS, which would have
# made the log folder that the merge step writes to.
$(out)/6_final.gds: $(out)/6_final.odb
	rm -f $@
	mkdir -p $(work)/logs/asap7/eepp/base
	$(orfs) do-gds

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff check-final check-final-fault

FINAL_ODB ?= $(out)/6_final.odb

check-final:
	FINAL_ODB=$(FINAL_ODB) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_final.tcl

# The final check must fail on a layout whose west port registers are
# clocked late.
check-final-fault: $(out)/6_final.odb
	mkdir -p build/faults
	SOURCE_ODB=$(out)/6_final.odb DAMAGED_ODB=build/faults/late_port_clock.odb \
	  $(OPENROAD) -exit -no_init -no_splash tests/faults/late_port_clock.tcl > build/faults/late.log 2>&1
	! FINAL_ODB=build/faults/late_port_clock.odb FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/check_final.tcl > build/faults/check_final.log 2>&1
	grep -q "FAIL  port_window" build/faults/check_final.log

signoff:
	scripts/signoff_steps.sh
