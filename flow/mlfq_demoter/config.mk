# Demoter block flow settings

## Design
export DESIGN_NAME = mlfq_demoter
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_ROOT)/constraints/mlfq_demoter_func.sdc
LEVEL_DIR = $(PROJECT_ROOT)/flow/mlfq_demoter

# LVT gives the flops and clock buffers, and RVT the clock gate that the RTL names
export ASAP7_USE_VT = LVT RVT
export CORNER = WC

# Partition views from the partition's own run, histogram SRAMs from the kit
PARTITION_VIEWS ?= $(BUILD_DIR)/mlfq_partition/abstract
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(PARTITION_VIEWS)/mlfq_partition.lef
export ADDITIONAL_LIBS = $(SRAM_LIB) $(PARTITION_VIEWS)/mlfq_partition_slow.lib

# Slow and fast corners, macros last
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_VIEWS)/mlfq_partition_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_VIEWS)/mlfq_partition_fast.lib

## Synthesis
SYNTH_BLACKBOXES = mlfq_partition
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_DONT_USE = $(SYNTH_DONT_USE)

## Floorplan
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export FOOTPRINT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PARTITION_CHANNEL = 10
export STRIP_HEIGHT = 46
export STRIP_GAP = 10
# Rows above the partitions for the descriptor port buffers, 2 um of it halo
export NORTH_BAND = 4.32
export SRAM_CHANNEL = 20
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

## Placement
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl

## Clock tree
# Re-read the constraints once the tree is built, so that the port budgets
# follow its insertion, before timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export BLOCK_SDC = $(SDC_FILE)

## Final report
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/supply_rc.tcl
