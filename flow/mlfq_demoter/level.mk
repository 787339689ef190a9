# Routed timing of the demoter block
#
# Run from the project root: make -f Makefile -f flow/mlfq_demoter/level.mk timing-route-mlfq_demoter

DEMOTER_BUILD := $(BUILD)/mlfq_demoter
DEMOTER_SLOW_INSERTION := CORE_SLOW_INSERTION=$$(cat $(call results,mlfq_demoter)/core_slow_insertion)

.PHONY: timing-route-mlfq_demoter

# Timing of the routed block, a corner a session as in sign-off, the slow
# corner first for its insertion
timing-route-mlfq_demoter: $(DEMOTER_BUILD)/done/route
	$(call pnr_script,mlfq_demoter,$(ROOT)/flow/mlfq_demoter/route_timing.tcl,5_route_timing_slow,CORNERS=slow)
	$(call pnr_script,mlfq_demoter,$(ROOT)/flow/mlfq_demoter/route_timing.tcl,5_route_timing_fast,\
		CORNERS=fast $(DEMOTER_SLOW_INSERTION))
	$(call pnr_script,mlfq_demoter,$(ROOT)/flow/mlfq_demoter/route_timing.tcl,5_route_timing_typical,\
		CORNERS=typical $(DEMOTER_SLOW_INSERTION))
	@grep -h -E '^(constraints|clock|timing):' $(foreach corner,slow fast typical,$(DEMOTER_BUILD)/5_route_timing_$(corner).log)
