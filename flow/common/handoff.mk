# Hand-off views of each level, from its final database

HANDOFF_CORNERS ?= slow fast typical
HANDOFF_MODES ?= func shift
handoff_dir = $(BUILD)/handoff/$(1)

# A level above the partition is timed after its layout on the partition's hand-off models,
# whose arcs carry the derates, and on its own constraints with $(1)_models.sdc, which keeps
# the block from derating those models again. The layout flow keeps the abstract views.
# HANDOFF_PARTITION_DIR names other partition models, such as those of a metal ECO.
HANDOFF_PARTITION := mlfq_partition
handoff_libs = $(subst $(BUILD)/$(HANDOFF_PARTITION)/abstract/,$(or $(HANDOFF_PARTITION_DIR),$(call handoff_dir,$(HANDOFF_PARTITION)))/,\
	$(call level_setting,$(1),$(2)_LIB_FILES))
handoff_lib_settings = $(foreach corner,SLOW FAST TYPICAL,$(corner)_LIB_FILES="$(call handoff_libs,$(1),$(corner))")
handoff_models_sdc = $(wildcard $(ROOT)/constraints/$(1)_models.sdc)
handoff_inputs = flow/common/handoff.mk flow/common/handoff.tcl flow/common/handoff_sdc.tcl \
	flow/common/handoff_manifest.sh flow/common/model_tables.tcl scripts/liberty_model_tables.py

# $(call handoff_views,LEVEL,WORK,OUT): one session a corner for the timing views, the
# first also writing the layout views, then one session a mode for the constraints, from
# the final database in the work folder WORK into OUT
handoff_database = $(2)/results/$(PLATFORM)/$(1)/base/6_final.odb
define handoff_views
	@test -f $(call handoff_database,$(1),$(2)) || { echo "handoff-$(1): no $(call handoff_database,$(1),$(2))"; exit 1; }
	@test -f $(2)/final/$(1).gds || { echo "handoff-$(1): no $(2)/final/$(1).gds"; exit 1; }
	rm -rf $(3) && mkdir -p $(3)
	cp $(2)/final/$(1).gds $(3)/
	cat $(ROOT)/constraints/$(1)_func.sdc $(call handoff_models_sdc,$(1)) | grep -v '^ *set_driving_cell' > $(2)/handoff_views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),
	@echo "handoff-$(1): $(corner) corner"
	$(call pnr_script_work,$(1),$(2),$(ROOT)/flow/common/handoff.tcl,handoff_$(corner),\
		CORNERS=$(corner) HANDOFF_DIR=$(3) HANDOFF_SDC=$(2)/handoff_views.sdc $(call handoff_lib_settings,$(1)) \
		$(if $(filter $(firstword $(HANDOFF_CORNERS)),$(corner)),HANDOFF_LAYOUT=1 HANDOFF_MACROS=$(2)/handoff_macros.txt)))
	$(foreach mode,$(HANDOFF_MODES),
	@echo "handoff-$(1): $(mode) constraints"
	$(call pnr_script_work,$(1),$(2),$(ROOT)/flow/common/handoff_sdc.tcl,handoff_$(mode),\
		HANDOFF_DIR=$(3) HANDOFF_MODE=$(mode) $(call handoff_lib_settings,$(1))))
	flow/common/handoff_manifest.sh $(1) $(call handoff_database,$(1),$(2)) $(3) \
		$(2)/handoff_macros.txt $(2)/handoff_func.log "$(HANDOFF_CORNERS)" "$(HANDOFF_MODES)"
endef

define handoff_rules
.PHONY: handoff-$(1)

$(call handoff_dir,$(1))/manifest.txt: $(BUILD)/$(1)/done/final $(handoff_inputs) \
		constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(call handoff_models_sdc,$(1)) \
		$(if $(filter-out $(HANDOFF_PARTITION),$(1)),$(call handoff_dir,$(HANDOFF_PARTITION))/manifest.txt)
	@echo "handoff-$(1): views from $(call results,$(1))/6_final.odb"
	$$(call handoff_views,$(1),$(BUILD)/$(1),$(call handoff_dir,$(1)))
	ls -l $(call handoff_dir,$(1))

handoff-$(1): $(call handoff_dir,$(1))/manifest.txt
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
