# Metal-only ECO of release 2.2 on the routed levels of release 2.1

metal_work = $(METAL_BUILD)/$(1)
metal_results = $(call metal_work,$(1))/results/$(PLATFORM)/$(1)/base
metal_handoff = $(BUILD)/handoff/$(1)_metal

# Change script and settings of each level
METAL_SCRIPT_mlfq_partition := flow/metal/control_class.tcl
METAL_SCRIPT_mlfq_demoter := flow/metal/revision.tcl
METAL_REVISION := 1
METAL_SETTINGS_mlfq_partition :=
METAL_SETTINGS_mlfq_demoter := ECO_METAL_REVISION=$(METAL_REVISION)

# The block is rebuilt on the changed partition's GDS, and its views are timed on the
# changed partition's hand-off models. Each level's LEF is checked equal to release 2.1's.
METAL_FINAL_SETTINGS_mlfq_partition :=
METAL_FINAL_SETTINGS_mlfq_demoter := ADDITIONAL_GDS=$(call metal_work,mlfq_partition)/final/mlfq_partition.gds
metal_level_views_mlfq_demoter := $(METAL_BUILD)/mlfq_partition/done/handoff

define metal_rules
.PHONY: metal-synth-$(1) metal-layout-$(1) metal-final-$(1) metal-handoff-$(1) metal-timing-$(1)

# Synthesis of the patched RTL, the reference of the equivalence check
$(call metal_work,$(1))/keys/synth.key: FORCE $(METAL_BUILD)/done/src $(PLATFORM_DIR)/.ready $(level_views_$(1))
	@$(KEY) $$@ $(METAL_SRC)/rtl $(PLATFORM_DIR)/.ready $(level_views_$(1)) =$(SYNTH_EFFORT) \
		flow/$(1)/config.mk@Design,Synthesis constraints/$(1)_func.sdc tools/synth.tcl

$(call metal_work,$(1))/synth/$(1).v: $(call metal_work,$(1))/keys/synth.key
	@echo "metal-synth-$(1): synthesis of the patched RTL"
	rm -rf $(call metal_work,$(1))/synth/rtl && mkdir -p $(call metal_work,$(1))/synth/rtl
	cp $$(call metal_rtl,$(1)) $(call metal_work,$(1))/synth/rtl/
	$$(call synthesize,$(1),$$(addprefix $(call metal_work,$(1))/synth/rtl/,$$(notdir $$(call metal_rtl,$(1)))),$(call metal_work,$(1))/synth/$(1))
	$$(call reference,$(1),$$(addprefix $(call metal_work,$(1))/synth/rtl/,$$(notdir $$(call metal_rtl,$(1)))),$(call metal_work,$(1))/synth/$(1)_reference.v)

metal-synth-$(1): $(call metal_work,$(1))/synth/$(1).v

# Start: release 2.1's routed level from this build, which must equal the committed
# base digest before anything is changed
$(call metal_work,$(1))/keys/start.key: FORCE $(BUILD)/$(1)/done/final
	@$(KEY) $$@ $(BUILD)/$(1)/done/final $(BASE_DIGEST_COMMITTED)/$(1).txt scripts/base_digest.py

$(call metal_work,$(1))/done/start: $(call metal_work,$(1))/keys/start.key
	@echo "metal-start-$(1): base digest of $(BUILD)/$(1)/final"
	mkdir -p $(call metal_work,$(1))/start
	$(BASE_DIGEST_PYTHON) scripts/base_digest.py write --level $(1) --def $(BUILD)/$(1)/final/$(1).def \
		--gds $(BUILD)/$(1)/final/$(1).gds --layers $(BASE_DIGEST_LAYERS) --out $(call metal_work,$(1))/start/$(1)_digest.txt
	$(BASE_DIGEST_PYTHON) scripts/base_digest.py compare $(BASE_DIGEST_COMMITTED)/$(1).txt $(call metal_work,$(1))/start/$(1)_digest.txt
	mkdir -p $$(@D) && cp $$< $$@

# The change on a copy of the routed database
$(call metal_work,$(1))/keys/layout.key: FORCE $(call metal_work,$(1))/done/start $(call metal_work,$(1))/synth/$(1).v
	@$(KEY) $$@ $(call metal_work,$(1))/done/start $(call metal_work,$(1))/synth/$(1).v \
		$(METAL_SCRIPT_$(1)) flow/metal/eco_route.tcl =$(METAL_SETTINGS_$(1))

