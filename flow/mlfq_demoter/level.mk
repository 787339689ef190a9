# Routed timing and the ECO round after sign-off of the demoter block
#
# Run from the project root: make -f Makefile -f flow/mlfq_demoter/level.mk timing-route-mlfq_demoter

DEMOTER_BUILD := $(BUILD)/mlfq_demoter
DEMOTER_SLOW_INSERTION := CORE_SLOW_INSERTION=$$(cat $(call results,mlfq_demoter)/core_slow_insertion)

.PHONY: timing-route-mlfq_demoter eco-signoff-mlfq_demoter

# Timing of the routed block, a corner a session as in sign-off, the slow
# corner first for its insertion
timing-route-mlfq_demoter: $(DEMOTER_BUILD)/done/route
	$(call pnr_script,mlfq_demoter,$(ROOT)/flow/mlfq_demoter/route_timing.tcl,5_route_timing_slow,CORNERS=slow)
	$(call pnr_script,mlfq_demoter,$(ROOT)/flow/mlfq_demoter/route_timing.tcl,5_route_timing_fast,\
		CORNERS=fast $(DEMOTER_SLOW_INSERTION))
	$(call pnr_script,mlfq_demoter,$(ROOT)/flow/mlfq_demoter/route_timing.tcl,5_route_timing_typical,\
		CORNERS=typical $(DEMOTER_SLOW_INSERTION))
	@grep -h -E '^(constraints|clock|timing):' $(foreach corner,slow fast typical,$(DEMOTER_BUILD)/5_route_timing_$(corner).log)

# One more ECO round on the routed database with the parasitics of a sign-off
# run (SIGNOFF_RUN, its --out folder), for misses that the flow's extraction
# does not see, then the final files again. ECO_FROM names the database that
# the sign-off run judged: 5_3_fillcell, as the route stage left it, or
# 5_route after an earlier round. On sign-off's parasitics the partition pins
# are held to the specification's 250 ps itself.
SIGNOFF_RUN ?= $(BUILD)/signoff/mlfq_demoter
ECO_FROM ?= 5_3_fillcell
eco-signoff-mlfq_demoter: $(DEMOTER_BUILD)/done/route
	@test -f $(SIGNOFF_RUN)/parasitics/SS.spef || { echo "eco-signoff: no sign-off parasitics in $(SIGNOFF_RUN)"; exit 1; }
	$(call pnr_script,mlfq_demoter,$(ROOT)/flow/mlfq_demoter/route_eco.tcl,5_6_eco_signoff,\
		ECO_IN=$(ECO_FROM) ECO_OUT=5_route SIGNOFF_SPEF_DIR=$(SIGNOFF_RUN)/parasitics CLOCK_PARTITION_LIMIT=250)
	@grep -h -E '^(clock|eco):' $(DEMOTER_BUILD)/5_6_eco_signoff.log
	rm -f $(DEMOTER_BUILD)/done/final
	$(MAKE) --no-print-directory final-mlfq_demoter
