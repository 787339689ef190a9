Partition floorplan at 63%
==========================

The floorplan of runs D and E (``mlfq_partition_placement.rst``) stood the 20 register
files in four columns of five. Their 140 um stack set the partition's height, and the
block's 2:1 then set its width, so cells and macros filled only 41.6% of the core. The
specification asks for 63% at the start and a block of about 2:1, which the four columns
cannot give together.

Outline
-------

The banks now stand in five columns of four, so the stack is 4 x 28.08 = 112.3 um tall.
``flow/mlfq_partition/floorplan.tcl`` sizes the core from the synthesized netlist, each
plain flop counted at the size of its scan twin:

==========================================  ============
Cells, with the flops at scan size          2,247 um2
Register files (20 x 234.08 um2)            4,682 um2
Core at 63%                                 10,997 um2
==========================================  ============

The block stands the four partitions side by side with 10 um channels, under a band of
4.32 um for the descriptor port buffers and above the 56 um of the gap and the SRAM strip,
so its width is 4 w + 30 um and its height h + 60.32 um. The height that keeps this at 2:1
with that core gives a die of 87.912 x 130.680 um (core 85.752 x 128.520 um) and a block
of 381.6 x 191.0 um. The bands above and below the stack only need 6 um each now
(``CORE_BAND_LEAST``), since most logic sits in the channels.

Macros
------

``flow/mlfq_partition/macros.tcl`` places the columns from west to east as follows. Every
pin edge (all pins on the west edge of the master, on M4) faces a logic channel, and the
three channels share the width that the macros leave: 14.26 um for A and B, and 14.36 um
for C, which takes the remainder of the site grid.

======  ===========  ===========  ==============================================
Column  x (um)       Pins face    Banks
======  ===========  ===========  ==============================================
1       1.08         east (MY)    bank 0 of ways 0 to 3, one way a row
2       23.70        west (R0)    bank 1 of ways 0 to 3, across channel A
3       33.14        east (MY)    bank 0 of ways 4 to 7, back to back with 2
4       55.75        west (R0)    bank 1 of ways 4 to 7, across channel B
5       78.47        west (R0)    ways 8 and 9, both banks in adjacent rows
======  ===========  ===========  ==============================================

Column 5 faces channel C, which lies behind column 4. Rows and the stack's foot stay on
the 2.16 um grid of the cell rows and M4 tracks, from 9.72 to 122.04 um. Pins, power grid
and the macro grid without halo are unchanged.

Result
------

``make place-mlfq_partition`` and ``make check-floorplan-mlfq_partition`` (with
``--columns 5``) on the partition RTL of commit f7a2853, 8 threads:

======================  ======================  ======================
                        Four columns (run E)    Five columns (run F)
======================  ======================  ======================
Die (um)                103.6 x 166.3           87.9 x 130.7
Utilization             41.6% (floorplan)       62.9% (floorplan), 64.5% (check)
Setup WNS (ps)          +54.7                   +59.2
Hold before repair      -15.8                   -8.3
Global place overflow   0.099                   0.0996
Floorplan check         15 of 15                15 of 15
======================  ======================  ======================

The check measures utilization as cells without taps and fill, plus macros, over the core
box, on the placed design. With the scan port buffers of ``mlfq_partition_views.rst`` the
same floorplan placed at +56.5 ps, and the check still passes all 15 items at 64.5%. The
picture is ``mlfq_partition_placed.png``.

Not checked
-----------

The block outline rests on the band and strip heights of the top's settings at the time
(4.32 um and 46 + 10 um). The top was not placed on this partition here.
