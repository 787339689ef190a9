# Functional ECO of release 1.1 on the routed block of release 1.0

ECO_NAME := threshold_hold
ECO_LEVEL := mlfq_demoter_eco
ECO_BUILD := $(BUILD)/$(ECO_LEVEL)
ECO_SRC := $(ECO_BUILD)/src

# Patches in the order they apply: RTL, model, testbench
ECO_PATCHES := $(foreach part,rtl model tb,$(wildcard eco/$(ECO_NAME)/$(part).patch))

# Runs that the patched model writes, beside the committed vectors of release 1.0
ECO_RUNS ?= $(shell cat eco/$(ECO_NAME)/runs.txt 2>/dev/null)

# Sources copied before patching
ECO_COPIED := rtl model tb models designs tests/cases tools/sim.mk

.PHONY: eco-src
eco-src: $(ECO_BUILD)/done/src

$(ECO_BUILD)/keys/src.key: FORCE
	@mkdir -p $(@D)
	@$(KEY) $@ $(ECO_COPIED) $(ECO_PATCHES) $(wildcard eco/$(ECO_NAME)/runs.txt) flow/eco/eco_design.py

# Patch a copy of the sources, write the new runs' vectors and the design description
$(ECO_BUILD)/done/src: $(ECO_BUILD)/keys/src.key
	@echo "eco-src: $(ECO_NAME) patched into $(ECO_SRC)"
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/tools
	cp -r rtl model tb models designs $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	cp tools/sim.mk $(ECO_SRC)/tools/
	for patch in $(ECO_PATCHES); do \
		echo "eco-src: $$patch"; \
		patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	$(if $(ECO_RUNS),cd $(ECO_SRC) && python3 model/gen_cases.py --out tests/cases $(addprefix --run ,$(ECO_RUNS)))
	python3 flow/eco/eco_design.py $(ECO_SRC)/designs/mlfq_demoter.json --prefix $(patsubst $(ROOT)/%,%,$(ECO_SRC)) \
		> $(ECO_BUILD)/mlfq_demoter.json
	mkdir -p $(@D) && cp $< $@

# Synthesis of the patched RTL, the reference of the ECO's equivalence
eco_rtl = $(shell flow/common/rtl_files.py mlfq_demoter --rtl $(ECO_SRC)/rtl \
	$(foreach module,$(call level_setting,mlfq_demoter,SYNTH_BLACKBOXES),--blackbox $(module)))

.PHONY: eco-synth
eco-synth: $(ECO_BUILD)/synth/mlfq_demoter.v

# The key holds the patched RTL alone, so that a testbench patch does not synthesize again
$(ECO_BUILD)/keys/synth.key: FORCE $(ECO_BUILD)/done/src $(PLATFORM_DIR)/.ready $(level_views_mlfq_demoter)
	@$(KEY) $@ $(ECO_SRC)/rtl $(PLATFORM_DIR)/.ready $(level_views_mlfq_demoter) =$(SYNTH_EFFORT) \
		flow/mlfq_demoter/config.mk@Design,Synthesis constraints/mlfq_demoter_func.sdc tools/synth.tcl

$(ECO_BUILD)/synth/mlfq_demoter.v: $(ECO_BUILD)/keys/synth.key
	@echo "eco-synth: synthesis of the patched RTL"
	rm -rf $(ECO_BUILD)/synth/rtl && mkdir -p $(ECO_BUILD)/synth/rtl
	cp $(eco_rtl) $(ECO_BUILD)/synth/rtl/
	$(call synthesize,mlfq_demoter,$(addprefix $(ECO_BUILD)/synth/rtl/,$(notdir $(eco_rtl))),$(ECO_BUILD)/synth/mlfq_demoter)
	$(call reference,mlfq_demoter,$(addprefix $(ECO_BUILD)/synth/rtl/,$(notdir $(eco_rtl))),$(ECO_BUILD)/synth/mlfq_demoter_reference.v)
	grep -A3 "cells" $(ECO_BUILD)/synth/results.rpt || true

# The ECO's layout: the release's routed block, the change, then the final views
ECO_RESULTS := $(ECO_BUILD)/results/$(PLATFORM)/mlfq_demoter/base
ECO_START := $(call results,mlfq_demoter)/6_final

.PHONY: eco-layout eco-final
eco-layout: $(ECO_BUILD)/done/layout
eco-final: $(ECO_BUILD)/done/final

$(ECO_BUILD)/keys/layout.key: FORCE $(ECO_BUILD)/synth/mlfq_demoter.v $(BUILD)/mlfq_demoter/done/final
	@$(KEY) $@ $(ECO_BUILD)/synth/mlfq_demoter.v $(BUILD)/mlfq_demoter/done/final flow/eco/$(ECO_NAME).tcl \
		flow/mlfq_demoter/route_load.tcl flow/mlfq_demoter/cts_clock.tcl flow/common/extract.tcl flow/common/extract_load.tcl \
		flow/mlfq_demoter/config.mk@Design,Routing

