# Own checks

CHECKS_BUILD ?= $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_TIMER = $(PNR_EXE) -no_init -exit -threads $(CHECK_THREADS)
# Netlists and parasitics of the layouts come from the flow's extractor, as sign-off's do
CHECK_VIEWS = $(EXTRACT_EXE) -no_init -exit -threads $(CHECK_THREADS)
CHECK_BLOCK := mlfq_partition
CHECK_TOP := mlfq_demoter
CHECK_BLOCK_INSTANCES := u_partition0 u_partition1 u_partition2 u_partition3

# Layout source of each level: "final" for the routed files, whose DEF is extracted, or a
# flow step such as 4_cts, whose DEF gives the netlist and a placement estimate of the
# parasitics. The checks extract the final DEF themselves, so that the parasitics always
# belong to the layout in final/, while the flow may be rewriting its results folder.
CHECK_FROM ?= final
CHECK_FROM_mlfq_partition ?= $(CHECK_FROM)
CHECK_FROM_mlfq_demoter ?= $(CHECK_FROM)
CHECK_STEPS := 2_floorplan 3_place 4_cts 5_route

# Routed files and design description of each level, which a check can point elsewhere
CHECK_FINAL_mlfq_partition ?= $(BUILD)/mlfq_partition/final
CHECK_FINAL_mlfq_demoter ?= $(BUILD)/mlfq_demoter/final
CHECK_DESIGN_mlfq_partition ?= designs/mlfq_partition.json
CHECK_DESIGN_mlfq_demoter ?= designs/mlfq_demoter.json

from_final = $(filter final,$(CHECK_FROM_$(1)))
step_views = $(CHECKS_BUILD)/$(1)/$(CHECK_FROM_$(1))/$(1)
CHECK_DEF_mlfq_partition ?= $(call check_file,mlfq_partition,def)
CHECK_DEF_mlfq_demoter ?= $(call check_file,mlfq_demoter,def)
CHECK_NETLIST_mlfq_partition ?= $(if $(call from_final,mlfq_partition),$(CHECK_FINAL_mlfq_partition)/mlfq_partition.v,$(call step_views,mlfq_partition).v)
CHECK_NETLIST_mlfq_demoter ?= $(if $(call from_final,mlfq_demoter),$(CHECK_FINAL_mlfq_demoter)/mlfq_demoter.v,$(call step_views,mlfq_demoter).v)
CHECK_SPEF_mlfq_partition ?= $(call step_views,mlfq_partition).spef
CHECK_SPEF_mlfq_demoter ?= $(call step_views,mlfq_demoter).spef
check_file = $(if $(call from_final,$(1)),$(CHECK_FINAL_$(1))/$(1).$(2),$(call results,$(1))/$(CHECK_FROM_$(1)).$(2))
check_parasitics = $(if $(call from_final,$(1)),extracted,placement estimate from $(CHECK_FROM_$(1)))

# Island cells that a metal change took, by role; every island must be whole when empty
CHECK_ISLANDS_IN_USE_mlfq_partition ?=
CHECK_ISLANDS_IN_USE_mlfq_demoter ?=

# Island cells of each level, role:MASTER, from its flow configuration
CHECK_ISLAND_CELLS_mlfq_partition ?= $(call level_setting,mlfq_partition,SPARE_ISLAND_CELLS)
CHECK_ISLAND_CELLS_mlfq_demoter ?= $(call level_setting,mlfq_demoter,SPARE_ISLAND_CELLS)
CHECK_ISLAND_DISTANCE := 20

# The revision ties sit beside the register file's read mux, so each must lie within
# 20 um of a read data flop, the same reach as a spare island's
check_islands_mlfq_demoter = --revision u_regfile.u_metal_revision --read-flops 'u_regfile\.read_data\[(\d+)\].*' \
	--bits 8 --revision-distance 20

# Synthesized netlists for the reset check
CHECK_SYNTH_mlfq_partition ?= $(BUILD)/mlfq_partition/synth/mlfq_partition.v
CHECK_SYNTH_mlfq_demoter ?= $(BUILD)/mlfq_demoter/synth/mlfq_demoter.v

