# Print one setting of a level's flow configuration
#
# make -f flow/common/show.mk CONFIG=flow/LEVEL/config.mk PLATFORM_DIR=DIR show-NAME
# Reads the level's settings and then the platform's, in the order of the flow itself.

include $(CONFIG)
include $(PLATFORM_DIR)/config.mk

show-%:
	@echo '$(strip $($*))'
