# Kumara-MLFQ implementation flow

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD ?= $(ROOT)/build
RTL_DIR ?= rtl
THREADS ?= 8
# Threads of synthesis and layout. Their results depend on the count, so it is
# fixed here, and THREADS sets only the checks and sign-off.
FLOW_THREADS := 8
LEVELS := mlfq_partition mlfq_demoter
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# Kit copy, without the withdrawn two-clock register file
PLATFORM := asap7
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/$(PLATFORM)
PLATFORM_DIR := $(BUILD)/platform/$(PLATFORM)
WITHDRAWN_MACROS := fakeregfile_128x64

KEY := flow/common/key.sh

# Stage that makes a step's database
stage_of = $(if $(filter 1_% 2_%,$(1)),floorplan,$(if $(filter 4_%,$(1)),cts,$(if $(filter 5_%,$(1)),route,$(if $(filter 6_%,$(1)),final,place))))

# RTL files of a level, below its top, without its black boxes
level_rtl = $(shell flow/common/rtl_files.py $(1) --rtl $(RTL_DIR) \
	$(foreach module,$(call level_setting,$(1),SYNTH_BLACKBOXES),--blackbox $(module)))

# Step that make timing-LEVEL reports on
REPORT_STEM ?= 3_place

# Step whose netlist the equivalence check takes: by default the last one that a level
# has finished (6_final, 5_route or 3_place), or one named by EQUIV_STEM
last_stem = $(if $(wildcard $(BUILD)/$(1)/done/final),6_final,$(if $(wildcard $(BUILD)/$(1)/done/route),5_route,3_place))
equiv_stem = $(or $(EQUIV_STEM),$(call last_stem,$(1)))

# Microns per pixel of the layout pictures
PICTURE_RESOLUTION ?= 0.08
PICTURE_ROUTED_RESOLUTION ?= 0.22

# Database that the views are written from: the routed 6_final, which they then wait
# for; ABSTRACT_SOURCE can name another step, such as 4_cts for an early start. The
# choice must not hang on what exists when make starts, or a clean build that asks for
# the final files and the views at once would write the views from an earlier step.
view_source = $(or $(ABSTRACT_SOURCE),6_final)
results = $(BUILD)/$(1)/results/$(PLATFORM)/$(1)/base

include tools/flow.mk

.PHONY: all setup FORCE
all: place-mlfq_partition

setup: $(PLATFORM_DIR)/.ready

$(BUILD)/keys/platform.key: FORCE
	@$(KEY) $@ $(PLATFORM_SOURCE) flow/common/platform.sh =$(WITHDRAWN_MACROS)

$(PLATFORM_DIR)/.ready: $(BUILD)/keys/platform.key
	flow/common/platform.sh $(PLATFORM_SOURCE) $(PLATFORM_DIR) $(WITHDRAWN_MACROS)
	cp $< $@

# The block is built on the partition's views, so it waits for them and is redone
# when they change
level_views_mlfq_demoter := $(BUILD)/mlfq_partition/done/abstract

# Each level reads flow/LEVEL/config.mk, its scripts in flow/LEVEL/ and
# constraints/LEVEL_func.sdc. A stage is redone when the content of its inputs changes,
# which content keys tell make, since a fresh checkout has new dates. Settings count by
# their "## Stage" heading in config.mk, flow/LEVEL/place*.tcl for placement,
# cts*.tcl and route*.tcl for later steps, and the other flow/LEVEL/*.tcl for the floorplan.
define level_rules
.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) final-$(1) abstract-$(1) picture-$(1) \
	picture-routed-$(1) picture-spares-$(1) timing-$(1) equiv-$(1)

