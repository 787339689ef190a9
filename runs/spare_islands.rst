Spare islands
=============

Release 2.1 places spare islands after global placement at both levels
(specification, Spare cells). The first builds of the island step met the 20 um reach
at placement but not always after routing, and moved the descriptor and scan ports'
margins in the own flat timing check by more than those margins hold. Each row below is
a build of both levels from synthesis to GDS, followed by ``make check-islands-LEVEL``
and ``make check-flat-timing`` on the routed layouts. The flat figures are the worst
setup at the slow corner and the worst hold at either corner, across the partition
boundaries included.

.. list-table::
   :header-rows: 1
   :widths: 8 34 12 12 12 22

   * - Build
     - Change
     - Islands, partition and top
     - Farthest cell, routed
     - Flat setup, slow
     - Flat hold
   * - A
     - first island step (commit a0cac47), strip only, the band north of the
       partitions left out
     - 26, 55
     - 44.31 um (top)
     - -3.7 ps
     - not read
   * - B
     - rows beside the pins covered, the band included, partition tree built
       balanced (commit 8e2ce71)
     - 28, 67
     - within 20 um, but the revision ties 23.9 to 26.4 um from the read data
       flops
     - -3.6 ps
     - +2.6 ps (fast)
   * - C
     - B with the revision ties placed at the read_data flops of bits 7 to 0
     - 28, 67
     - 25.06 um (six repair buffers in the strip's east span)
     - +7.1 ps
     - +8.6 ps (fast)
   * - D
     - C with every fourth row of the top covered every 2 um
     - 28, 91
     - 19.06 um (partition), 14.96 um (top)
     - +1.6 ps
     - -6.0 ps (slow, scan_in[35])
   * - E
     - D with the routed ECO's scan input hold margin (commit 5377af5)
     - 28, 91
     - 19.06 um, 14.96 um
     - +1.6 ps
     - +5.1 ps (fast)

Build A is the island step as first written. The top's clock tree and routing stages
add hold and slew buffers after the islands stand, and 51 of them, on the result3 nets
at x = 342 to 356 um, lay 21 to 44 um from an island. The flat check failed on
desc3_data[94] into u_partition3/u_intake.p1_tuple[38]. The partition's tree builder
had answered the islands with a deeper tree (163 buffers, level 6, latency 234.2 to
250.9 ps against 223 buffers, level 5, 213.1 to 228.6 ps without islands), shaped for
skew on purpose. It clocked the intake registers 23 ps later on average (509.2 against
485.9 ps at the slow corner), and the partition's input hold repair followed with one
more buffer on each descriptor input::

    u_partition3/u_intake.p1_tuple[38]$_DFF_P_/CLK   clock network delay 490.2 ps
    data arrival 1396.1 ps, required 1392.4 ps       slack -3.7 ps

Build B covers the row beside every signal pin and the band, and builds the partition's
tree balanced (CTS_SKEW_ON_PURPOSE = 0), which gave 188 buffers, level 5, 209.8 to
223.6 ps. The flat check still failed, by another route. The balanced tree clocks the
partition's intake registers early against its own mean, so the partition padded its
descriptor inputs less (492 hold buffers in its north rows against 545 in release 2.0),
its models' descriptor hold arcs grew by 9.0 ps on average at the fast corner, and the
top's tree stage put in 1,273 hold buffers at 678 endpoints against release 2.0's 861
at 451, in larger cells. The revision ties stood at the centre of the read mux's
drivers, which lay 30 um east of the read_data flops.

Build C places the ties at the read_data flops of bits 7 to 0. The flat check passed,
and six slew and hold buffers that repair had put on long nets over the strip's empty
east span, up to 25.06 um from an island, failed the island check.

Build D covers every fourth row of the top every 2 um (SPARE_ISLAND_ROW_PITCH), so that
a buffer on any row of the strip finds an island, which took the top from 67 to 91
islands. The flat check then failed hold at the slow corner on the scan input of
chain 35, whose head flop stands late in the strip's tree::

    scan_in[35] -> u_epoch_scan.g_target[0].stored[63]$_DFF_P_/SI
    data arrival 602.1 ps, required 608.1 ps         slack -6.0 ps

The block's own timing saw every hold path with at least 19.2 ps to spare at the slow corner, because the flat check
counts the scan inputs from the mean register arrival of the whole block, partitions
included, which is earlier than the top's alone.

Build E repairs the core scan inputs' hold in the routed ECO as if they launched
80 ps earlier (ECO_SCAN_HOLD_MARGIN) and then restores the constraint. Both checks
passed. The flat descriptor setup of +1.6 ps at the slow corner is thinner than
release 2.0's +2.6 ps and is listed among the open items of the integration guide.

Builds A to E ran in the project's worktrees at 8 flow threads. Build A's figures are
from its own build folder, and builds B to E from the check logs of each build. The
flat check of build A was read from its report, and its island check was not run on
the band, which it did not cover.
