# Tool commands of the implementation flow

SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
# Parasitics of routed layouts come from OpenROAD's extractor, which sign-off uses
EXTRACT_EXE ?= openroad
SYNTH_EFFORT ?= high

# The constraints source the sign-off helper for port budgets
SIGNOFF_SDC_DIR ?= /opt/signoff

# $(call level_setting,LEVEL,NAME): one setting of the level's flow configuration
level_setting = $(shell $(MAKE) --no-print-directory -s -f $(ROOT)/flow/common/show.mk \
	CONFIG=$(ROOT)/flow/$(1)/config.mk PLATFORM_DIR=$(PLATFORM_DIR) PROJECT_ROOT=$(ROOT) \
	BUILD_DIR=$(BUILD) show-$(2))

# $(call synthesize,LEVEL,RTL FILES,OUT STEM)
define synthesize
	mkdir -p $(dir $(3)) $(BUILD)/synth_cache
	@SYNTH_TOP=$(1) \
	SYNTH_OUT=$(3) \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(call level_setting,$(1),SLOW_LIB_FILES)" \
	SYNTH_DONT_USE="$(call level_setting,$(1),SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$(call level_setting,$(1),SYNTH_BLACKBOXES)" \
	SYNTH_RTL="$(2)" \
	SYNTH_SDC=$(ROOT)/constraints/$(1)_func.sdc \
	SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_CACHE=$(BUILD)/synth_cache \
	TMPDIR=/tmp \
	$(SYNTH_EXE) $(ROOT)/tools/synth.tcl > $(3).log 2>&1 \
		|| { tail -30 $(3).log; exit 1; }
	@grep -E '^(Warning|Error|Note: \[FLOW-04[0-9]\])' $(3).log || true
endef

# $(call reference,LEVEL,RTL FILES,OUT): the RTL written as the reference of the
# equivalence check, without the ports that the layout drives but the RTL ties
define reference
	@$(SYNTH_EXE) ref --top $(1) \
		$(foreach lib,$(call level_setting,$(1),SLOW_LIB_FILES),--lib $(lib)) \
		$(foreach module,$(call level_setting,$(1),SYNTH_BLACKBOXES),--blackbox $(module)) \
		$(foreach port,$(call level_setting,$(1),EQUIV_DROP_PORTS),--remove-port $(port)) \
		-o $(3) --findings $(3).findings $(2) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	@echo "synth-$(1): reference $(3)"
endef

# $(call orfs,LEVEL): the OpenROAD flow scripts on one level, with laypnr as the engine
orfs = $(call orfs_work,$(1),$(BUILD)/$(1))

# $(call orfs_work,LEVEL,WORK): the same on the level's settings in another work folder,
# which holds its own synth/LEVEL.v
orfs_work = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(2) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	PROJECT_ROOT=$(ROOT) \
	BUILD_DIR=$(BUILD) \
	OPENROAD_EXE=$(PNR_EXE) \
	SYNTH_NETLIST_FILES=$(2)/synth/$(1).v \
	NUM_CORES=$(FLOW_THREADS) \
	EXTRACT_EXE=$(EXTRACT_EXE) \
	DONT_USE_CELLS="$(call level_setting,$(1),FLOW_DONT_USE)" \
	TREE_EVEN_TCL=$(ROOT)/tools/tree_even.tcl \
	$(call cts_args,$(1)) $(call fill_args,$(1))

# The platform appends its decap cells to any FILL_CELLS of a level, so a level's own
# list goes on the command line
fill_args = $(if $(call level_setting,$(1),FLOW_FILL_CELLS),\
	FILL_CELLS="$(call level_setting,$(1),FLOW_FILL_CELLS)")

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The flags
# replace the flow's own, so those are given again, followed by the level's CTS_TREE_ARGS.
# A level with CTS_SKEW_ON_PURPOSE = 0 gets -may_skew 0, so that the builder keeps to a
# balanced tree and spends no skew on the level's own paths.
cts_args = $(if $(call level_setting,$(1),CTS_SKEW_LIMIT),\
	CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew $(call level_setting,$(1),CTS_SKEW_LIMIT) \
	$(if $(filter 0,$(call level_setting,$(1),CTS_SKEW_ON_PURPOSE)),-may_skew 0) \
	$(call level_setting,$(1),CTS_TREE_ARGS)")

# $(call orfs_stage,LEVEL,TARGETS,FIRST RESULT): run flow targets afresh from one step
# on. Results before that step are marked old, so that file dates never redo them.
define orfs_stage
	mkdir -p $(call results,$(1))
	@cd $(call results,$(1)) && old=$$(for file in *; do \
		case $$file in [0-9]*) [ "$$file" \< "$(3)" ] || { rm -f $$file; continue; };; esac; \
		[ -e "$$file" ] && echo "-o $$PWD/$$file"; done); \
	cd $(ROOT) && $(call orfs,$(1)) $$old $(2) > $(BUILD)/$(1)/$(firstword $(2)).log 2>&1 \
		|| { tail -40 $(BUILD)/$(1)/$(firstword $(2)).log; exit 1; }
endef

# $(call pnr_script,LEVEL,SCRIPT,LOG,SETTINGS): one of the flow's own scripts in laypnr,
# in the environment of the flow
define pnr_script
	@$(call orfs,$(1)) $(4) RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) run \
		> $(BUILD)/$(1)/$(3).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(3).log; exit 1; }
