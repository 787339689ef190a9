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

Each figure below names the run that made it. A figure marked (plan) is a
target of the current clock and supply plan that has not been measured on a
layout yet.

Deliverables
============

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``,
``build/handoff/mlfq_demoter/`` for the block and
``build/handoff/mlfq_partition/`` for the partition. Every view is written from
the level's final routed database, one corner per session. The block's GDS
contains the partitions, so the block's folder is all you need to place it.
The partition's folder lets you check the block level by level.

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
They come from the DIEAREA and component lines of the block's routed DEF of
run Q (Demoter block: clock tree and routing) and of the partition's routed
DEF (Partition routing).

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
west edge, from run Q's DEF. The descriptor pins of partition N stand straight
above the partition's own descriptor pins, desc_valid at the west end and
desc_data[0] to desc_data[143] after it, about 0.58 um apart. The result pins
stand below the partition's result pins. The west pins are 0.288 um apart
(six M4 tracks), in the order of the table from the south, with each chain's
scan_in beside its scan_out.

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
     - 18 straps each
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
and clock gates hangs behind delay cells of its own, and each histogram SRAM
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
     - the partition pins' mean plus the partition's mean insertion (210 ps
       slow, 117 ps fast), at most 40 ps later at the slow corner

The tree that follows these rules has these figures at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - Figure
     - Value
     - Run
   * - Partition clock pins
     - 330 to 360 ps (plan)
     -
   * - Partition's own tree, clock pin to registers
     - 181.7 to 239.0 ps
     - routed partition, read for run Q
   * - Partition port registers (P1 and P12)
     - about 550 to 570 ps (plan)
     -
   * - Latest flop or macro clock pin, before derate
     - at most 609 ps (plan)
     -
   * - Skew across the block
     - at most 120 ps (plan)
     -
   * - Mean register arrival M
     - about 565 ps (plan)
     -

At the other corners the constraints take the neighbours' figure as 650 ps
scaled by the block's own ratio of insertion at that corner to the slow one,
because the neighbours are built in the same process and balanced to the same
figure. The ratios of 0.725 (typical) and 0.568 (fast) were measured on run Q
with sign-off's parasitics. The flow passes its measured slow insertion
instead, so the ratios follow the tree that is built. Your parser and traffic
manager must keep their boundary flops at these figures too.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Corner
     - Neighbours' boundary flops
     - Block's mean register arrival M
     - Offset (neighbours' figure less M)
   * - slow
     - 650 ps
     - about 565 ps (plan)
     - about 85 ps (plan)
   * - typical
     - about 471 ps (plan)
     - about 410 ps (plan)
     - about 62 ps (plan)
   * - fast
     - about 369 ps (plan)
     - about 321 ps (plan)
     - about 48 ps (plan)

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
     - input delay 380 ps + (650 ps - M), about 465 ps at the slow corner
       (plan)
     - minimum input delay 0
   * - resultN_valid, resultN_data
     - core_clk
     - output delay 475 ps
     - minimum output delay -(650 ps - M), about -85 ps at the slow corner
       and -48 ps at the fast corner (plan)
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
  which leaves the traffic manager 475 ps + (650 ps - M), about 560 ps at the
  slow corner (plan), for its wire, input logic and setup.
* Its path from the pin to each boundary flop covers that flop's hold time.
  The block holds a result at its pin until the neighbours' figure after the
  edge, and no longer.
* It takes result_data only while result_valid is 1. Each accepted descriptor
  gives exactly one result 12 cycles after it was sampled.

Supplies
========

The block's supply pins are its M9 straps. They run the whole height of the
block and carry its VDD and VSS. The figures are from run Q's DEF.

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
     - 18
     - 1.6 um
     - 21.6 um
     - 8.928 to 376.128 um
   * - VSS
     - M9
     - 18
     - 1.6 um
     - 21.6 um
     - 5.728 to 372.928 um

Inside the block the partition's grid has M1 and M2 rails, M5 and M6 straps and
finer M5 straps over the register files, whose supplies are M4 stripes. Its
supply pins are its M6 straps. The top adds its own M1 and M2 rails and M5 and
M6 straps in the strip, and M7 straps that join the partitions' M6 pins to the
M8 and M9 grid. Over the partitions the M8 straps stand at a 10.8 um pitch
(plan), twice as dense as in run Q, because the register files draw most of
the block's current there.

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
     - 0.61%
     - partition sign-off
   * - Top, from the M9 straps, VDD
     - 2.0%
     - within 2.0% (plan)
     -
   * - Top, from the M9 straps, VSS
     - 2.0%
     - within 2.0% (plan)
     -

The drop is computed with 1.2 mW for each fakeregfile_64x64 and 1.6 mW for
each fakeram7_256x32 added to the power that the macros' Liberty views give.
The block draws 621.2 mW at the sign-off workload, 618.8 mW of it in the macros
and the partitions (block sign-off of run Q). Both rest on the macros'
typical-only views and are estimates.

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
counts are from the scan check of Own checks on the routed layouts and agree
with the scan flops in run Q's DEF (4,869 in the top, 3,399 in each
partition).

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
     - 680 to 684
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
the acknowledge back through two-stage synchronizers, so the number of cycles
to reg_ack is not part of the interface. The protocol and the register map are
in the Kumara-MLFQ demoter interface (Register port).

