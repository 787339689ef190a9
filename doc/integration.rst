=====================================
Kumara-MLFQ demoter integration
=====================================

The demoter block mlfq_demoter gives every packet of one ingress pipe one of
eight strict-priority queues. You place it once for each ingress pipe, eight
times in the chip. Each placement is a hard block of 385.128 x 197.640 um on
ASAP7, timed at 1.05 GHz, which contains four placements of the hardened
partition mlfq_partition and eight fakeram7_256x32. It takes descriptors from
the parser on its north edge and gives results to the traffic manager on its
south edge. Its clocks, resets, register port and scan ports stand on its west
edge. The rules behind the ports and registers are in the Kumara-MLFQ demoter
specification and the Kumara-MLFQ demoter interface.

Release 2.2 is the last release, made by a clean release run at commit
2a99b40 (runs/release_2_2.rst). Release 2.2 changes release 2.1's layouts in metal
and via layers alone and keeps class 3 in queue 0 (see Release 2.2), so the
sections before Release 1.1 describe release 2.1's block, which release 2.2
keeps below M1, and give release 2.1's figures. Release 2.2's own figures are
in runs/release_2_2.rst.

Each figure below names the run that made it. The release run is release
2.1's ``make signoff`` with the release bars from a clean checkout of commit
16e0824 (runs/release_2_1.rst), and its layout is the one that ``make
handoff`` writes the views from. The figures here were read from the
recording run of release 2.1 at commit 5377af5, whose DEF files, netlists,
LEF and Liberty views the release run built again byte for byte. Where a
figure of release 2.0 is given for comparison, it comes from release 2.0's
release run at commit 46fe4d9 (runs/release_2_0.rst), on the block after
release 1.1's ECO, which was the block that release 2.0 handed off.

Deliverables
============

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``,
``build/handoff/mlfq_demoter/`` for the block and
``build/handoff/mlfq_partition/`` for the partition. Every view is written from
the level's final routed database, one corner per session. The block's GDS
contains the partitions, so the block's folder is all you need to place it.
The partition's folder lets you check the block level by level. From
release 2.1 the threshold hold is part of the block's RTL, so the block in
``build/handoff/mlfq_demoter/`` is the one that release 2.1 hands off, and
there is no ``mlfq_demoter_eco`` folder any more (see Release 2.1). Release
2.2's views have the same files and stand in ``build/handoff/mlfq_demoter_metal/``
and ``build/handoff/mlfq_partition_metal/`` (see Release 2.2).

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - View
     - Corners or modes
     - Content
   * - GDS
     - none
     - The block with the GDS of the four partitions merged. The macros have
       no layout in the kit, so fakeram7_256x32 and fakeregfile_64x64 stay
       empty cells.
   * - LEF abstract
     - none
     - Outline, pins and obstructions (see Layers and routing over the block)
   * - Liberty
     - slow, typical, fast
     - Timing model of the block's ports, one file a corner
   * - Netlist
     - none
     - Verilog of the routed block, once with the physical-only cells (taps
       and fillers) and once without them
   * - SPEF
     - slow, typical, fast
     - Parasitics from the flow's extraction, one file a corner
   * - SDC
     - func, shift
     - Clocks, port budgets and exceptions, one file a mode

The slow corner is SS, 0.63 V, 100 C.

Outline and placement
=====================

