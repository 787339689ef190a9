# Hand-off views of each level, from its final database

HANDOFF_CORNERS ?= slow fast typical
HANDOFF_MODES ?= func shift
handoff_dir = $(BUILD)/handoff/$(1)

# $(call handoff_views,LEVEL): one session a corner for the timing views, the first
# also writing the layout views, then one session a mode for the constraints
define handoff_views
	@test -f $(call results,$(1))/6_final.odb || { echo "handoff-$(1): no $(call results,$(1))/6_final.odb"; exit 1; }
	@test -f $(BUILD)/$(1)/final/$(1).gds || { echo "handoff-$(1): no $(BUILD)/$(1)/final/$(1).gds"; exit 1; }
	rm -rf $(call handoff_dir,$(1)) && mkdir -p $(call handoff_dir,$(1))
	cp $(BUILD)/$(1)/final/$(1).gds $(call handoff_dir,$(1))/
	grep -v '^ *set_driving_cell' $(ROOT)/constraints/$(1)_func.sdc > $(BUILD)/$(1)/handoff_views.sdc
	$(foreach corner,$(HANDOFF_CORNERS),
	@echo "handoff-$(1): $(corner) corner"
	$(call pnr_script,$(1),$(ROOT)/flow/common/handoff.tcl,handoff_$(corner),\
		CORNERS=$(corner) HANDOFF_DIR=$(call handoff_dir,$(1)) HANDOFF_SDC=$(BUILD)/$(1)/handoff_views.sdc \
		$(if $(filter $(firstword $(HANDOFF_CORNERS)),$(corner)),HANDOFF_LAYOUT=1 HANDOFF_MACROS=$(BUILD)/$(1)/handoff_macros.txt)))
	$(foreach mode,$(HANDOFF_MODES),
	@echo "handoff-$(1): $(mode) constraints"
	$(call pnr_script,$(1),$(ROOT)/flow/common/handoff_sdc.tcl,handoff_$(mode),\
		HANDOFF_DIR=$(call handoff_dir,$(1)) HANDOFF_MODE=$(mode)))
	flow/common/handoff_manifest.sh $(1) $(call results,$(1))/6_final.odb $(call handoff_dir,$(1)) \
		$(BUILD)/$(1)/handoff_macros.txt $(BUILD)/$(1)/handoff_func.log "$(HANDOFF_CORNERS)" "$(HANDOFF_MODES)"
endef

define handoff_rules
.PHONY: handoff-$(1)

$(call handoff_dir,$(1))/manifest.txt: $(BUILD)/$(1)/done/final flow/common/handoff.mk flow/common/handoff.tcl \
		flow/common/handoff_sdc.tcl flow/common/handoff_manifest.sh constraints/$(1)_func.sdc constraints/$(1)_shift.sdc
	@echo "handoff-$(1): views from $(call results,$(1))/6_final.odb"
	$$(call handoff_views,$(1))
	ls -l $(call handoff_dir,$(1))

handoff-$(1): $(call handoff_dir,$(1))/manifest.txt
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level))
