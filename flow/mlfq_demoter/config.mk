# Demoter block flow settings

## Design
export DESIGN_NAME = mlfq_demoter
export DESIGN_NICKNAME = mlfq_demoter
export PLATFORM = asap7
export PLATFORM_DIR ?= $(BUILD_DIR)/platform/asap7
LEVEL_DIR = $(PROJECT_ROOT)/flow/mlfq_demoter
export VERILOG_FILES = $(BUILD_DIR)/mlfq_demoter/synth/mlfq_demoter.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/mlfq_demoter_func.sdc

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

# The SRAMs have no layout
export GDS_ALLOW_EMPTY = fake.*

# Cells barred from the flow's repairs: the platform's list without the scan
# flops, which are swapped in after the floorplan
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

## Synthesis
# Flops stay LVT and plain DFFHQN, so that each has a scan twin; the reset
# synchronizers keep their LVT flops with asynchronous clear
SYNTH_BLACKBOXES = mlfq_partition
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL*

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
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en

## Placement
export PLACE_DENSITY = 0.45
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_scan.tcl
export SCAN_CHAIN_LIMIT = 1200
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl

## Clock tree
# Re-read the constraints once the tree is built, so that the port budgets
# follow its insertion, before timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export BLOCK_SDC = $(SDC_FILE)

## Final report
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/supply_rc.tcl