The figures are for the block in R0, with the descriptors on the north edge.
They come from the DIEAREA and component lines of the routed DEFs of both
levels in the recording run. The die, the 851 pins and the places and
orientations of the partitions and macros in those DEFs equal those of the
block that release 2.0 handed off (see Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Block outline
     - 385.128 x 197.640 um (76,117 um2), 1.95:1
   * - Partition outline
     - 87.912 x 130.680 um (11,488 um2)
   * - Partitions
     - u_partition0 to u_partition3 in R0 from west to east, origins at
       x = 1.728, 99.648, 197.568 and 295.488 um and y = 60.480 um
   * - Channels between partitions
     - 10.0 um
   * - Histogram SRAMs
     - eight fakeram7_256x32 upright in one row along the south edge, from
       y = 2.160 um
   * - Macros
     - 88, that is 80 fakeregfile_64x64 in the partitions and 8
       fakeram7_256x32 in the top

You can place the block in R0, MX, MY or R180. It must not be rotated by 90
degrees. Its north and south pins are on M5 and its M9 supply straps run north
and south, which are the directions of those layers in the kit, and its west
pins are on M4, which runs east and west.

The outline is 7,132 sites (0.054 um) wide and 732 rows (0.270 um) tall. The
pins lie on M4 and M5 tracks at 0.012 um plus a multiple of 0.048 um from the
block's origin, and stay on that grid in every mirror image. Place the origin
so that the chip's M4 and M5 tracks fall on the same grid.

Pins
====

Every signal pin is 0.024 um wide and 0.084 um deep on the block's edge.
Positions are pin centres, x along the north and south edges and y along the
west edge, from the block's routed DEF of the recording run. The descriptor
pins of partition N stand straight above the partition's own descriptor pins,
desc_valid at the west end and desc_data[0] to desc_data[143] after it, about
0.58 um apart. The result pins stand below the partition's result pins. The
west pins are 0.288 um apart (six M4 tracks), in the order of the table from
the south, with each chain's scan_in beside its scan_out.

.. list-table::
   :header-rows: 1
   :widths: 24 30 8 8 8 22

   * - Interface
     - Ports
     - Pins
     - Edge
     - Layer
     - Position (um)
   * - Descriptors, partition 0
     - desc0_valid, desc0_data[143:0]
     - 145
     - north
     - M5
     - x 3.996 to 87.372
   * - Descriptors, partition 1
     - desc1_valid, desc1_data[143:0]
     - 145
     - north
     - M5
     - x 101.916 to 185.292
   * - Descriptors, partition 2
     - desc2_valid, desc2_data[143:0]
     - 145
     - north
     - M5
     - x 199.836 to 283.212
   * - Descriptors, partition 3
     - desc3_valid, desc3_data[143:0]
     - 145
     - north
     - M5
     - x 297.756 to 381.132
   * - Results, partition 0
     - result0_valid, result0_data[23:0]
     - 25
     - south
     - M5
     - x 48.972 to 62.124
   * - Results, partition 1
     - result1_valid, result1_data[23:0]
     - 25
     - south
     - M5
     - x 146.892 to 160.044
   * - Results, partition 2
     - result2_valid, result2_data[23:0]
     - 25
     - south
     - M5
     - x 244.812 to 257.964
   * - Results, partition 3
     - result3_valid, result3_data[23:0]
     - 25
     - south
     - M5
     - x 342.732 to 355.884
   * - Register port
     - reg_rdata[31:0], reg_ack, reg_wdata[31:0], reg_addr[15:0],
       reg_write, reg_req
     - 83
     - west
     - M4
     - y 3.180 to 26.796
   * - Clocks and resets
     - mgmt_clk, mgmt_rst_n, core_rst_n, core_clk
     - 4
     - west
     - M4
     - y 27.084 to 27.948
   * - Scan controls
     - scan_en, scan_mode
     - 2
     - west
     - M4
     - y 28.236 and 28.524
   * - Scan chains
     - scan_in[39:0], scan_out[39:0]
     - 80
     - west
     - M4
     - y 28.812 to 51.564
   * - Supplies
     - VDD, VSS
     - 15 straps each
     - whole height
     - M9
     - see Supplies

The block has 849 signal pins. The east edge has none.

Clocks
======

core_clk and mgmt_clk enter on the west edge, core_clk at y = 27.948 um and
mgmt_clk at y = 27.084 um. core_clk runs at 952 ps (1.05 GHz) and reaches every
flop and macro except the register port front end, which mgmt_clk clocks alone
at 8 ns (125 MHz). The two clocks are asynchronous. In shift mode both run at
10 ns.

The parser and the traffic manager clock their boundary flops 650 ps after
their clock pins at the slow corner. Every ps by which the block's mean
register arrival M falls short of 650 ps is taken from the descriptor input
budget and added to the time for which a result must hold. The block's
registers are therefore clocked as close to 650 ps as its insertion limit
allows, not as early as possible. These figures count from each unit's own
clock pin, so they assume that the chip brings core_clk to the block's pin and
to the neighbours' pins at the same time. Skew between those pins comes out of
the port budgets.

Inside the block, core_clk passes a chain of delay cells at the port and then
splits. An inverter trunk along a row just below the partitions drives the
four partition clock pins as an H. The register tree of the top's own registers
and clock gates taps the chain and hangs behind delay cells of its own, and
each histogram SRAM
gets a buffer beside its clock pin from the nearest ungated leaf. The tree
keeps to these rules at the slow corner (Kumara-MLFQ demoter specification,
Clock plan):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Rule
     - Limit
   * - Insertion to every flop and macro clock pin, core_clk and mgmt_clk
     - 650 ps with the 5% late derate and 10 ps for extraction, so 609 ps
       before derate
   * - Latest partition clock pin
     - 360 ps
   * - Spread of the four partition clock pins
     - 30 ps
   * - Insertion inside a partition, from its clock pin
     - 245 ps
   * - Skew across the block
     - 120 ps
   * - Skew inside a partition
     - 60 ps
   * - Top's interface registers against the partitions' port registers
     - 60 ps
   * - Mean of the top's register tree
     - the partition pins' mean plus 204 ps, at most 15 ps later

Clock figures are late arrivals before derate, as the project's own clock check
reads them on the extracted layout. The tree has these figures at the slow
corner in the recording run:

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Value
     - Run
   * - Partition clock pins
     - 356.9 to 359.1 ps (2.1 ps of spread)
     - own clock check
   * - Partition's own tree, clock pin to registers
     - at most 196.7 ps
     - own clock check
   * - Partition port registers (P1 and P12 and the interface)
     - 537.5 to 552.0 ps
     - own clock check
   * - Top's interface registers
     - 531.0 to 571.0 ps (54.7 ps from the partitions' by early arrivals)
     - own clock check
   * - Latest flop or macro clock pin, before derate
     - 582.5 ps (core_clk), 185.0 ps (mgmt_clk)
     - own clock check
   * - Skew across the block
     - 72.4 ps
     - own clock check
   * - Mean register arrival M, as the constraints measure it
     - 552.0 ps
     - block sign-off, clocks

At the other corners the constraints take the neighbours' figure as 650 ps
scaled by the block's own ratio of insertion at that corner to the slow one,
because the neighbours are built in the same process and balanced to the same
figure. A session of one corner, as sign-off's, takes the ratios that the
constraints record, 0.727 (typical) and 0.572 (fast). The recording run's
layout has 0.723 and 0.565, so sign-off holds the results about 3 ps and 5 ps
longer at those corners than the layout needs, which errs on the safe side.
The flow passes its measured slow insertion instead, so its ratios follow the
tree that is built. Your parser and traffic manager must keep their boundary
flops at these figures too.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Neighbours' boundary flops
     - Block's mean register arrival M
     - Offset (neighbours' figure less M)
   * - slow
     - 650 ps
     - 552.0 ps
     - 98.0 ps
   * - typical
     - 472.6 ps
     - 399.0 ps
     - 73.5 ps
   * - fast
     - 371.8 ps
     - 311.9 ps
     - 59.9 ps

The figures of M and the offsets are those of the recording run's block
sign-off sessions, one corner each.

mgmt_clk has no neighbour offset. The register port budgets count from the
block's mean mgmt_clk arrival, and the mgmt_clk tree is held to the same
650 ps.

Port budgets
============

The budgets below are the time outside the block, counted from the block's
mean register arrival on the port's clock, as the block's constraints set them.
The block is timed with 30 ps of setup and 8 ps of hold uncertainty, 5%
on-chip variation and 10% on the macros' typical-only views. A
BUFx2_ASAP7_75t_L drives every input, each descriptor pin carries 4 fF and
every output 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 14 30 28

   * - Ports
     - Clock
     - Setup
     - Hold
   * - descN_valid, descN_data
     - core_clk
     - input delay 380 ps + (650 ps - M), 478.0 ps at the slow corner
     - minimum input delay 0
   * - resultN_valid, resultN_data
     - core_clk
     - output delay 475 ps
     - minimum output delay -(650 ps - M), -98.0 ps at the slow corner
       and -59.9 ps at the fast corner
   * - reg_req, reg_write, reg_addr, reg_wdata
     - mgmt_clk
     - input delay 3.6 ns
     - minimum input delay 0
   * - reg_ack, reg_rdata
     - mgmt_clk
     - output delay 3.6 ns
     - minimum output delay 0
   * - scan_in, scan_out in shift mode
     - core_clk, mgmt_clk for chain 39
     - 3.0 ns in and out
     - 0
   * - scan_in, scan_out in func mode
     - as in shift mode
     - not timed, the chains shift only in shift mode
     - 0, checked
   * - core_rst_n, mgmt_rst_n
     - none
     - at most 952 ps from the pin to the reset synchronizer
     - not checked, the assertion is asynchronous

In shift mode the descriptor, result and register ports keep their budgets,
without the offset.

Inside the block each descriptor passes a port buffer in the band above its
partition and 40 ps of top wire, which leaves the partition 420 ps of input
budget. Each result has 50 ps of top wire after the partition's 525 ps output
budget. Nothing in the top registers either path.

From the parser the block expects the following:

* Each descriptor bit reaches the block's pin within 380 ps of the clock at the
  parser's boundary flop, so by 1,030 ps after the clock edge at the slow
  corner.
* The boundary flops are clocked at the neighbours' figure of each corner,
  as tabled under Clocks.
* Descriptors are sent only from edge e69 after a core reset. One sampled
  earlier is ignored and gives no result. The block never refuses or stalls a
  descriptor after that, so the parser needs no flow control.

From the traffic manager the block expects the following:

* It samples the results at boundary flops clocked at the neighbours' figure.
  The block's result reaches its pin at most 952 - 475 = 477 ps after M,
  which leaves the traffic manager 475 ps + (650 ps - M), 573.0 ps at the
  slow corner, for its wire, input logic and setup.
* Its path from the pin to each boundary flop covers that flop's hold time.
  The block holds a result at its pin until the neighbours' figure after the
  edge, and no longer.
* It takes result_data only while result_valid is 1. Each accepted descriptor
  gives exactly one result 12 cycles after it was sampled.

The block's constraints time result setup against 475 ps from M, not against
the traffic manager's sample, because the specification's limits hold the
output delay to at least 475 ps (Kumara-MLFQ demoter specification, Timing
budgets). The slack that the block's sign-off reports is therefore 650 ps - M
smaller than the margin at your boundary flops. In the recording run the worst
result setup slack of each block sign-off session and the margin at the
traffic manager, which is that slack plus the offset tabled under Clocks, are
these:

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 32

   * - Corner
     - Against the block's constraint
     - Offset
     - Against the traffic manager's sample
   * - slow
     - +126.8 ps (result2_data[8])
     - 98.0 ps
     - +224.8 ps
   * - typical
     - +213.2 ps (result2_data[0])
     - 73.5 ps
     - +286.7 ps
   * - fast
     - +259.5 ps (result2_data[19])
     - 59.9 ps
     - +319.4 ps

The typical and fast offsets rest on the ratios that the constraints record.
With the layout's own ratios the neighbours' figure comes 2.7 ps and 4.5 ps
earlier, and the margins at the traffic manager are +284.0 ps and +314.9 ps.

Supplies
========

The block's supply pins are its M9 straps. They run the whole height of the
block and carry its VDD and VSS. The figures are from the block's LEF
abstract of the recording run.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 14 14 36

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Strap centres (x)
   * - VDD
     - M9
     - 15
     - 1.6 um
     - 24.48 um
     - 22.504 to 365.224 um
   * - VSS
     - M9
     - 15
     - 1.6 um
     - 24.48 um
     - 19.904 to 362.624 um

Inside the block the partition's grid has M1 and M2 rails, M5 and M6 straps and
finer M5 straps over the register files, whose supplies are M4 stripes. Its
supply pins are its M6 straps. The top adds its own M1 and M2 rails and M5 and
M6 straps in the strip, M7 straps at a 10.8 um pitch that join the partitions'
M6 pins to M8, M8 straps at a 5.4 um pitch, a pair on each pair of the
partitions' M6 pins, and the M9 straps at a quarter of the partition pitch,
with a pair astride each partition's centre line. The register files draw
most of the block's current, 57.0 mW of each partition's 62.37 mW (partition
sign-off, recording run), and the drop analysis takes it from the midpoints of
the partition's M6 pins, on its centre line (Kumara-MLFQ demoter
specification, Power plan).

The static drop is held to 3% per rail and shared out as 1.0% inside a
partition and 2.0% at the top, because the two levels' drops add. The figures
rest on one assumption about the chip. The chip's grid feeds every M9 strap of
the block along its whole length, and sign-off feeds each net over the block's
pins on their highest layer (M9) in the same way. In this kit only the Pad
layer lies above M9, so such a feed comes through V9. If you feed the block
from fewer points, such as bumps far apart or the block's edge alone, the drop
in the chip's grid and in the M9 straps between the feed points adds to the
figures below and must be budgeted by the chip.

.. list-table::
   :header-rows: 1
   :widths: 36 14 22 28

   * - Static IR drop
     - Limit
     - Value
     - Run
   * - Inside a partition, from its M6 pins
     - 1.0%
     - 0.50% (3.5 mV, VSS)
     - partition sign-off, recording run
   * - Top, from the M9 straps, VDD
     - 2.0%
     - 0.70% (4.9 mV)
     - block sign-off, recording run
   * - Top, from the M9 straps, VSS
     - 2.0%
     - 0.72% (5.0 mV)
     - block sign-off, recording run

The drop is computed with 1.2 mW for each fakeregfile_64x64 and 1.6 mW for
each fakeram7_256x32 added to the power that the macros' Liberty views give.
The block draws 288.6 mW at the sign-off workload, almost all of it in the
macros and the partitions (block sign-off, recording run). Both rest on the
macros' typical-only views and are estimates. The worst point of both rails
lies at the clock buffer clkbuf_leaf_1_core_clk in the strip, at x = 254.8 um
and y = 37.0 to 37.3 um. In an analysis of release 1.0's grid at 621 mW, a
shift of one M7 strap by 40 to 48 nm moved one rail's figure from 0.85% to
1.47%. That was not measured again for release 2.0 or 2.1, so read the margin
to the 2.0% as about 0.5% still.

Layers and routing over the block
=================================

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Use
     - Top
     - Partitions
   * - Signal routing
     - M1 to M7, M1 for cell pins only
     - M1 to M6, M1 for cell pins only
   * - Supply
     - M1 and M2 rails, M5 to M9 straps
     - M1 and M2 rails, M5 and M6 straps
   * - Signal pins
     - M4 on the west edge, M5 on the north and south edges
     - M5 on the north and south edges
   * - Supply pins
     - M9
     - M6
   * - Obstructed in the LEF abstract
     - M1 to M9 over the whole outline
     - M1 to M6 over the whole outline

The abstract obstructs every layer that the block occupies over its whole
outline, because the layout tool writes it with ``-bloat_occupied_layers``.
The block occupies M1 to M9, so your router may not cross the block on any
metal from M1 to M9. You reach the signal pins from outside the outline on
their own layer, and the M9 straps from the Pad layer through V9. Inside the
block the top's nets cross the partitions on M7 alone, under routing
blockages on M1 to M6.

Resets
======

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer on their own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 56

   * - Reset
     - Clock
     - Minimum low
     - Resets
   * - core_rst_n
     - core_clk
     - 4 cycles
     - The whole core domain, the register file, histograms and thresholds
       included. The partitions accept descriptors from edge e69, where e1
       is the first edge that samples the reset high, and STATUS bit 0 reads
       1 from e260.
   * - mgmt_rst_n
     - mgmt_clk
     - 4 cycles
     - The register port front end alone. Traffic and results go on. The
       front end's first edge out of reset is m3, where m1 is the first
       mgmt_clk edge that samples the reset high.

Scan shift writes the histogram SRAMs at random, so functional use after a
shift must start with a core reset. The outcome of a reset that lands during a
register transfer is tabled in the Kumara-MLFQ demoter interface (Requests
that meet).

Scan
====

The block has 40 scan chains. In shift mode scan_en and scan_mode are both 1,
and in func mode both are 0. scan_en is also the test enable of every clock
gate, and scan_mode holds every synchronized reset inactive. The chains are
stitched after placement in the order of placement, and the top's core_clk
chains are ordered again by clock leaf once the tree is built. No chain ends on
the first stage of a synchronizer, and none may exceed 1,200 flops. The flop
counts are from the scan check of Own checks on the routed layouts in the
recording run (4,872 scan flops in the top, 3,399 in each partition). The
spare flip-flops of the islands have their clock pins tied low and lie on no
chain.

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 16 24

   * - Chains
     - Ports
     - Clock
     - Flops a chain
     - Where
   * - 0 to 31
     - scan_in[8p+7:8p], scan_out[8p+7:8p]
     - core_clk
     - 424 or 425
     - partition p, passed through the top
   * - 32 to 38
     - scan_in[38:32], scan_out[38:32]
     - core_clk
     - 683 or 684
     - the top
   * - 39
     - scan_in[39], scan_out[39]
     - mgmt_clk
     - 85
     - the register port front end

Connect each chain to your test controller by its scan_in and scan_out pins.
Shift chains 0 to 38 on core_clk and chain 39 on mgmt_clk, both at 10 ns.

Register port
=============

The register port is a four-phase handshake on mgmt_clk. You hold reg_write,
reg_addr and reg_wdata stable while reg_req is high, the block raises reg_ack,
and after a read reg_rdata is valid while reg_ack is high. Every access is
acknowledged, unmapped ones included. The request crosses into core_clk and
the acknowledge back through two-stage synchronizers. The protocol, the bound
on the number of mgmt_clk cycles to reg_ack and the register map are in the
Kumara-MLFQ demoter interface (Register port). From release 2.1 the map
includes REVISION at 0x0018, which is read only and tells software which
layout it runs on (see Release 2.1).

How the views were made and what they leave out
===============================================

* The macros have typical-only timing views, which the flow uses at every
  corner with 10% derates. Every figure on a path through a fakeregfile_64x64
  or a fakeram7_256x32 is an estimate until the kit gives slow and fast views.
* The macros have no layout, so the GDS leaves them empty, and DRC and LVS
  take them as their LEF pins.
* At the block level the partitions are timed through their own hand-off
  Liberty views. The block's sign-off does not time the paths inside the
  partitions from the block's clock pin. The project's own flat timing check
  does, and its misses are listed below.
* The Liberty views are timing models of the ports, without the block's
  internal paths, written with the source latency set to 0.
* The SPEF comes from the flow's extraction, which runs in OpenROAD with the
  platform's rules and via figures and equals sign-off's net for net
  (runs/extraction_correlation.rst). The kit has one set of extraction rules,
  so the three corner files hold the same parasitics.
* The constraints of each mode are written out by the layout tool on the
  routed block (``write_sdc``), with every port delay resolved to a figure
  against a register clock pin, so they need none of the project's helper
  scripts.
* The Liberty arcs of the block count from its own clock pins, with the
  block's tree inside them. Every setup, hold and clock-to-output arc carries
  the block's on-chip variation derates (5% early and late on cells and wires,
  10% on the macros), because each was timed on the routed block with them.
  Do not derate the block's instance again at the chip level. Keep your
  derates on the chip's own cells and wires, and exempt the block's cell, for
  example ``set_timing_derate -cell_delay -early 1.0 -late 1.0 [get_lib_cells
  */mlfq_demoter]``, and the same with ``-cell_check`` if you derate checks.
  Then no path is derated twice and none goes without.
* A clock-to-output table is indexed by the total capacitance of the net that
  the output drives. Each output pin's capacitance in the model is the
  block's own wiring behind the pin (0.16 to 3.2 fF), and your timer adds it
  to the net's load, as the layout tool's timer and OpenSTA do. Do not add it
  again to your load.
* Exceptions that end on a port (the mgmt_clk and core_clk crossings, the
  scan_out setup false path) are not in the model, so those arcs can read
  tighter than the block's own timing. The reset inputs' arcs are the model
  writer's own, setup arcs to the synchronizers' asynchronous pins, and not
  a bound to time against: time the resets by the ``set_max_delay`` of the
  hand-off SDC. The models are for the functional mode only and carry no
  power data.
* The IR figures are static drop only, with the feed assumption of Supplies.

Port timing of the block's Liberty
==================================

The models were compared arc by arc with the block's own timing of its
layout by ``make check-liberty-mlfq_demoter`` (Own checks, Hand-off
Liberty). The check times the hand-off netlist on the hand-off SPEF with the
functional constraints, one corner a session, with ramps of 60 ps on the data
pins and 30 ps on the clocks and 10 fF on each output, counts every arc from
the block's pins, and reads the models at the slews and loads of that timing.
The table gives the worst bit of each group of release 2.1's views in ps, from
the models that the recording run's hand-off wrote, and the largest difference
of any bit in the group, model minus timer. Arcs count from the block's clock
pins and carry the derates.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Arc
     - Slow, model / timer
     - Fast, model / timer
     - Largest difference, slow
     - Largest difference, fast
   * - Descriptor setup
     - -161.2 / -161.2
     - -149.0 / -149.0
     - 0.0
     - 0.0
   * - Descriptor hold
     - 383.5 / 383.5
     - 277.5 / 277.5
     - 0.0
     - 0.0
   * - Register port setup
     - 200.4 / 200.6
     - 101.6 / 102.5
     - +0.3
     - -0.9
   * - Register port hold
     - 133.1 / 133.5
     - 69.6 / 69.7
     - -0.4
     - -0.4
   * - Result clock-to-output, latest
     - 913.8 / 914.5
     - 523.0 / 523.2
     - -1.2
     - -0.5
   * - Result clock-to-output, earliest
     - 720.1 / 720.7
     - 423.2 / 423.4
     - -1.0
     - -0.4
   * - reg_ack and reg_rdata, latest
     - 424.0 / 424.5
     - 212.3 / 212.9
     - -0.7
     - -0.5
   * - reg_ack and reg_rdata, earliest
     - 295.6 / 295.9
     - 156.9 / 157.3
     - -0.5
     - -0.5

Every arc of both corners lies within the check's 2 ps, so the check passes,
and so does the partition's (recording run). The layout tool's model writer
leaves the derates out of its clock-to-output tables, writes some setup arcs
of the partition's interface inputs 4.6 ps too tight and gives the resets
setup arcs, so ``make handoff`` writes every port table but the resets' again
from the same timer at its own index points. The views of releases 1.0 and
1.1 as first handed off still have the writer's tables (see Release 1.1).

Release 1.1
===========

Release 1.1 added the threshold hold, CONTROL bit 1 and STATUS bit 18
(Kumara-MLFQ demoter specification, Threshold hold), to release 1.0's routed
block by a functional ECO of 24 cells in the strip, so its outline, pins and
LEF abstract were those of release 1.0 (runs/release_1_1.rst). Its views were
handed off from ``build/handoff/mlfq_demoter_eco/``. As first handed off, its
Liberty views and release 1.0's left the derates out of their clock-to-output
arcs and wrote some setup arcs of the partition 4.6 ps under its timing
(runs/liberty_check.rst), so use release 1.2's views for that layout.

The hold brought two rules for drivers, and both still apply. Write CONTROL by
read-modify-write, because a 1 in bit 1 holds the thresholds, and mask STATUS
bit 18 when you compare whole STATUS words, because it is 1 for most of each
epoch.

Release 1.2
===========

Release 1.2 changed no layout (runs/release_1_2.rst). It replaced the Liberty
views of both levels with models in which every setup, hold and
clock-to-output arc carries the derates and lies within 2 ps of the level's
own timing of its layout, and every later release's models are made the same
way. If you still put a derate on the block's instance for release 1.1's
views, remove it, and read a clock-to-output table at the total capacitance of
the net, pin included, as How the views were made and what they leave out
describes.

Release 2.0
===========

Release 2.0 gated the register files' read and write clocks, two gates for
each fakeregfile_64x64 (Kumara-MLFQ demoter specification, Register file clock
gates). Both levels were built again with release 1.2's outlines, pins and
macro placement, and release 1.1's ECO was applied again to the new block
(runs/release_2_0.rst). Its LEF abstracts equal release 1.2's byte for byte.
Power at the sign-off workload fell from 145.6 to 62.43 mW a partition and
from 621.2 to 288.6 mW for the block (sign-off of releases 1.2 and 2.0 in their
release runs). The block that it handed off was the
ECO's, in ``build/handoff/mlfq_demoter_eco/``, while the views in
``build/handoff/mlfq_demoter/`` of that release lack the threshold hold.

Release 2.1
===========

Release 2.1 is a new base. Both levels were built again from release 2.1's
RTL, which adds spare cell islands at both levels, the read-only REVISION
register and the threshold hold (Kumara-MLFQ demoter specification, RTL freeze
and Spare cells). The reasons are findings M1 and M2 of the Kumara-MLFQ
demoter design review. The outlines, the pins and their order, the macro
placement, the supply grid and the clock plan are those of release 2.0.

REVISION and the threshold hold
-------------------------------

REVISION at 0x0018 tells software which layout it runs on. You read it as any
other register, with reg_addr = 0x0018 and reg_write = 0, and release 2.1
returns 0x00000100 on reg_rdata.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Release 2.1
   * - [31:16]
     - unused
     - 0
   * - [15:8]
     - base revision
     - 1. A release with new base layers has a new value.
   * - [7:0]
     - metal revision
     - 0. A release made in metal and via layers alone has a new value.

The base revision is a constant of the RTL, and each metal revision bit comes
from one of a pair of tie cells, so no reset or write changes the value. The
own island check of the recording run found the TIELO of each of the eight
pairs driving its read data bit on the routed block. The testbench reads
REVISION in its workload, register port and reset runs, which passed in the
recording run's block sign-off on the RTL and on the routed netlist. Releases
before 2.1 read 0 at 0x0018, which was unmapped there, so a driver that reads
0 runs on release 2.0 or earlier and cannot tell which.

The threshold hold (CONTROL bit 1, STATUS bit 18) is now built from the RTL,
not added by an ECO, so every block that release 2.1 hands off contains it and
there is no view of the block without it. It behaves as in releases 1.1 to
2.0 (Kumara-MLFQ demoter specification, Threshold hold), and the driver rules
under Release 1.1 still apply. Apart from REVISION, software sees no change
from release 2.0.

Spare cells
-----------

Each island holds sixteen RVT cells, two inverters, nine logic gates, a
buffer, two flip-flops and a TIEHI and TIELO pair (Kumara-MLFQ demoter
specification, Spare cells). The own island check of the recording run read
these figures on the routed layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Islands
     - 28
     - 91
   * - Spare cells
     - 448
     - 1,456
   * - Spare area
     - 53.9 um2, 2.09% of the function cells
     - 175.1 um2, 4.83% of the function cells
   * - Farthest function cell from a spare cell (limit 20 um)
     - 19.06 um
     - 14.96 um

The block therefore holds 91 islands in its top and 28 in each of its four
partitions. Every spare input is tied to its island's TIEHI or TIELO and every
output is open, so no spare switches. The spare flip-flops have their clock
pins tied low, so they are on no clock tree and no scan chain. The
specification gives the spares' leakage at the typical corner as 55 nW a
partition and 177 nW at the top.

The islands let a later release change the logic in metal and via layers
alone, and release 2.2 is planned as such a change. A metal-only release keeps
every cell and every layer below M1 of release 2.1, and the project checks
that against a base digest of each level, which is to be written from release
2.1's release run. Its outline, pins and LEF abstract are to stay those of
release 2.1, so it will not move anything in the chip. It brings a new GDS,
new netlists, SPEF, SDC and Liberty views and a new metal revision in
REVISION, and the chip must be timed again with them.

Views
-----

The LEF abstracts of both levels equal release 2.0's byte for byte. The
recording run's ``build/handoff/mlfq_demoter/mlfq_demoter.lef`` was compared
with ``build/handoff/mlfq_demoter_eco/mlfq_demoter.lef`` of release 2.0's
release run, which is the LEF of the block that release 2.0 handed off, and
its ``build/handoff/mlfq_partition/mlfq_partition.lef`` with that run's
partition LEF. The block's routed DEF of the recording run was also compared
with the routed DEF of release 2.0's handed-off block. Its DIEAREA, its 851
PINS entries (layer, shape, position, orientation and direction, with the net
names left out) and the positions and orientations of the four partitions and
the eight fakeram7_256x32 are equal. The outline, the pins, the pin order, the
obstructions and the supply straps are therefore those of release 2.0, and you
can put release 2.1's block where release 2.0's stood without moving anything
in the chip.

The GDS, the netlists, the SPEF, the SDC and the Liberty views are new,
because both levels were built again, so the chip must be timed again with
them. The models are made as release 1.2's are, with the derates in every arc
and each arc within 2 ps of the block's own timing (Port timing of the block's
Liberty). The worst bits of the port groups moved by up to 79.2 ps (the latest
reg_ack and reg_rdata at the slow corner, 424.0 against 503.2 ps), and the
latest result at the slow corner now comes 913.8 ps after the block's clock
pin against 963.9 ps. The register port's arcs moved most, and the mgmt_clk
tree's latest sink comes at 185.0 ps against 233.3 ps at the slow corner (own
clock check).