endef

# $(call pnr_script_work,LEVEL,WORK,SCRIPT,LOG,SETTINGS): the same in another work folder
define pnr_script_work
	@$(call orfs_work,$(1),$(2)) $(5) RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(4) run \
		> $(2)/$(4).log 2>&1 || { tail -40 $(2)/$(4).log; exit 1; }
endef

# $(call write_abstract,LEVEL): LEF and one Liberty view a corner, each corner in a
# session of its own, from constraints without the driving cells
define write_abstract
	mkdir -p $(BUILD)/$(1)/abstract
	grep -v '^ *set_driving_cell' $(ROOT)/constraints/$(1)_func.sdc > $(BUILD)/$(1)/abstract/$(1)_views.sdc
	$(foreach corner,$(ABSTRACT_CORNERS),
	$(call pnr_script,$(1),$(ROOT)/flow/common/abstract.tcl,abstract_$(corner),\
		CORNERS=$(corner) ABSTRACT_SOURCE=$(ABSTRACT_SOURCE) ABSTRACT_DIR=$(BUILD)/$(1)/abstract \
		ABSTRACT_SDC=$(BUILD)/$(1)/abstract/$(1)_views.sdc))
	ls -l $(BUILD)/$(1)/abstract
endef
ABSTRACT_CORNERS ?= slow fast typical

# $(call picture,LEVEL,STEM,PNG): the layout drawn by OpenROAD from the DEF, off screen
define picture
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(call results,$(1))/$(2).def PICTURE_PNG=$(3) \
		PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		PICTURE_LEFS="$(call level_setting,$(1),TECH_LEF) $(call level_setting,$(1),SC_LEF) $(call level_setting,$(1),ADDITIONAL_LEFS)" \
		openroad -no_init -exit flow/common/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }
endef

# $(call prove_equivalence,LEVEL,STEM): a step's netlist against the reference of its
# synthesis. eqcheck refuses paths through a link and inputs in its working folder, so
# it runs in the real build folder with the inputs one folder below.
equiv_dir = $(realpath $(BUILD))/$(1)/equiv/$(2)
define prove_equivalence
	@rm -rf $(call equiv_dir,$(1),$(2)) && mkdir -p $(call equiv_dir,$(1),$(2))/in
	@cp $(BUILD)/$(1)/synth/$(1)_reference.v $(BUILD)/$(1)/synth/$(1)_reference.v.boxes $(call equiv_dir,$(1),$(2))/in/
	$(call pnr_script,$(1),$(ROOT)/flow/common/write_netlist.tcl,netlist_$(2),NETLIST_STEM=$(2) \
		NETLIST_OUT=$(call equiv_dir,$(1),$(2))/in/$(1)_$(2).v \
		NETLIST_DROP_PORTS="$(call level_setting,$(1),EQUIV_DROP_PORTS)" \
		NETLIST_REMOVE_CELLS="$(call level_setting,$(1),EQUIV_REMOVE_CELLS)")
	@printf '%s\n' \
		"input_paths:" \
		"  - ['in/$(1)_reference.v', 'in/$(1)_reference.v.boxes']" \
		"  - ['in/$(1)_$(2).v', 'in/$(1)_reference.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(strip $(call level_setting,$(1),SLOW_LIB_FILES)))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [$(subst $(space),$(comma) ,$(strip $(call level_setting,$(1),EQUIV_CLOCKS)))]" \
		"constants: {$(call level_setting,$(1),EQUIV_CONSTANTS)}" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIV_WALL_S)" \
		"report_json: 'report.json'" \
		"log_file: 'eqcheck.log'" \
		$(if $(word 2,$(call level_setting,$(1),EQUIV_CLOCKS)),"control_rule: off") \
		> $(call equiv_dir,$(1),$(2))/job.yaml
	@echo "equiv-$(1): $(2) against the RTL"
	@cd $(call equiv_dir,$(1),$(2)) && $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
		grep -h "Verdict" eqcheck.out || tail -5 eqcheck.out; exit $$status
endef
EQUIV_WALL_S ?= 1800
comma := ,
space := $(subst ,, )