# Files of each level: the top is read with its partition
check_netlists_mlfq_partition = $(CHECK_NETLIST_mlfq_partition)
check_netlists_mlfq_demoter = $(CHECK_NETLIST_mlfq_demoter) $(CHECK_NETLIST_mlfq_partition)
check_synth_mlfq_partition = $(CHECK_SYNTH_mlfq_partition)
check_synth_mlfq_demoter = $(CHECK_SYNTH_mlfq_demoter) $(CHECK_SYNTH_mlfq_partition)
check_models_mlfq_partition = models/fakeregfile_64x64.sv
check_models_mlfq_demoter = models/fakeregfile_64x64.sv models/fakeram7_256x32.sv
check_rtl = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN_$(1)))

# Scan ports and clocks of each level in shift mode
check_scan_mlfq_partition = --chains 8 --clocks core_clk --high scan_en scan_mode core_rst_n
check_scan_mlfq_demoter = --chains 40 --clocks core_clk mgmt_clk --high scan_en scan_mode core_rst_n mgmt_rst_n

# Timing libraries of the flat block: the partition's cells and macros, then the top's
check_libs = $(call level_setting,$(CHECK_BLOCK),$(1)_LIB_FILES) \
	$(filter-out $(call level_setting,$(CHECK_BLOCK),$(1)_LIB_FILES) %/$(CHECK_BLOCK)_slow.lib %/$(CHECK_BLOCK)_fast.lib,\
		$(call level_setting,$(CHECK_TOP),$(1)_LIB_FILES))
check_lefs = $(call level_setting,$(1),TECH_LEF) $(call level_setting,$(1),SC_LEF) $(call level_setting,$(1),ADDITIONAL_LEFS)

.PHONY: checks
checks: check-scan-mlfq_partition check-scan-mlfq_demoter check-xprop-mlfq_partition check-xprop-mlfq_demoter \
	check-clocks check-flat-timing check-vt-mlfq_partition check-vt-mlfq_demoter check-clock-edges check-clock-edges-held \
	check-islands-mlfq_partition check-islands-mlfq_demoter bank-activity

define check_level_rules
.PHONY: check-views-$(1) check-scan-$(1) check-xprop-$(1) check-xprop-rtl-$(1) check-xprop-netlist-$(1) check-vt-$(1) \
	check-islands-$(1)

# Netlist and parasitics that the checks read
check-views-$(1): $$(CHECK_NETLIST_$(1)) $$(CHECK_SPEF_$(1))

# Netlist and parasitics of a flow step or of the final layout, from its DEF
$(foreach step,$(CHECK_STEPS) final,
$(CHECKS_BUILD)/$(1)/$(step)/$(1).v: $(if $(filter final,$(step)),$(CHECK_FINAL_$(1))/$(1).def,$(call results,$(1))/$(step).def)
	@mkdir -p $$(@D)
	@echo "check-views-$(1): netlist and $(if $(filter final,$(step)),extracted,placement) parasitics of $$<"
	@CHECK_LEFS="$$(call check_lefs,$(1))" CHECK_LIBS="$$(call level_setting,$(1),SLOW_LIB_FILES)" \
		CHECK_RC=$(PLATFORM_DIR)/setRC.tcl CHECK_DEF=$$< CHECK_NETLIST=$$@ CHECK_SPEF=$$(@D)/$(1).spef \
		$(if $(filter final,$(step)),CHECK_RCX_RULES=$$(call level_setting,$(1),RCX_RULES)) \
		$$(CHECK_VIEWS) scripts/layout_views.tcl > $$(@D)/views.log 2>&1 || { tail -20 $$(@D)/views.log; exit 1; }

$(CHECKS_BUILD)/$(1)/$(step)/$(1).spef: $(CHECKS_BUILD)/$(1)/$(step)/$(1).v
)