# Synthesis, from a copy of the RTL that the equivalence reference is also written from
$(BUILD)/$(1)/keys/synth.key: FORCE $(PLATFORM_DIR)/.ready $(level_views_$(1))
	@$(KEY) $$@ $(PLATFORM_DIR)/.ready $(level_views_$(1)) =$(SYNTH_EFFORT) flow/$(1)/config.mk@Design,Synthesis \
		constraints/$(1)_func.sdc tools/synth.tcl $$(call level_rtl,$(1))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/keys/synth.key
	@echo "synth-$(1): synthesis"
	rm -rf $(BUILD)/$(1)/synth/rtl && mkdir -p $(BUILD)/$(1)/synth/rtl
	cp $$(call level_rtl,$(1)) $(BUILD)/$(1)/synth/rtl/
	$$(call synthesize,$(1),$$(addprefix $(BUILD)/$(1)/synth/rtl/,$$(notdir $$(call level_rtl,$(1)))),$(BUILD)/$(1)/synth/$(1))
	$$(call reference,$(1),$$(addprefix $(BUILD)/$(1)/synth/rtl/,$$(notdir $$(call level_rtl,$(1)))),$(BUILD)/$(1)/synth/$(1)_reference.v)
	grep -A3 "cells" $(BUILD)/$(1)/synth/results.rpt || true

synth-$(1): $(BUILD)/$(1)/synth/$(1).v