# Start from a copy of the release's final database, whose DEF stays as the start of the frozen check
$(ECO_BUILD)/done/layout: $(ECO_BUILD)/keys/layout.key
	@echo "eco-layout: $(ECO_NAME) on $(ECO_START).odb"
	rm -rf $(ECO_BUILD)/results $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/objects $(ECO_BUILD)/start
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/start
	cp $(ECO_START).odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(ECO_START).sdc $(ECO_RESULTS)/5_eco_start.sdc
	cp $(BUILD)/mlfq_demoter/final/mlfq_demoter.def $(ECO_BUILD)/start/mlfq_demoter.def
	$(call pnr_script_work,mlfq_demoter,$(ECO_BUILD),$(ROOT)/flow/eco/$(ECO_NAME).tcl,eco_$(ECO_NAME),\
		ECO_START=5_eco_start ECO_OUT=6_1_fill)
	grep '^eco:' $(ECO_BUILD)/eco_$(ECO_NAME).log
	mkdir -p $(@D) && cp $< $@

# Final report, DEF, netlist and GDS of the changed database, copied to final/ for sign-off
$(ECO_BUILD)/done/final: $(ECO_BUILD)/done/layout
	@echo "eco-final: final views"
	rm -rf $(ECO_BUILD)/final
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs_work,mlfq_demoter,$(ECO_BUILD)) do-6_report do-gds > $(ECO_BUILD)/finish.log 2>&1 \
		|| { tail -40 $(ECO_BUILD)/finish.log; exit 1; }
	$(call pnr_script_work,mlfq_demoter,$(ECO_BUILD),$(ROOT)/flow/common/report_timing.tcl,6_final_timing,REPORT_STEM=6_final)
	mkdir -p $(ECO_BUILD)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final/mlfq_demoter.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final/mlfq_demoter.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final/mlfq_demoter.v
	ls -l $(ECO_BUILD)/final
	cp $< $@

# The project's own checks on the changed layout, beside those of release 1.0. The
# reset check runs on the patched RTL and on the ECO's routed netlist, since the
# change reaches the layout by hand and not through synthesis.
ECO_CHECKS := check-scan-mlfq_demoter check-xprop-mlfq_demoter check-clocks check-flat-timing check-vt-mlfq_demoter
ECO_CHECK_SETTINGS := CHECKS_BUILD=$(BUILD)/checks_eco CHECK_FINAL_mlfq_demoter=$(ECO_BUILD)/final \
	CHECK_DESIGN_mlfq_demoter=$(ECO_BUILD)/mlfq_demoter.json CHECK_SYNTH_mlfq_demoter=$(ECO_BUILD)/final/mlfq_demoter.v

.PHONY: eco-checks eco-floorplan eco-mutants
eco-checks: $(ECO_BUILD)/done/final
	$(MAKE) -k $(ECO_CHECKS) eco-floorplan eco-mutants $(ECO_CHECK_SETTINGS)

# Mutants in the change itself, which sign-off's draw over the whole design seldom hits,
# each run against the testbench runs that release 1.1 changes
eco-mutants: $(ECO_BUILD)/done/src
	python3 scripts/eco_mutants.py --source $(ECO_SRC) --mutants eco/$(ECO_NAME)/mutants.txt \
		--runs $(ECO_RUNS) --out $(BUILD)/checks_eco/mutants --jobs 2 --threads 3

eco-floorplan: $(ECO_BUILD)/done/final
	python3 scripts/check_floorplan.py --level mlfq_demoter --def $(ECO_BUILD)/final/mlfq_demoter.def \
		--lef $(FLOORPLAN_LEFS) --config flow/mlfq_demoter/config.mk --north-margin 8

# Hand-off views of release 1.1's block, named as the block's own
ECO_HANDOFF := $(BUILD)/handoff/$(ECO_LEVEL)
.PHONY: handoff-$(ECO_LEVEL)
$(ECO_HANDOFF)/manifest.txt: $(ECO_BUILD)/done/final $(handoff_inputs) constraints/mlfq_demoter_func.sdc \
		constraints/mlfq_demoter_shift.sdc $(call handoff_models_sdc,mlfq_demoter) $(call handoff_dir,$(HANDOFF_PARTITION))/manifest.txt
	@echo "handoff-$(ECO_LEVEL): views from $(ECO_RESULTS)/6_final.odb"
	$(call handoff_views,mlfq_demoter,$(ECO_BUILD),$(ECO_HANDOFF))
	ls -l $(ECO_HANDOFF)

handoff-$(ECO_LEVEL): $(ECO_HANDOFF)/manifest.txt

# Picture of the strip around the added cells, which are highlighted
ECO_PICTURE_AREA ?= 10 15 215 65
.PHONY: eco-picture
eco-picture: $(ECO_BUILD)/$(ECO_LEVEL)_cells.png

$(ECO_BUILD)/$(ECO_LEVEL)_cells.png: $(ECO_BUILD)/done/final flow/eco/picture.tcl
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_BUILD)/final/mlfq_demoter.def PICTURE_PNG=$@ \
		PICTURE_RESOLUTION=0.06 PICTURE_AREA="$(ECO_PICTURE_AREA)" \
		PICTURE_LEFS="$(call level_setting,mlfq_demoter,TECH_LEF) $(call level_setting,mlfq_demoter,SC_LEF) $(call level_setting,mlfq_demoter,ADDITIONAL_LEFS)" \
		openroad -gui -no_init flow/eco/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/picture.log; exit 1; }