Figures before and after
------------------------

Release 2.0's figures are those of its release run on the block after release
1.1's ECO, and release 2.1's those of the recording run.

.. list-table::
   :header-rows: 1
   :widths: 36 20 20 24

   * - Figure
     - Release 2.0
     - Release 2.1
     - Source
   * - Power at the workload, partition
     - 62.43 mW
     - 62.37 mW
     - partition sign-off
   * - Power at the workload, block
     - 288.6 mW
     - 288.6 mW
     - block sign-off
   * - Static drop, partition
     - 0.50%
     - 0.50%
     - partition sign-off
   * - Static drop, top, worse rail
     - 0.65% (VDD)
     - 0.72% (VSS)
     - block sign-off
   * - M at the slow, typical and fast corners
     - 548.8, 398.0 and 311.4 ps
     - 552.0, 399.0 and 311.9 ps
     - block sign-off, clocks
   * - Offsets at the slow, typical and fast corners
     - 101.2, 74.6 and 60.4 ps
     - 98.0, 73.5 and 59.9 ps
     - block sign-off, clocks
   * - Latest core_clk sink
     - 585.3 ps
     - 582.5 ps
     - own clock check
   * - Latest mgmt_clk sink
     - 233.3 ps
     - 185.0 ps
     - own clock check
   * - Partition clock pins
     - 356.7 to 358.1 ps
     - 356.9 to 359.1 ps
     - own clock check
   * - Partition's own tree
     - 191.7 ps
     - 196.7 ps
     - own clock check
   * - Skew across the block
     - 78.1 ps
     - 72.4 ps
     - own clock check
   * - Setup, slow corner
     - +8.6 ps (desc0_valid)
     - +11.6 ps (desc3_valid)
     - block sign-off
   * - Hold, fast corner
     - +3.6 ps (desc3_valid)
     - +4.3 ps (a fakeram7_256x32 address)
     - block sign-off
   * - Descriptor hold, fast corner
     - +3.6 ps (desc3_valid)
     - +8.8 ps (desc0_valid)
     - block sign-off
   * - Result setup against the constraint, slow corner
     - +75.2 ps
     - +126.8 ps
     - block sign-off
   * - Flat setup, slow corner
     - +2.6 ps (desc1_data[61])
     - +1.6 ps (desc3_data[4])
     - own flat timing check
   * - Flat hold, fast corner
     - +6.0 ps
     - +5.1 ps
     - own flat timing check
   * - Scan flops in the top, longest chain
     - 4,872, 686 flops
     - 4,872, 684 flops
     - own scan check