How the views were made and what they leave out
===============================================

* The macros have typical-only timing views, which the flow uses at every
  corner with 10% derates. Every figure on a path through a fakeregfile_64x64
  or a fakeram7_256x32 is an estimate until the kit gives slow and fast views.
* The macros have no layout, so the GDS leaves them empty, and DRC and LVS
  take them as their LEF pins.
* At the block level the partitions are timed through their own Liberty
  views. The block's sign-off does not time the paths inside the partitions
  from the block's clock pin. The project's own flat timing check does, and
  its misses are listed below.
* The Liberty views are timing models of the ports, without the block's
  internal paths, written with the source latency set to 0.
* The SPEF comes from the flow's extraction. Sign-off extracts with its own
  settings, which read the clock trunk about 3% slower, and its timing
  differed from the flow's by 5 to 8 ps on run N.
* The IR figures are static drop only, with the feed assumption of Supplies.

Open items
==========

The block is not signed off. These items are open in sign-off's list of open
items (``signoff/pending``).

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - Item
     - Figure
     - Run
   * - Descriptor setup
     - 82 descriptor inputs miss setup at the slow corner by up to 4.5 ps
       (86.5 ps in all), hold met. A rebuild from a clean checkout missed by
       up to 28.5 ps on 490 descriptor endpoints and hold by up to 0.2 ps on
       10 of them at the fast corner.
     - run Q, clean rebuild
   * - Top to partition clock pins
     - 265.4 ps at the slow corner by the own clock check against 250 ps,
       246.9 to 250.0 ps by the flow's timer. Insertion 514.6 ps, skew
       72.6 ps, 23.7 ps inside a partition, 2.3 ps of spread at the partition
       pins, all within budget.
     - own clock check
   * - Flat timing
     - Setup misses by 16.8 ps on result3_data[9] and by 8.3 ps on
       desc3_data[91] at the slow corner, hold by 5.3 ps on desc3_valid at the
       fast corner. The registered partition-to-top interface meets, setup at
       least 178.9 ps and hold at least 29.1 ps.
     - own flat timing check
   * - Static IR drop, VDD
     - 6.91% (48.4 mV) against the top's 2.0%, worst over u_partition0
     - block sign-off
   * - Static IR drop, VSS
     - 6.50% (45.5 mV), worst over u_partition3
     - block sign-off
   * - Clean rebuild equivalence
     - The block rebuilt from a clean checkout differs from its synthesized
       netlist at u_histogram.g_class[3].g_bank[1].u_sram.u_macro/wd_in[29].
       The layout of run Q is proven equal to the RTL. A clean rebuild must
       not be handed off until the cause is found.
     - clean rebuild, run Q
