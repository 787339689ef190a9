Partition power grid
====================

The grid has M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um at a pitch of
5.4 um, and supply pins on the M6 straps. A macro grid puts M5 straps at a pitch of 2.16 um
over each register file, whose supplies are M4 stripes across its width. The drop was
estimated by the layout tool on the clock tree database of the partition, from the M6 pins, at the
slow corner with the flow's default activity.

The first estimate warned that most banks had supply metal that no via reached::

    [WARNING PSM-9101] Net VDD: 16 pin(s) of blocks have metal that no wire or via joins to
    a source, most of all u_table.g_way\[0\].g_bank\[0\].u_sram.u_macro/VDD (5.6 % of its area).

The macro grid's straps ran from the second VDD stripe of each bank to the last, so the
lowest of its 18 VDD stripes had no via. They stopped there because of the halo given to the
macro grid. Without the halo the straps reach the lowest stripe and the warning is gone.

=====================  ===========  =============
Grid                   Worst drop   Warning
=====================  ===========  =============
macro grid with halo   11.5 mV      PSM-9101
macro grid, no halo    6.5 mV       none
=====================  ===========  =============

Against 0.63 V, the drop fell from 1.83% to 1.03% of the supply. The specification allows
1.0% inside a partition.

Both estimates count 116 mW for the 20 register files, 5.8 mW each from their Liberty view,
where the specification gives 1.2 mW each, so they overstate the drop near the banks. The
sign-off drop, with its own sources and the testbench's activity, was not run.