# Scan chains traced and shifted from X
check-scan-$(1): $$(check_netlists_$(1))
	python3 scripts/scan_shift.py $$(check_netlists_$(1)) --top $(1) $$(check_scan_$(1)) \
		--cells $$(CHECK_SIM_CELLS) --models $$(check_models_$(1)) --simulator "$$(CHECK_SIM)" \
		--out $(CHECKS_BUILD)/$(1)/scan

# Control outputs after a reset from X, at the RTL and at the synthesized netlist
check-xprop-$(1): check-xprop-rtl-$(1) check-xprop-netlist-$(1)

check-xprop-rtl-$(1):
	python3 scripts/xprop_check.py $$(call check_rtl,$(1)) --bench scripts/xprop/$(subst mlfq_,,$(1))_tb.sv \
		--top xprop_$(subst mlfq_,,$(1))_tb --cells $$(CHECK_SIM_CELLS) --models $$(check_models_$(1)) \
		--simulator "$$(CHECK_SIM)" --out $(CHECKS_BUILD)/$(1)/xprop_rtl

check-xprop-netlist-$(1):
	python3 scripts/xprop_check.py $$(check_synth_$(1)) --netlist --bench scripts/xprop/$(subst mlfq_,,$(1))_tb.sv \
		--top xprop_$(subst mlfq_,,$(1))_tb --cells $$(CHECK_SIM_CELLS) --models $$(check_models_$(1)) \
		--simulator "$$(CHECK_SIM)" --out $(CHECKS_BUILD)/$(1)/xprop_netlist

# SLVT share of the layout, with every copy of the partition at the top
check-vt-$(1):
	python3 scripts/vt_share.py $$(CHECK_DEF_$(1)) \
		$(if $(filter $(CHECK_TOP),$(1)),--block $(CHECK_BLOCK)=$$(CHECK_DEF_$(CHECK_BLOCK)))

# Spare islands of the layout: distance from every function cell, and each island whole
check-islands-$(1):
	python3 scripts/check_spares.py --def $$(CHECK_DEF_$(1)) --lef $$(call check_lefs,$(1)) \
		--cells "$$(CHECK_ISLAND_CELLS_$(1))" --distance $(CHECK_ISLAND_DISTANCE) $$(check_islands_$(1)) \
		$$(if $$(CHECK_ISLANDS_IN_USE_$(1)),--in-use $$(CHECK_ISLANDS_IN_USE_$(1)))
endef

$(foreach level,$(CHECK_BLOCK) $(CHECK_TOP),$(eval $(call check_level_rules,$(level))))

# Arguments of the flat block: the top with every copy of the partition
check_flat = --timer "$(CHECK_TIMER)" --top $(CHECK_TOP) \
	--netlists $(CHECK_NETLIST_$(CHECK_TOP)) $(CHECK_NETLIST_$(CHECK_BLOCK)) \
	--spef $(CHECK_SPEF_$(CHECK_TOP)) --blocks $(CHECK_BLOCK_INSTANCES) --block-spef $(CHECK_SPEF_$(CHECK_BLOCK)) \
	--slow-libs $(call check_libs,SLOW) --fast-libs $(call check_libs,FAST) \
	--sdc func=constraints/$(CHECK_TOP)_func.sdc shift=constraints/$(CHECK_TOP)_shift.sdc \
	--parasitics "top $(call check_parasitics,$(CHECK_TOP)), partition $(call check_parasitics,$(CHECK_BLOCK))"
check_flat_inputs = $(CHECK_NETLIST_$(CHECK_TOP)) $(CHECK_NETLIST_$(CHECK_BLOCK)) \
	$(CHECK_SPEF_$(CHECK_TOP)) $(CHECK_SPEF_$(CHECK_BLOCK))

.PHONY: check-clocks check-flat-timing

# Clock budgets in ps, before derates: every sink within 650 ps with the 5% late derate and
# 10 ps kept for extraction, so at most 609 ps before derate, on core_clk and mgmt_clk alike.
# A register file's wclk may lead its rclk by at most 10 ps at either corner, because the
# macro's view has no arc between the two pins that would time a write ahead of the read.
check_clock_budgets = --clock core_clk --other-clocks mgmt_clk \
	--insertion 650 --late-derate 1.05 --extraction-margin 10 --skew 120 \
	--to-block 360 --pin-spread 30 --block-tree 245 --block-skew 60 --top-skew 120 --interface-skew 60 \
	--write-lead 10

