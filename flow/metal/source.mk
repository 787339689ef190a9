# Metal-only change of release 2.2, sources and testbench

METAL_NAME := control_class
METAL_BUILD := $(BUILD)/metal
METAL_SRC := $(METAL_BUILD)/src

# Patches in the order they apply: RTL, model, testbench, then the record tie case of the
# generator, which is made against the copy after the testbench patch
METAL_PATCHES := $(foreach part,rtl model tb victim reads,eco/$(METAL_NAME)/$(part).patch)

# Runs whose vectors the patched generator writes into the copy
METAL_RUNS := $(shell cat eco/$(METAL_NAME)/runs.txt 2>/dev/null)

# Sources copied before patching
METAL_COPIED := rtl model tb models designs tests/cases tools/sim.mk scripts/activity
METAL_LEVELS := mlfq_partition mlfq_demoter

.PHONY: metal-src metal-sim metal-mutants
metal-src: $(METAL_BUILD)/done/src

$(METAL_BUILD)/keys/src.key: FORCE
	@$(KEY) $@ $(METAL_COPIED) $(METAL_PATCHES) eco/$(METAL_NAME)/runs.txt flow/metal/metal_design.py

# Patch a copy of the sources, then write the new vectors and the design descriptions
$(METAL_BUILD)/done/src: $(METAL_BUILD)/keys/src.key
	@echo "metal-src: $(METAL_NAME) patched into $(METAL_SRC)"
	@test -n "$(METAL_RUNS)" || { echo "metal-src: eco/$(METAL_NAME)/runs.txt names no run"; exit 1; }
	rm -rf $(METAL_SRC) $(@D) && mkdir -p $(METAL_SRC)/tests $(METAL_SRC)/tools $(METAL_SRC)/scripts
	cp -r rtl model tb models designs $(METAL_SRC)/
	cp -r tests/cases $(METAL_SRC)/tests/
	cp -r scripts/activity $(METAL_SRC)/scripts/
	cp tools/sim.mk $(METAL_SRC)/tools/
	for patch in $(METAL_PATCHES); do \
		echo "metal-src: $$patch"; \
		patch -d $(METAL_SRC) -p1 --forward --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(METAL_SRC) && $(PYTHON_EXE) model/gen_cases.py --out tests/cases $(addprefix --run ,$(METAL_RUNS))
	for level in $(METAL_LEVELS); do \
		$(PYTHON_EXE) flow/metal/metal_design.py $(METAL_SRC)/designs/$$level.json \
			--prefix $(patsubst $(ROOT)/%,%,$(METAL_SRC)) --out $(METAL_BUILD)/$$level.json || exit 1; \
	done
	mkdir -p $(@D) && cp $< $@

# Every run of the testbench on the patched copy, in Verilator as sign-off builds it. The
# patched control_class run carries the mgmt reset case, so reset_mgmt is not run on its own.
METAL_MERGED := reset_mgmt
METAL_SIM_TESTS := $(filter-out $(METAL_NAME) $(METAL_MERGED),$(SIM_TESTS)) $(METAL_NAME)

metal-sim: $(METAL_BUILD)/done/src
	$(MAKE) -s -C $(METAL_SRC) -f tools/sim.mk sim-verilator SIM_BUILD=$(METAL_BUILD)/sim \
		SIM_THREADS=$(SIM_THREADS) SIM_TESTS="$(METAL_SIM_TESTS)"
	@grep -H '^FIGURE' $(addprefix $(METAL_BUILD)/sim/verilator/,$(addsuffix .log,$(METAL_SIM_TESTS))) \
		| sed 's|^$(METAL_BUILD)/sim/verilator/||'

# The patched model's own tests
.PHONY: metal-model-tests
metal-model-tests: $(METAL_BUILD)/done/src
	cd $(METAL_SRC) && python3 -m pytest -q model

# Mutants in the change itself, each against the runs that the change rewrites
metal-mutants: $(METAL_BUILD)/done/src
	$(PYTHON_EXE) scripts/eco_mutants.py --source $(METAL_SRC) --mutants eco/$(METAL_NAME)/mutants.txt \
		--runs $(METAL_RUNS) --out $(METAL_BUILD)/mutants --jobs 2 --threads 3