Release 2.2
===========

Release 2.2 keeps class 3, the switch's network control traffic, in queue 0.
The change is made in metal and via layers alone, with four spare cells of one
island in the partition and the metal revision ties at the top, on the routed
partition and block of release 2.1 (Kumara-MLFQ demoter specification,
Release 2.2). No cell is added, removed, moved or resized, so the outline, the
pins and their order, the macro placement, the supply grid and the clock plan
are release 2.1's.

What software sees
------------------

Two things change, and nothing else:

* Every result of class 3 carries queue 0 in bits [18:16], whatever its flow's
  count. Classes 0 to 2, every other result field, the latency of exactly 12
  cycles and the P12 registers that drive the result pins are as in release
  2.1.
* REVISION (0x0018) reads 0x00000101, base revision 1 and metal revision 1,
  where release 2.1 reads 0x00000100.

No register setting is involved, and the driver rules of Release 1.1 still
apply. Class 3's thresholds are still computed and can be read in THRESHOLD,
but they decide no queue. A driver that needs to know whether class 3 can be
demoted reads REVISION.

Masks
-----

The mask list (``make mask-list-LEVEL``, ``scripts/mask_list.py``) compares a
changed level's GDS with release 2.1's GDS of the same build, and it fails if
a layer below M1 differs. In release 2.2's release run (runs/release_2_2.rst),
as in the development build before it, it listed these layers:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Layers that differ from release 2.1
   * - mlfq_partition
     - M1, M2, M3, M4, M5, M6 and V1, V2, V3, V4, V5
   * - mlfq_demoter
     - M1, M2, M3, M4, M5, M6 and V1, V2, V3, V4, V5