# Clock insertion and skew from the block's clock pins to every sink, partitions included
check-clocks: $(check_flat_inputs)
	python3 scripts/clock_budget.py $(check_flat) $(check_clock_budgets) --out $(CHECKS_BUILD)/clocks

# Setup and hold of the flat block, with the paths across the partition boundaries
check-flat-timing: $(check_flat_inputs)
	python3 scripts/flat_timing.py $(check_flat) --out $(CHECKS_BUILD)/flat_timing

# Port groups of each level's Liberty check and their clocks
check_liberty_inputs_mlfq_partition = core_clk='desc*' core_clk='thr_*,epoch_*,cfg_*,final_hold,core_rst_n' \
	core_clk='scan_in*'
check_liberty_outputs_mlfq_partition = core_clk='result*' core_clk='final_*,stat_*' core_clk='scan_out*'
check_liberty_inputs_mlfq_demoter = core_clk='desc*' mgmt_clk='reg_req,reg_write,reg_addr*,reg_wdata*'
check_liberty_outputs_mlfq_demoter = core_clk='result*' mgmt_clk='reg_ack,reg_rdata*'

# Every arc of the models carries the derates, as the level's own timing does. The
# tolerance covers interpolation between the tables' points and stays under the block's
# thinnest port slack in the flat timing.
check_liberty_limits = --tolerance 2

# The models are written without the constraints' driving cells, whose output waveform
# also drives the level's own wire behind the pin, so the level is timed with ramps at
# its pins instead, midway between the tables' slew points
check_liberty_ramps = set_input_transition 60 [all_inputs]\nset_input_transition 30 [get_ports -quiet {core_clk mgmt_clk}]\n

# $(call check_liberty,LEVEL,HAND-OFF FOLDER,OUT): port arcs of a level's hand-off models
# against its own timing at the slow and fast corners, on the netlist and parasitics that
# the models were written from and the constraints that they were written with. A level
# above the partition is timed on the partition's hand-off models with its models SDC,
# as make handoff writes its views.
define check_liberty
	mkdir -p $(3)
	cat constraints/$(1)_func.sdc $(call handoff_models_sdc,$(1)) | grep -v '^ *set_driving_cell' > $(3)/$(1)_func.sdc
	printf '$(check_liberty_ramps)' >> $(3)/$(1)_func.sdc
	python3 scripts/liberty_check.py --timer "$(CHECK_TIMER)" --top $(1) \
		--netlist $(2)/$(1).v \
		--liberty slow=$(or $(CHECK_LIBERTY_SLOW),$(2)/$(1)_slow.lib) fast=$(or $(CHECK_LIBERTY_FAST),$(2)/$(1)_fast.lib) \
		--spef slow=$(2)/$(1)_slow.spef fast=$(2)/$(1)_fast.spef \
		--slow-libs $(call handoff_libs,$(1),SLOW) --fast-libs $(call handoff_libs,$(1),FAST) \
		--sdc $(3)/$(1)_func.sdc \
		--inputs $(check_liberty_inputs_$(1)) --outputs $(check_liberty_outputs_$(1)) $(check_liberty_limits) \
		--out $(3)
endef

# The checks read the views that make handoff writes and do not remake them, so that
# they can be pointed at another build folder. CHECK_LIBERTY_SLOW and CHECK_LIBERTY_FAST
# name other models of the level to compare.
.PHONY: check-liberty-mlfq_partition check-liberty-mlfq_demoter check-liberty
check-liberty-mlfq_partition:
	$(call check_liberty,mlfq_partition,$(BUILD)/handoff/mlfq_partition,$(CHECKS_BUILD)/mlfq_partition/liberty)
