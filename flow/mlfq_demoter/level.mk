# Timing ECO and routed timing of the demoter block
#
# Run from the project root with both makefiles, so that the final files
# include the ECO: make -f Makefile -f flow/mlfq_demoter/level.mk final-mlfq_demoter

DEMOTER_BUILD := $(BUILD)/mlfq_demoter
DEMOTER_RESULTS := $(call results,mlfq_demoter)
DEMOTER_SLOW_INSERTION := CORE_SLOW_INSERTION=$$(cat $(DEMOTER_RESULTS)/core_slow_insertion)

.PHONY: eco-mlfq_demoter timing-route-mlfq_demoter

# Timing ECO on the routed database, in one session of both corners, so that a
# repair at one corner never breaks the other
$(DEMOTER_BUILD)/keys/eco.key: FORCE $(DEMOTER_BUILD)/done/route
	@$(KEY) $@ $(DEMOTER_BUILD)/done/route flow/mlfq_demoter/config.mk@Design,Routing \
		constraints/mlfq_demoter_func.sdc flow/mlfq_demoter/cts_clock.tcl $(wildcard flow/mlfq_demoter/route*.tcl)

$(DEMOTER_BUILD)/done/eco: $(DEMOTER_BUILD)/keys/eco.key
	@echo "eco-mlfq_demoter: timing ECO"
	$(call pnr_script,mlfq_demoter,$(ROOT)/flow/mlfq_demoter/route_eco.tcl,5_4_eco,ECO_IN=5_3_fillcell ECO_OUT=5_route)
	@grep -h -E '^(clock|eco):' $(DEMOTER_BUILD)/5_4_eco.log
	$(MAKE) --no-print-directory -f Makefile -f flow/mlfq_demoter/level.mk timing-route-mlfq_demoter
	cp $< $@

eco-mlfq_demoter: $(DEMOTER_BUILD)/done/eco

# The final files take the database that the ECO wrote
$(DEMOTER_BUILD)/done/final: $(DEMOTER_BUILD)/done/eco

# Timing of the routed block, a corner a session as in sign-off, the slow
# corner first for its insertion
timing-route-mlfq_demoter:
	$(call pnr_script,mlfq_demoter,$(ROOT)/flow/mlfq_demoter/route_timing.tcl,5_route_timing_slow,CORNERS=slow)
	$(call pnr_script,mlfq_demoter,$(ROOT)/flow/mlfq_demoter/route_timing.tcl,5_route_timing_fast,\
		CORNERS=fast $(DEMOTER_SLOW_INSERTION))
	$(call pnr_script,mlfq_demoter,$(ROOT)/flow/mlfq_demoter/route_timing.tcl,5_route_timing_typical,\
		CORNERS=typical $(DEMOTER_SLOW_INSERTION))
	@grep -h -E '^(constraints|clock|timing):' $(foreach corner,slow fast typical,$(DEMOTER_BUILD)/5_route_timing_$(corner).log)