$(call metal_work,$(1))/done/layout: $(call metal_work,$(1))/keys/layout.key
	@echo "metal-layout-$(1): $(METAL_SCRIPT_$(1)) on $(call results,$(1))/6_final.odb"
	rm -rf $(call metal_work,$(1))/results $(call metal_work,$(1))/logs $(call metal_work,$(1))/reports \
		$(call metal_work,$(1))/objects $(call metal_work,$(1))/final
	mkdir -p $(call metal_results,$(1))
	cp $(call results,$(1))/6_final.odb $(call metal_results,$(1))/5_metal_start.odb
	cp $(call results,$(1))/6_final.sdc $(call metal_results,$(1))/5_metal_start.sdc
	$$(call pnr_script_work,$(1),$(call metal_work,$(1)),$(ROOT)/$(METAL_SCRIPT_$(1)),metal_eco,\
		ECO_START=5_metal_start ECO_OUT=6_1_fill $(METAL_SETTINGS_$(1)))
	grep -E '^eco: (island|class|used|revision|[0-9]+ (nets|cells)|written)' $(call metal_work,$(1))/metal_eco.log
	mkdir -p $$(@D) && cp $$< $$@

metal-layout-$(1): $(call metal_work,$(1))/done/layout

# Final report, DEF, netlist and GDS of the changed database
$(call metal_work,$(1))/keys/final.key: FORCE $(call metal_work,$(1))/done/layout $(metal_level_views_$(1))
	@$(KEY) $$@ $(call metal_work,$(1))/done/layout $(metal_level_views_$(1)) flow/$(1)/config.mk@Design,Final

$(call metal_work,$(1))/done/final: $(call metal_work,$(1))/keys/final.key
	@echo "metal-final-$(1): final views"
	rm -rf $(call metal_work,$(1))/final
	cp $(call metal_results,$(1))/6_1_fill.sdc $(call metal_results,$(1))/6_final.sdc
	$$(call orfs_work,$(1),$(call metal_work,$(1))) $(METAL_FINAL_SETTINGS_$(1)) do-6_report do-gds \
		> $(call metal_work,$(1))/finish.log 2>&1 || { tail -40 $(call metal_work,$(1))/finish.log; exit 1; }
	mkdir -p $(call metal_work,$(1))/final
	cp $(call metal_results,$(1))/6_final.def $(call metal_work,$(1))/final/$(1).def
	cp $(call metal_results,$(1))/6_final.gds $(call metal_work,$(1))/final/$(1).gds
	cp $(call metal_results,$(1))/6_final.v $(call metal_work,$(1))/final/$(1).v
	ls -l $(call metal_work,$(1))/final
	mkdir -p $$(@D) && cp $$< $$@

metal-final-$(1): $(call metal_work,$(1))/done/final

# Slow setup and fast hold through the changed nets, a corner a session
metal-timing-$(1): $(call metal_work,$(1))/done/final
	$(foreach corner,slow fast,
	$$(call pnr_script_work,$(1),$(call metal_work,$(1)),$(ROOT)/flow/metal/changed_paths.tcl,metal_timing_$(corner),\
		CORNERS=$(corner)))
	@grep -h '^metal:' $(foreach corner,slow fast,$(call metal_work,$(1))/metal_timing_$(corner).log)

# Hand-off views of the changed level
$(call metal_handoff,$(1))/manifest.txt: $(call metal_work,$(1))/done/final $(handoff_inputs) \
		constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(call handoff_models_sdc,$(1)) $(metal_level_views_$(1))
	@echo "metal-handoff-$(1): views from $(call metal_results,$(1))/6_final.odb"
	$$(call handoff_views,$(1),$(call metal_work,$(1)),$(call metal_handoff,$(1)))
	ls -l $(call metal_handoff,$(1))

$(METAL_BUILD)/$(1)/done/handoff: $(call metal_handoff,$(1))/manifest.txt
	cmp $(call metal_handoff,$(1))/$(1).lef $(call handoff_dir,$(1))/$(1).lef
	@echo "metal-handoff-$(1): LEF equal to release 2.1's"
	mkdir -p $$(@D) && touch $$@

metal-handoff-$(1): $(METAL_BUILD)/$(1)/done/handoff
endef

# RTL files of a level in the patched copy
metal_rtl = $(shell flow/common/rtl_files.py $(1) --rtl $(METAL_SRC)/rtl \
	$(foreach module,$(call level_setting,$(1),SYNTH_BLACKBOXES),--blackbox $(module)))

$(foreach level,$(METAL_LEVELS),$(eval $(call metal_rules,$(level))))

# The block's hand-off is timed on the changed partition's models
$(call metal_handoff,mlfq_demoter)/manifest.txt: HANDOFF_PARTITION_DIR = $(call metal_handoff,mlfq_partition)

.PHONY: metal-layout metal-final metal-handoff
metal-layout: $(foreach level,$(METAL_LEVELS),metal-layout-$(level))
metal-final: $(foreach level,$(METAL_LEVELS),metal-final-$(level))
metal-handoff: $(foreach level,$(METAL_LEVELS),metal-handoff-$(level))