check-liberty-mlfq_demoter:
	$(call check_liberty,mlfq_demoter,$(BUILD)/handoff/mlfq_demoter,$(CHECKS_BUILD)/mlfq_demoter/liberty)
check-liberty: check-liberty-mlfq_partition check-liberty-mlfq_demoter

# Mutants of the flow table banks' clock gates, each built into the bench and run on every run
GATE_MUTANT_RUNS ?= $(SIM_TESTS)
GATE_MUTANT_THREADS ?= 3

.PHONY: gate-mutants
gate-mutants:
	python3 scripts/eco_mutants.py --source $(ROOT) --mutants scripts/gate_mutants.txt --runs $(GATE_MUTANT_RUNS) \
		--out $(CHECKS_BUILD)/gate_mutants --jobs 1 --threads $(GATE_MUTANT_THREADS)

# Reads and writes of every flow table bank in the workload run, against its macro's clock edges
# and against the reference model's counts. Only the workload's vectors carry these counts, so
# another run needs ACTIVITY_EXPECTED= to leave them out.
ACTIVITY_TEST ?= workload
ACTIVITY_EXPECTED ?= tests/cases/$(ACTIVITY_TEST)/banks.txt
# Counter modules, the workload's pin counts and the package with the way count: a patched
# copy of the sources points these at its own
ACTIVITY_DIR ?= scripts/activity
CHECK_PKG ?= rtl/mlfq_pkg.sv
activity_ways = $(shell sed -n 's/.*localparam int WAYS = \([0-9]*\);.*/\1/p' $(CHECK_PKG))

.PHONY: bank-activity
bank-activity:
	python3 scripts/bank_activity.py --design $(CHECK_DESIGN_$(CHECK_TOP)) --counters $(ACTIVITY_DIR)/bank_counters.sv \
		--models $(SIM_MODELS) --cells $(SIM_CELLS) --simulator "$(CHECK_SIM)" --test $(ACTIVITY_TEST) \
		--period-ns $(SIM_PERIOD_NS) --ways $(activity_ways) \
		$(if $(ACTIVITY_EXPECTED),--expected $(ACTIVITY_EXPECTED)) --out $(CHECKS_BUILD)/bank_activity

# Clock edges at every register file pin of the routed block in the workload run, against the
# reads and writes that the specification derives. The netlists are read, never remade.
CLOCK_EDGES_NETLIST_TOP ?= $(CHECK_FINAL_$(CHECK_TOP))/$(CHECK_TOP).v
CLOCK_EDGES_NETLIST_PARTITION ?= $(CHECK_FINAL_$(CHECK_BLOCK))/$(CHECK_BLOCK).v
CLOCK_EDGES_BUILD ?= $(CHECKS_BUILD)/clock_edges
clock_edges_args = --design $(CHECK_DESIGN_$(CHECK_TOP)) --counters $(ACTIVITY_DIR)/pin_counters.sv \
	--expected $(ACTIVITY_DIR)/workload_counts.txt --models $(SIM_MODELS) --cells $(CHECK_SIM_CELLS) \
	--simulator "$(CHECK_SIM)" --test $(ACTIVITY_TEST) --period-ns $(SIM_PERIOD_NS) --ways $(activity_ways)

.PHONY: check-clock-edges check-clock-edges-rtl
check-clock-edges:
	python3 scripts/clock_edges.py $(CHECK_PKG) $(CLOCK_EDGES_NETLIST_TOP) $(CLOCK_EDGES_NETLIST_PARTITION) --netlist \
		$(clock_edges_args) --out $(CLOCK_EDGES_BUILD)

# The same count on the RTL
check-clock-edges-rtl:
	python3 scripts/clock_edges.py $(call check_rtl,$(CHECK_TOP)) $(clock_edges_args) --out $(CLOCK_EDGES_BUILD)_rtl