No layer below M1 differs at either level, so release 2.1's base masks stay in
use, and the list names no layer above M6. One partition GDS serves all four
copies, and the block's GDS merges it, so the block's list covers the
partition's change as well as the top's own. The release run's lists are in
runs/release_2_2.rst.

Views and what stays equal
--------------------------

``make metal-handoff-mlfq_partition`` and ``make metal-handoff-mlfq_demoter``
write the views of the changed levels into
``build/handoff/mlfq_partition_metal/`` and ``build/handoff/mlfq_demoter_metal/``,
with the same files as release 2.1's (see Deliverables). These are the views
that release 2.2 hands off. The block's GDS contains the changed partition, and
the block's views are timed on the changed partition's hand-off Liberty views.
``build/handoff/mlfq_partition/`` and ``build/handoff/mlfq_demoter/`` of the
same run hold release 2.1's views, the base of the change, so take care not to
hand those off as release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 26 40 34

   * - Item
     - Against release 2.1
     - Checked by
   * - LEF abstracts of both levels
     - equal byte for byte
     - ``make metal-handoff-LEVEL``, which stops on a difference
   * - Pins, pin order, outline and base layers of both levels
     - equal to the level's release 2.1 DEF of the same build
     - sign-off's frozen check in the metal configuration of each level
   * - Cells of both levels
     - none added, removed, moved or resized
     - sign-off's goals in the same configurations
   * - Routed start of the change
     - equal to the base digest committed at release 2.1
     - ``make metal-layout-LEVEL``, before it changes anything

