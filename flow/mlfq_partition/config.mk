# Flow partition settings

export DESIGN_NAME = mlfq_partition
export DESIGN_NICKNAME = mlfq_partition
export PLATFORM = asap7
export PLATFORM_DIR ?= $(BUILD_DIR)/platform/asap7
HERE := $(PROJECT_ROOT)/flow/mlfq_partition
COMMON := $(PROJECT_ROOT)/flow/common

# Netlist and constraints. The layout leaves the scan ports free of the functional
# case analysis, so that the scan enable is buffered and shift paths are repaired.
export VERILOG_FILES = $(BUILD_DIR)/mlfq_partition/synth/mlfq_partition.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/mlfq_partition_func.sdc
export FLOW_SCAN_FREE = 1

# LVT first, since it gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Register file macros, typical view at every corner
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The macros have no layout
export GDS_ALLOW_EMPTY = fake.*

# Cells barred from the flow's repairs: the platform's list without the scan flops,
# which are swapped in after the floorplan, and the Q flop that has no scan twin
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

## Synthesis
# Flops stay LVT and plain DFFHQN, so that each has a scan twin
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL*
SYNTH_BLACKBOXES =

## Equivalence
# Scan is off, and the scan outputs that the layout stitches are tied low in the RTL
EQUIV_CLOCKS = core_clk
EQUIV_CONSTANTS = scan_en: 0
EQUIV_DROP_PORTS = scan_out
EQUIV_REMOVE_CELLS = TAPCELL* FILLER*

## Floorplan
# Outline from the cell area, for a block of four partitions at 2:1
export CORE_UTILIZATION_TARGET = 0.63
export BLOCK_CHANNEL = 10
export BLOCK_BAND = 4.32
export BLOCK_BELOW = 56
export CORE_MARGIN_UM = 1.08
export CORE_BAND_LEAST = 6
export MACRO_COLUMNS = 5
export PRE_FLOORPLAN_TCL = $(HERE)/floorplan.tcl
export FOOTPRINT_TCL = $(HERE)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON)/scan_swap.tcl
export SCAN_ENABLE_PORT = scan_en
export MACRO_PLACEMENT_TCL = $(HERE)/macros.tcl
export MACRO_BACK_GAP = 1.08
export MACRO_NORTH_SHARE = 0.4
export PDN_TCL = $(HERE)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.5 1.08
export REMOVE_ABC_BUFFERS = 0

## Placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HERE)/place_spares.tcl
export POST_DETAIL_PLACE_TCL = $(HERE)/place_repair.tcl
export SCAN_CHAINS = 8
export SCAN_CHAIN_LIMIT = 1200
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L A Y
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# Spare islands for metal-only changes, role:master. Every cell of the function is
# placed within SPARE_ISLAND_REACH um of an island cell, which leaves the legalizer
# and routing a few um under the 20 um that a metal change may reach.
export SPARE_ISLAND_CELLS = inv_a:INVx2_ASAP7_75t_R inv_b:INVx2_ASAP7_75t_R \
	nand2:NAND2x1_ASAP7_75t_R nor2:NOR2x1_ASAP7_75t_R \
	and2_a:AND2x2_ASAP7_75t_R and2_b:AND2x2_ASAP7_75t_R or2:OR2x2_ASAP7_75t_R \
	ao22:AO22x1_ASAP7_75t_R aoi22:AOI22x1_ASAP7_75t_R oai22:OAI22x1_ASAP7_75t_R \
	xor2:XOR2x1_ASAP7_75t_R buf:BUFx4_ASAP7_75t_R \
	dff_a:DFFHQNx1_ASAP7_75t_R dff_b:DFFHQNx1_ASAP7_75t_R \
	tiehi:TIEHIx1_ASAP7_75t_R tielo:TIELOx1_ASAP7_75t_R
export SPARE_ISLAND_REACH = 16.5

## Clock tree
# Timing repair waits for the constraints to be read again on the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HERE)/cts_gates.tcl
export POST_CTS_TCL = $(HERE)/cts.tcl
export SCAN_ORDER_TCL = $(COMMON)/scan_order.tcl
export FUNCTIONAL_SDC = $(PROJECT_ROOT)/constraints/mlfq_partition_func.sdc
export HOLD_SLACK_MARGIN = 10

# Buffer between each register file gate and its macro clock pin
export MACRO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L

# Skew inside the partition, in ps, within the specification's 60 ps
CTS_SKEW_LIMIT = 50

# No skew on purpose. The partition's inputs are timed at the top against the flat
# descriptor budget, and a tree that the builder shaped around the spare islands for
# skew on purpose put the intake registers 23 ps later, which one more hold buffer on
# each descriptor input then followed, 3.7 ps over the flat setup budget.
CTS_SKEW_ON_PURPOSE = 0

# A strong root buffer and leaf clusters of up to 40 sinks within 60 um make a shallower
# tree. Most of the skew at the slow corner is the 5% derates on the latency, so the
# shorter tree also has less skew.
CTS_TREE_ARGS = -root_buf BUFx24_ASAP7_75t_L -sink_clustering_size 40 -sink_clustering_max_diameter 60

## Routing
export PRE_GLOBAL_ROUTE_TCL = $(HERE)/route_layers.tcl
export ROUTE_LAYER_ADJUSTMENTS = M2-M5 0.20 M6 0.0
# Fillers without decap cells, which placed after routing can break spacing to wires
FLOW_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R \
	FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