# The netlist check on a copy of the partition with the gate in front of one macro pin held
# open, which must fail at that macro in every partition copy and nowhere else
CLOCK_EDGES_HELD_MACRO ?= u_table.g_way[0].g_bank[0].u_sram.u_macro
CLOCK_EDGES_HELD_PIN ?= rclk
clock_edges_held = $(CLOCK_EDGES_BUILD)_held
clock_edges_held_place = $(shell echo '$(CLOCK_EDGES_HELD_MACRO)' | sed -n 's/.*g_way\[\([0-9]*\)\]\.g_bank\[\([0-9]*\)\].*/way \1 bank \2/p')

.PHONY: check-clock-edges-held
check-clock-edges-held:
	python3 scripts/hold_gate_open.py $(CLOCK_EDGES_NETLIST_PARTITION) --module $(CHECK_BLOCK) \
		--macro '$(CLOCK_EDGES_HELD_MACRO)' --pin $(CLOCK_EDGES_HELD_PIN) --out $(clock_edges_held)/$(CHECK_BLOCK).v
	@rm -f $(clock_edges_held)/problems.txt
	@echo "check-clock-edges-held: the check on $(clock_edges_held)/$(CHECK_BLOCK).v, log $(clock_edges_held)/check.log"
	@if $(MAKE) --no-print-directory check-clock-edges CLOCK_EDGES_BUILD=$(clock_edges_held) \
		CLOCK_EDGES_NETLIST_PARTITION=$(clock_edges_held)/$(CHECK_BLOCK).v > $(clock_edges_held)/check.log 2>&1; then \
		tail -3 $(clock_edges_held)/check.log; \
		echo "check-clock-edges-held: FAIL, the check passed with $(CLOCK_EDGES_HELD_MACRO) $(CLOCK_EDGES_HELD_PIN) held open"; \
		exit 1; fi
	@grep -E '^clock_edges: (simulation|idle|FAIL)' $(clock_edges_held)/check.log
	@held=$$(grep -c '$(clock_edges_held_place): [0-9]* $(CLOCK_EDGES_HELD_PIN) edges, [0-9]* with' $(clock_edges_held)/problems.txt); \
	idle_all=$$(grep -c 'edges, [0-9]* with' $(clock_edges_held)/problems.txt); \
	if [ "$$held" -ne $(words $(CHECK_BLOCK_INSTANCES)) ] || [ "$$idle_all" -ne "$$held" ]; then \
		echo "check-clock-edges-held: FAIL, the check found $$held idle $(CLOCK_EDGES_HELD_PIN) pins at $(clock_edges_held_place) and $$idle_all idle pins in all, expected one at each of $(words $(CHECK_BLOCK_INSTANCES)) partitions"; \
		exit 1; fi; \
	echo "check-clock-edges-held: PASS, the check failed at $(clock_edges_held_place) $(CLOCK_EDGES_HELD_PIN) of every partition and at no other pin"

# Base digest of each routed level: every instance's master, place and orientation from
# the DEF, and a hash of each GDS layer below M1. Release 2.2 compares its rebuilt start
# with the digests committed in runs/base_digest/ at release 2.1.
BASE_DIGEST_BUILD ?= $(CHECKS_BUILD)/base_digest
BASE_DIGEST_COMMITTED ?= runs/base_digest
BASE_DIGEST_LAYERS ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
BASE_DIGEST_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: base-digest check-base-digest
base-digest:
	$(foreach level,$(CHECK_BLOCK) $(CHECK_TOP),$(BASE_DIGEST_PYTHON) scripts/base_digest.py write --level $(level) \
		--def $(CHECK_FINAL_$(level))/$(level).def --gds $(CHECK_FINAL_$(level))/$(level).gds \
		--layers $(BASE_DIGEST_LAYERS) --out $(BASE_DIGEST_BUILD)/$(level).txt &&) true

# Both levels are compared, and the target fails if either differs or has no committed digest
check-base-digest: base-digest
	@status=0; for level in $(CHECK_BLOCK) $(CHECK_TOP); do \
		$(BASE_DIGEST_PYTHON) scripts/base_digest.py compare $(BASE_DIGEST_COMMITTED)/$$level.txt \
			$(BASE_DIGEST_BUILD)/$$level.txt || status=1; \
	done; exit $$status