# Floorplan, macros, pins, taps, power grid and scan flops
$(BUILD)/$(1)/keys/floorplan.key: FORCE $(BUILD)/$(1)/synth/$(1).v
	@$(KEY) $$@ $(BUILD)/$(1)/synth/$(1).v $(PLATFORM_DIR)/.ready flow/$(1)/config.mk@Design,Floorplan \
		constraints/$(1)_func.sdc flow/common/scan_swap.tcl \
		$$(filter-out $$(addprefix flow/$(1)/,place% cts% route%),$$(wildcard flow/$(1)/*.tcl))

$(BUILD)/$(1)/done/floorplan: $(BUILD)/$(1)/keys/floorplan.key
	@echo "floorplan-$(1): floorplan"
	$$(call orfs_stage,$(1),floorplan,1)
	$$(call pnr_script,$(1),$(ROOT)/flow/common/write_def.tcl,2_floorplan_def,DEF_STEM=2_floorplan)
	mkdir -p $$(@D) && cp $$< $$@

floorplan-$(1): $(BUILD)/$(1)/done/floorplan

# Placement, scan stitching and timing repair
$(BUILD)/$(1)/keys/place.key: FORCE $(BUILD)/$(1)/done/floorplan
	@$(KEY) $$@ $(BUILD)/$(1)/done/floorplan flow/$(1)/config.mk@Design,Placement \
		flow/common/scan_stitch.tcl flow/common/spare_islands.tcl $$(wildcard flow/$(1)/place*.tcl)

$(BUILD)/$(1)/done/place: $(BUILD)/$(1)/keys/place.key
	@echo "place-$(1): placement"
	$$(call orfs_stage,$(1),place,3)
	$$(call pnr_script,$(1),$(ROOT)/flow/common/write_def.tcl,3_place_def,DEF_STEM=3_place)
	$$(call pnr_script,$(1),$(ROOT)/flow/common/report_timing.tcl,3_place_timing,REPORT_STEM=3_place)
	cp $$< $$@

place-$(1): $(BUILD)/$(1)/done/place

timing-$(1):
	$$(call pnr_script,$(1),$(ROOT)/flow/common/report_timing.tcl,$(REPORT_STEM)_timing,REPORT_STEM=$(REPORT_STEM))

# Clock tree, with the constraints read again on the built tree before repair
$(BUILD)/$(1)/keys/cts.key: FORCE $(BUILD)/$(1)/done/place
	@$(KEY) $$@ $(BUILD)/$(1)/done/place flow/$(1)/config.mk@Design,Clock\ tree \
		flow/common/scan_order.tcl tools/tree_even.tcl $$(wildcard flow/$(1)/cts*.tcl)

$(BUILD)/$(1)/done/cts: $(BUILD)/$(1)/keys/cts.key
	@echo "cts-$(1): clock tree"
	$$(call orfs_stage,$(1),cts,4)
	$$(call pnr_script,$(1),$(ROOT)/flow/common/write_def.tcl,4_cts_def,DEF_STEM=4_cts)
	$$(call pnr_script,$(1),$(ROOT)/flow/common/report_timing.tcl,4_cts_timing,REPORT_STEM=4_cts)
	cp $$< $$@

cts-$(1): $(BUILD)/$(1)/done/cts

# Routing: global route with repair and antennas, detailed route, filler cells
$(BUILD)/$(1)/keys/route.key: FORCE $(BUILD)/$(1)/done/cts
	@$(KEY) $$@ $(BUILD)/$(1)/done/cts flow/$(1)/config.mk@Design,Routing \
		flow/common/extract.tcl flow/common/extract_load.tcl $$(wildcard flow/$(1)/route*.tcl)

$(BUILD)/$(1)/done/route: $(BUILD)/$(1)/keys/route.key
	@echo "route-$(1): routing"
	$$(call orfs_stage,$(1),route,5)
	$$(call pnr_script,$(1),$(ROOT)/flow/common/report_timing.tcl,5_route_timing,REPORT_STEM=5_route)
	cp $$< $$@

route-$(1): $(BUILD)/$(1)/done/route

# Final database, DEF, netlist and GDS, copied to build/LEVEL/final/ for sign-off
$(BUILD)/$(1)/keys/final.key: FORCE $(BUILD)/$(1)/done/route
	@$(KEY) $$@ $(BUILD)/$(1)/done/route flow/$(1)/config.mk@Design,Final

$(BUILD)/$(1)/done/final: $(BUILD)/$(1)/keys/final.key
	@echo "final-$(1): final views"
	rm -rf $(BUILD)/$(1)/final
	$$(call orfs_stage,$(1),finish,6)
	$$(call pnr_script,$(1),$(ROOT)/flow/common/report_timing.tcl,6_final_timing,REPORT_STEM=6_final)
	mkdir -p $(BUILD)/$(1)/final
	cp $(call results,$(1))/6_final.def $(BUILD)/$(1)/final/$(1).def
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final/$(1).gds
	cp $(call results,$(1))/6_final.v $(BUILD)/$(1)/final/$(1).v
	ls -l $(BUILD)/$(1)/final
	cp $$< $$@

final-$(1): $(BUILD)/$(1)/done/final

# Views for the level above, one corner per session
$(BUILD)/$(1)/keys/abstract.key: FORCE $(BUILD)/$(1)/done/$$(call stage_of,$$(call view_source,$(1)))
	@$(KEY) $$@ $(BUILD)/$(1)/done/$$(call stage_of,$$(call view_source,$(1))) =$$(call view_source,$(1)) \
		flow/common/abstract.tcl flow/common/extract.tcl flow/common/extract_load.tcl constraints/$(1)_func.sdc

$(BUILD)/$(1)/done/abstract: ABSTRACT_SOURCE := $$(call view_source,$(1))
$(BUILD)/$(1)/done/abstract: $(BUILD)/$(1)/keys/abstract.key
	@echo "abstract-$(1): views from $$(ABSTRACT_SOURCE)"
	$$(call write_abstract,$(1))
	cp $$< $$@

abstract-$(1): $(BUILD)/$(1)/done/abstract

# Equivalence of a step's netlist with the RTL that was synthesized
equiv-$(1): $(BUILD)/$(1)/done/$$(call stage_of,$$(call equiv_stem,$(1)))
	$$(call prove_equivalence,$(1),$$(call equiv_stem,$(1)))

# Layout pictures. The routed one is drawn coarser, so that its file stays under 1 MB.
$(BUILD)/$(1)/$(1)_placed.png: $(BUILD)/$(1)/done/place flow/common/picture.tcl
	$$(call picture,$(1),3_place,$$@)

picture-$(1): $(BUILD)/$(1)/$(1)_placed.png

$(BUILD)/$(1)/$(1)_routed.png: PICTURE_RESOLUTION = $(PICTURE_ROUTED_RESOLUTION)
$(BUILD)/$(1)/$(1)_routed.png: $(BUILD)/$(1)/done/final flow/common/picture.tcl
	$$(call picture,$(1),6_final,$$@)

picture-routed-$(1): $(BUILD)/$(1)/$(1)_routed.png

# The routed level's instances with its spare islands in red and the revision ties in blue
$(BUILD)/$(1)/$(1)_spares.png: $(BUILD)/$(1)/done/final scripts/spare_picture.py
	$(PYTHON_EXE) scripts/spare_picture.py --def $(BUILD)/$(1)/final/$(1).def --out $$@ \
		--lef $$(call level_setting,$(1),TECH_LEF) $$(call level_setting,$(1),SC_LEF) $$(call level_setting,$(1),ADDITIONAL_LEFS)

picture-spares-$(1): $(BUILD)/$(1)/$(1)_spares.png
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Simulation of the testbench
include tools/sim.mk
include flow/metal/source.mk

# Floorplan targets of a placed level, or of another layout of it
FLOORPLAN_DEF_mlfq_partition ?= $(call results,mlfq_partition)/3_place.def
FLOORPLAN_DEF_mlfq_demoter ?= $(call results,mlfq_demoter)/3_place.def
FLOORPLAN_LEFS = $(wildcard $(PLATFORM_DIR)/lef/*.lef) $(wildcard $(BUILD)/mlfq_partition/abstract/mlfq_partition.lef)

.PHONY: check-floorplan-mlfq_partition check-floorplan-mlfq_demoter ci
check-floorplan-mlfq_partition: $(BUILD)/mlfq_partition/done/place
	python3 scripts/check_floorplan.py --level mlfq_partition --def $(FLOORPLAN_DEF_mlfq_partition) \
		--lef $(FLOORPLAN_LEFS) --config flow/mlfq_partition/config.mk \
		--columns 5 --ways $(shell sed -n 's/.*localparam int WAYS = \([0-9]*\);.*/\1/p' rtl/mlfq_pkg.sv)

# The partitions sit below a band of rows for the descriptor port buffers, so their tops may lie
# up to 8 um under the die's north edge.
check-floorplan-mlfq_demoter: $(BUILD)/mlfq_demoter/done/place
	python3 scripts/check_floorplan.py --level mlfq_demoter --def $(FLOORPLAN_DEF_mlfq_demoter) \
		--lef $(FLOORPLAN_LEFS) --config flow/mlfq_demoter/config.mk --north-margin 8

# Free area of the block's strip, at placement and in the final layout. The spans are the
# strip's western end and the part east of the last histogram SRAM.
STRIP_SPANS = --span 1.728 66 --span 269.784 383.4

.PHONY: strip-free-area
strip-free-area: $(BUILD)/mlfq_demoter/done/final
	python3 scripts/strip_free_area.py --def $(call results,mlfq_demoter)/3_place.def --lef $(FLOORPLAN_LEFS) $(STRIP_SPANS)
	python3 scripts/strip_free_area.py --def $(BUILD)/mlfq_demoter/final/mlfq_demoter.def --lef $(FLOORPLAN_LEFS) $(STRIP_SPANS)

# The project's own checks of what sign-off does not measure
include scripts/checks.mk
include scripts/mask_list.mk

# The test command of continuous integration
ci:
	THREADS=$(THREADS) scripts/ci_steps.sh

# Release 2.1: every level to GDS, then sign-off of each level, the own checks and the base
# digest, and the hand-off views of every level with their Liberty checks. The block is signed
# off on the partition's hand-off models. Release 2.2: the metal ECO of each level on those
# routed levels, its sign-off, the own checks and mask lists, the mutants of the change and
# the changed levels' hand-off views with their Liberty checks.
.PHONY: signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, after a change that moves the figures.
SIGNOFF_FLAGS ?=
signoff: setup
	$(MAKE) THREADS=$(THREADS) final-mlfq_partition abstract-mlfq_partition handoff-mlfq_partition
	signoff run signoff/mlfq_partition.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) THREADS=$(THREADS) final-mlfq_demoter
	signoff run signoff/mlfq_demoter.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k checks
	$(MAKE) base-digest
	$(MAKE) THREADS=$(THREADS) handoff
	$(MAKE) -k check-liberty
	$(MAKE) THREADS=$(THREADS) metal-handoff-mlfq_partition
	signoff run signoff/mlfq_partition_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) THREADS=$(THREADS) metal-handoff-mlfq_demoter
	signoff run signoff/mlfq_demoter_metal.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) -k metal-checks metal-mutants metal-check-liberty

# The block's routed timing a corner a session
include flow/mlfq_demoter/level.mk

# Hand-off views of both levels
include flow/common/handoff.mk

# Hand-off views of every level
.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))

# Metal-only ECO of release 2.2 on the routed levels of release 2.1
include flow/metal/layout.mk
