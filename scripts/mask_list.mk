# Mask list of the metal-only change

# Release 2.1's routed GDS of each level against the one after the change
MASK_LIST_BASE_mlfq_partition ?= $(BUILD)/mlfq_partition/final/mlfq_partition.gds
MASK_LIST_BASE_mlfq_demoter ?= $(BUILD)/mlfq_demoter/final/mlfq_demoter.gds
MASK_LIST_NEW_mlfq_partition ?= $(BUILD)/metal/mlfq_partition/final/mlfq_partition.gds
MASK_LIST_NEW_mlfq_demoter ?= $(BUILD)/metal/mlfq_demoter/final/mlfq_demoter.gds

define mask_list_rules
.PHONY: mask-list-$(1)
mask-list-$(1):
	$$(BASE_DIGEST_PYTHON) scripts/mask_list.py --base $$(MASK_LIST_BASE_$(1)) --new $$(MASK_LIST_NEW_$(1)) \
		--layers $$(BASE_DIGEST_LAYERS) --top $(1) --out $$(CHECKS_BUILD)/$(1)/mask_list.txt
endef
$(foreach level,$(CHECK_BLOCK) $(CHECK_TOP),$(eval $(call mask_list_rules,$(level))))
