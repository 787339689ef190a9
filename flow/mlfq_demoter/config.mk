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
export STRIP_GAP = 12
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
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/place_spares.tcl
export SCAN_CHAIN_LIMIT = 1200
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(LEVEL_DIR)/place_repair.tcl

# Spare islands for metal-only changes, role:master, with every standard cell and
# the row beside every signal pin within SPARE_ISLAND_REACH um of an island cell
export SPARE_ISLAND_CELLS = inv_a:INVx2_ASAP7_75t_R inv_b:INVx2_ASAP7_75t_R \
	nand2:NAND2x1_ASAP7_75t_R nor2:NOR2x1_ASAP7_75t_R \
	and2_a:AND2x2_ASAP7_75t_R and2_b:AND2x2_ASAP7_75t_R or2:OR2x2_ASAP7_75t_R \
	ao22:AO22x1_ASAP7_75t_R aoi22:AOI22x1_ASAP7_75t_R oai22:OAI22x1_ASAP7_75t_R \
	xor2:XOR2x1_ASAP7_75t_R buf:BUFx4_ASAP7_75t_R \
	dff_a:DFFHQNx1_ASAP7_75t_R dff_b:DFFHQNx1_ASAP7_75t_R \
	tiehi:TIEHIx1_ASAP7_75t_R tielo:TIELOx1_ASAP7_75t_R
export SPARE_ISLAND_REACH = 16.5
# The strip is mostly empty rows, which the repair stages fill with buffers on the
# result nets and other long wires, so the islands cover every row of the top
export SPARE_ISLAND_ROW_PITCH = 2

## Clock tree
# The builder makes the register tree alone, and cts.tcl adds the trunk to
# the partitions, the register tap and the SRAMs
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_prepare.tcl
CTS_SKEW_LIMIT = 30
# An inverter trunk is 30 ps faster to the partition pins than one of BUFx16f
export CLOCK_TRUNK_CELL = INVx13_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L
export CLOCK_SRAM_CELL = BUFx6f_ASAP7_75t_L
export CLOCK_DELAY_STEP = 25
# Trunk stages at most this far apart, in um, on a row this far below the partitions
export CLOCK_TRUNK_STEP = 57
export CLOCK_TRUNK_DROP = 5
# Target for the latest partition clock pin at the slow corner on placement
# estimates, in ps, by its late arrival as the own clock check reads it. The neighbours clock their boundary flops at 650 ps, so the
# pins are put as late as the partition's own tree (at most 245 ps) leaves
# under the 609 ps that every sink may take before derate. Placement reads the
# trunk about 15 ps slower than its routes, and the routed ECO sets the pins
# to CLOCK_PARTITION_LIMIT.
export CLOCK_PARTITION_TARGET = 371
# Sizes for each delay cell at the port, which set the partition pins to a few ps
export CLOCK_ROOT_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L \
	BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Place of the register tree behind the partition pins, in ps at the slow
# corner: the mean arrival of the top's registers (as the constraints measure
# M) this far behind the pins' mean late arrival, and at most the lag later.
# The offset trades two budgets. The descriptors' hold is counted from M, and
# at the fast corner the valid inputs keep only about 5 ps at 204 ps, so each
# ps lower costs about 0.6 ps there. The top's interface registers must stay
# within the specification's 60 ps of the partitions' port registers, which
# the release 2.0 partition clocks about 10 ps earlier than release 1.1's in
# the early analysis. With the trunk's halves evened out and the interface
# leaves sized by the routed ECO, 194 ps meets both. The tree's routes come
# out about 11 ps faster against the trunk than placement estimates them, so
# it is aimed that much later before routing, and the routed ECO sets it again.
export CLOCK_REGISTER_OFFSET = 194
export CLOCK_REGISTER_LAG = 15
export CLOCK_REGISTER_SHRINK = 11
# Late derate of the constraints on the clock path, taken out of the arrivals
# that are held to the clock plan
export CLOCK_LATE_DERATE = 1.05

# Re-read the constraints once the tree is built, so that the port budgets
# follow its insertion, before timing repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export BLOCK_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 5

## Routing
# Signals on M2 to M7 with the floorplan's layer settings, supplies on M8 and M9
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route_layers.tcl
# The routed latest partition pin at the slow corner, in ps: the timing ECO
# tunes the delay cells at the port to it, a few ps under the clock plan's 360 ps.
# The own clock check reads the pins 2.6 to 4.6 ps later at the partition's
# first clock cell. Every ps here is a ps of descriptor setup.
export CLOCK_PARTITION_LIMIT = 355
# Inverter sizes for the trunk's pair stage, which the timing ECO sizes on the
# earlier half of the H to even out the partition pins
export CLOCK_TRUNK_SIZES = INVx3_ASAP7_75t_L INVx4_ASAP7_75t_L INVx5_ASAP7_75t_L INVx6_ASAP7_75t_L \
	INVx8_ASAP7_75t_L INVx11_ASAP7_75t_L INVx13_ASAP7_75t_L
# Buffer sizes for the leaves of the top's interface registers, which the timing
# ECO sizes for the earliest arrival
export CLOCK_LEAF_SIZES = BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
	BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# Typical libraries for the routed timing report at that corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIB) $(PARTITION_VIEWS)/mlfq_partition_typical.lib
# Timing ECO on the routed database, after the filler cells
export POST_FILLCELL_TCL = $(LEVEL_DIR)/route_fill_eco.tcl
# The ECO repairs true hold misses alone: each hold buffer on a descriptor
# costs the descriptor's setup at the slow corner about 40 ps. A margin of 0
# still pads endpoints that meet hold narrowly (367 descriptor and result
# endpoints on the first routed block of this plan, which cost 13 ps of setup),
# and a margin just under 0 leaves that padding out.
export ECO_HOLD_MARGIN = -0.5
# Setup margin of the routed ECO, in ps, for the result and descriptor paths
export ECO_SETUP_MARGIN = 10
# Hold margin of the routed ECO on the core scan inputs, in ps, against the flat
# block's earlier reference
export ECO_SCAN_HOLD_MARGIN = 80

## Final
# The SRAMs have no layout. The partition's GDS is merged once it exists, and
# is left empty until then.
PARTITION_GDS = $(wildcard $(BUILD_DIR)/mlfq_partition/final/mlfq_partition.gds)
export ADDITIONAL_GDS = $(PARTITION_GDS)
export GDS_ALLOW_EMPTY = fake.*$(if $(PARTITION_GDS),,|mlfq_partition)
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/supply_rc.tcl

## Equivalence
# Scan is off, and the scan outputs that the layout stitches are tied low in the RTL
EQUIV_CLOCKS = core_clk mgmt_clk
EQUIV_CONSTANTS = scan_en: 0, scan_mode: 0
EQUIV_DROP_PORTS = scan_out
EQUIV_REMOVE_CELLS = TAPCELL*