# Own checks of the changed levels: scan shift, reset from X on the routed netlists, the
# clock budgets and flat timing, Vt share, floorplan, the changed paths' timing, the spare
# islands, the register file clock edges of the routed block and the bank activity of the
# patched RTL in the patched workload run. At the partition the island check expects the one
# island whose NAND2, two AND2 and AO22 the ECO took, and every other spare whole.
METAL_CHECKS_BUILD := $(BUILD)/checks_metal
METAL_ISLANDS_IN_USE_mlfq_partition := nand2 and2_a and2_b ao22
METAL_CHECK_SETTINGS := CHECKS_BUILD=$(METAL_CHECKS_BUILD) \
	$(foreach level,$(METAL_LEVELS),CHECK_FINAL_$(level)=$(call metal_work,$(level))/final \
		CHECK_DESIGN_$(level)=$(METAL_BUILD)/$(level).json CHECK_SYNTH_$(level)=$(call metal_work,$(level))/final/$(level).v) \
	CHECK_ISLANDS_IN_USE_mlfq_partition="$(METAL_ISLANDS_IN_USE_mlfq_partition)" \
	ACTIVITY_DIR=$(METAL_SRC)/scripts/activity ACTIVITY_EXPECTED=$(METAL_SRC)/tests/cases/workload/banks.txt \
	CHECK_PKG=$(METAL_SRC)/rtl/mlfq_pkg.sv
METAL_CHECKS := check-scan-mlfq_partition check-scan-mlfq_demoter check-xprop-mlfq_partition check-xprop-mlfq_demoter \
	check-clocks check-flat-timing check-vt-mlfq_partition check-vt-mlfq_demoter \
	check-islands-mlfq_partition check-islands-mlfq_demoter check-clock-edges bank-activity

.PHONY: metal-checks
metal-checks: $(foreach level,$(METAL_LEVELS),$(call metal_work,$(level))/done/final)
	$(MAKE) -k $(METAL_CHECKS) $(METAL_CHECK_SETTINGS) \
		$(foreach level,$(METAL_LEVELS),check-floorplan-$(level) FLOORPLAN_DEF_$(level)=$(call metal_work,$(level))/final/$(level).def \
			metal-timing-$(level) mask-list-$(level))

# Pictures of each level's change: the cells on the changed nets highlighted
METAL_PICTURE_AREA_mlfq_partition ?= 46 4 66 17
METAL_PICTURE_AREA_mlfq_demoter ?= 46 14 104 50
METAL_PICTURE_RESOLUTION_mlfq_partition ?= 0.03
METAL_PICTURE_RESOLUTION_mlfq_demoter ?= 0.06
METAL_PICTURE_NETS_mlfq_partition := eco_control_class_*
METAL_PICTURE_CELLS_mlfq_partition :=
METAL_PICTURE_NETS_mlfq_demoter :=
METAL_PICTURE_CELLS_mlfq_demoter := u_regfile.u_metal_revision.g_bit?0?.*

define metal_picture_rules
.PHONY: metal-picture-$(1)
metal-picture-$(1): $(call metal_work,$(1))/$(1)_metal.png

$(call metal_work,$(1))/$(1)_metal.png: $(call metal_work,$(1))/done/final flow/metal/picture.tcl
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call metal_work,$(1))/final/$(1).def PICTURE_PNG=$$@ \
		PICTURE_RESOLUTION=$(METAL_PICTURE_RESOLUTION_$(1)) PICTURE_AREA="$(METAL_PICTURE_AREA_$(1))" \
		PICTURE_NETS="$(METAL_PICTURE_NETS_$(1))" PICTURE_CELLS="$(METAL_PICTURE_CELLS_$(1))" \
		PICTURE_LEFS="$$(call level_setting,$(1),TECH_LEF) $$(call level_setting,$(1),SC_LEF) $$(call level_setting,$(1),ADDITIONAL_LEFS)" \
		openroad -gui -no_init flow/metal/picture.tcl > $(call metal_work,$(1))/picture.log 2>&1 \
		|| { tail -20 $(call metal_work,$(1))/picture.log; exit 1; }
endef

$(foreach level,$(METAL_LEVELS),$(eval $(call metal_picture_rules,$(level))))

# Liberty checks of the changed levels' hand-off models, the block's on the changed partition's
.PHONY: metal-check-liberty metal-check-liberty-mlfq_partition metal-check-liberty-mlfq_demoter
metal-check-liberty-mlfq_partition:
	$(call check_liberty,mlfq_partition,$(call metal_handoff,mlfq_partition),$(METAL_CHECKS_BUILD)/mlfq_partition/liberty)
metal-check-liberty-mlfq_demoter: HANDOFF_PARTITION_DIR = $(call metal_handoff,mlfq_partition)
metal-check-liberty-mlfq_demoter:
	$(call check_liberty,mlfq_demoter,$(call metal_handoff,mlfq_demoter),$(METAL_CHECKS_BUILD)/mlfq_demoter/liberty)
metal-check-liberty: metal-check-liberty-mlfq_partition metal-check-liberty-mlfq_demoter