The block's pins and outline are therefore release 2.1's, and you can put
release 2.2's block where release 2.1's stood without moving anything in the
chip.

The change has no port path. The queue gate stands between the P8 and P9
registers inside each partition, and the top's change is on tie nets that carry
no timed path. Every other net keeps its route, because only the changed nets
are routed. The GDS, the netlists, the SPEF, the SDC and the Liberty views are
new all the same, because routes changed, so time the chip again with them.
The models are made as release 2.1's are, and ``make metal-check-liberty``
holds every setup, hold and clock-to-output arc of the slow and fast models of
both changed levels within 2 ps of the level's own timing, the block's on the
changed partition's models. Its figures are in runs/release_2_2.rst.

Building release 2.2
--------------------

``make signoff`` builds release 2.2 in a clean checkout of its release commit,
with a copy of the locked limits beside it. It first builds, signs off and
hands off release 2.1's levels, as for release 2.1, and then makes the change:

1. ``make metal-handoff-mlfq_partition`` patches a copy of the sources with
   eco/control_class/, synthesizes the patched RTL, compares the rebuilt
   partition with its committed base digest, makes the change, writes the
   final views and the hand-off views and compares the LEF with release 2.1's.
2. ``signoff`` runs the partition's metal configuration.
3. ``make metal-handoff-mlfq_demoter`` does the same for the block, on the
   changed partition's GDS and hand-off views.
