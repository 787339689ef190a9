# Settings of a level's flow configuration

# Read the level's settings and then the platform's, in the order of the flow itself
include $(CONFIG)
include $(PLATFORM_DIR)/config.mk

show-%:
	@echo '$(strip $($*))'
