# Simulator commands of the testbench

FLOW_HOME ?= /opt/orfs/flow
SIM_BUILD ?= build/tb
SIM_THREADS ?= 4
SIM_PERIOD_NS ?= 0.952
SIM_SEED ?= 1
SIM_TESTS ?= workload capacity flows aging stamps drain parity heavymiss regport reset_core reset_mgmt reset_both
SIM_MODELS := models/fakeregfile_64x64.sv models/fakeram7_256x32.sv

# The clock gate cell is read from the platform at run time and never copied
SIM_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

SIM_VERILATOR := $(SIM_BUILD)/verilator/Vmlfq_tb

.PHONY: sim sim-verilator sim-poppy

sim: sim-verilator sim-poppy

# $(call sim_runs,FOLDER,COMMAND): every test from the project root, judged by its last line
define sim_runs
	@mkdir -p $(1)
	@failed=0; for test in $(SIM_TESTS); do \
		log=$(1)/$$test.log; \
		start=$$(date +%s%N); \
		$(2) +test=$$test +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
		code=$$?; \
		seconds=$$(awk "BEGIN { printf \"%.2f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
		verdict=$$(grep -v -e '^- ' -e '^[[:space:]]*$$' $$log | tail -n 1); \
		if grep -q 'BENCH FAIL' $$log; then verdict="BENCH FAIL"; fi; \
		printf '%-11s %6s s  exit %s  %s\n' $$test $$seconds $$code "$$verdict"; \
		if [ "$$verdict" != "BENCH PASS" ]; then failed=1; grep -m 3 -E 'ERROR|MISMATCH|%Error' $$log; fi; \
	done; exit $$failed
endef

# Verilator, built as sign-off builds the testbench
$(SIM_VERILATOR): tb/mlfq_tb.f $(shell cat tb/mlfq_tb.f) $(SIM_MODELS)
	@mkdir -p $(@D)
	verilator --binary --timing -j $(SIM_THREADS) -Wno-fatal --timescale 1ns/1ps --top-module mlfq_tb \
		-Mdir $(@D) -f tb/mlfq_tb.f $(SIM_MODELS) -v $(SIM_CELLS) > $(@D)/build.log 2>&1 \
		|| { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

sim-verilator: $(SIM_VERILATOR)
	$(call sim_runs,$(SIM_BUILD)/verilator,$(SIM_VERILATOR))

# Poppy, four-state, compiled and run in one step
SIM_POPPY := poppy sim -f tb/mlfq_tb.f $(SIM_MODELS) -v $(SIM_CELLS) --top mlfq_tb --seed $(SIM_SEED) \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache

sim-poppy:
	$(call sim_runs,$(SIM_BUILD)/poppy,$(SIM_POPPY))