4. ``signoff`` runs the block's metal configuration.
5. ``make metal-checks``, ``make metal-mutants`` and ``make
   metal-check-liberty`` run the own checks (the island, register file clock
   edge and bank activity checks among them), the mutants of the change and
   the Liberty checks of both changed levels.

If a rebuilt level differs from its committed base digest, the run stops
before that level is changed, and no view of release 2.2 is written for it.
What the sign-off configurations and the own checks hold the changed levels to
is in the Kumara-MLFQ demoter specification (Release 2.2).

Open items
==========

Release 2.2's release run at commit 2a99b40, with its sign-off verdicts and
the results of its own checks, is recorded in runs/release_2_2.rst. It gave
``SIGNOFF PASS`` at all four configurations, and every own check passed. The
items below were found in the development build and the release runs of
release 2.2 and in release 2.1's release run, whose layouts release 2.2 keeps
below M1.

Items of release 2.2
--------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Figure and cause
   * - Figures of the development build
     - Some figures of release 2.2 in these documents were first taken from
       the development build, which ran the change on release 2.1's release
       build. The release run's changed DEFs and netlists equal that build's
       byte for byte, and its figures are in runs/release_2_2.rst.
   * - Long revision net at the top
     - The TIEHI net of REVISION bit 0 runs from the tie at about
       (51.5, 18.4) um to the read mux gate at about (100.4, 47.3) um. The
       revision pairs were placed at the read_data flops, which the island
       check measures, while synthesis put the bit's mux gate elsewhere. It
       is one net within the top's goal of 20 rerouted nets.
   * - Island 19 in use
     - The change takes the NAND2, both AND2 and the AO22 of the partition's
       island 19, so that island has none of these left for a later fix near
       the P9 queue logic. The island check of the changed partition holds
       the island's other 12 cells and the other 27 islands whole; which
       island was nearest is given by the ECO's log alone.
   * - Seed of the regport run
     - The threshold hold part of regport uses seed 2428 in the patched
       testbench. With 2427, one class of one swap in partition 3 was told
       apart by a single result once class 3 no longer told the threshold
       sets apart, so release 2.2's regport stimulus differs from release
       2.1's.

Items that stand from release 2.1
---------------------------------

None from sign-off or from the project's own checks. Release 2.1's release run
at commit 16e0824 gave ``SIGNOFF PASS`` at the partition (29 checks) and at
the block (30 checks) with the release bars, ``record`` judged, every own check
passed, the island checks of both levels among them, and both Liberty checks
passed (runs/release_2_1.rst). ``signoff/pending`` lists nothing. These
weaknesses are known:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - Figure and cause
   * - Thin descriptor setup
     - +1.6 ps at the slow corner on desc3_data[4] into u_partition3 in the
       flat timing check, against +2.6 ps in release 2.0. Block sign-off,
       which times the partitions through their models, reads +11.6 ps on
       desc3_valid. The descriptors want the partition pins late for setup
       and early for hold, and the clock plan's 360 ps bounds the pins, of
       which the latest now comes at 359.1 ps.
   * - Thin hold margins
     - +4.3 ps at the fast corner in block sign-off and +5.1 ps in the flat
       check, both from a histogram SRAM's address register to its
       fakeram7_256x32 (u_histogram.g_class[3].g_bank[1], addr_in[2]), a
       path that rests on the macro's typical-only view. +6.0 ps on
       reg_wdata[9] and +8.8 ps on desc0_valid at the fast corner in
       sign-off, +12.2 ps on desc0_valid in the flat check. The descriptors'
       and the register port's hold is timed with a minimum input delay of 0
       from the mean register arrival of their clock, so it counts neither
       the offset nor the sender's clock-to-output time.
   * - Recorded corner ratios
     - The constraints record 0.727 and 0.572, the recording run's layout
       has 0.723 and 0.565, so sign-off's one-corner sessions hold the
       results about 3 and 5 ps longer than needed.
   * - IR drop margin
     - 0.70% and 0.72% against 2.0% at the top, 0.50% against 1.0% in a
       partition. The top's worst point moved from a fakeram7_256x32
       (0.65% in release 2.0) to a clock buffer of the strip. A shift of one
       M7 strap by 40 to 48 nm moved one rail to 1.47% in an analysis of
       release 1.0's grid at 621 mW, which was measured on that grid only
       and not repeated for release 2.0 or 2.1.
   * - Typical-only macro views
     - Every figure on a path through a fakeregfile_64x64 or a
       fakeram7_256x32 is an estimate, the block's worst hold path
       included.
   * - Register file power
     - A register file draws 2.85 mW at the workload (57.0 mW for a
       partition's 20 in partition sign-off), 1.65 mW of it from its
       typical Liberty view and 1.2 mW that sign-off adds for each
       fakeregfile_64x64. The model charges the same energy for every rclk
       and wclk edge whatever the enables do, and the gates save power only
       by removing edges, so the partition's 62.37 mW and the block's
       288.6 mW rest on the model's clock pin energy.
   * - Reset arcs of the models
     - The resets' arcs are the model writer's and are not compared with
       the layout. Time the resets by the hand-off SDC's set_max_delay.
   * - What the Liberty checks leave out
     - They compare the setup, hold and clock-to-output arcs of the slow and
       fast models. The typical models, the transition tables, the pin
       capacitances and the scan and reset arcs are not compared.
   * - DRC on a sample
     - Sign-off's DRC ran on 36 of the partition's 126 windows and 156 of
       the block's 780 in the recording run, as in every run.
   * - Recording run, not release run
     - Every figure of release 2.1 above is the recording run's. The base
       digests that release 2.2 checks against were written by the release
       run and are committed in runs/base_digest/.
