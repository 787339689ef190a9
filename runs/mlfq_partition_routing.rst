Partition routing
=================

The partition was taken from the clock tree of ``mlfq_partition_clock_tree.rst`` through
global route with timing repair and antenna repair, detailed route and filler cells
(``make route-mlfq_partition``), then through the final report and the GDS merge
(``make final-mlfq_partition``), on 8 threads. Signals route on M2 to M6, and the supply
pins are the M6 straps. The final files are:

=================================================  ==========================================
File                                               Content
=================================================  ==========================================
``build/mlfq_partition/final/mlfq_partition.def``  written before parasitics are extracted
``build/mlfq_partition/final/mlfq_partition.gds``  the kit's layer map, cells as instances
``build/mlfq_partition/final/mlfq_partition.v``    without taps and fillers
=================================================  ==========================================

The GDS merge allows the register files' empty layout (``GDS_ALLOW_EMPTY = fake.*``).
Fillers are ``FILLER`` and ``FILLERxp5`` cells alone, since decap cells placed after
routing can break spacing to the wires. ASAP7 has no antenna rules, so the repair found
nothing at either pass.

Global route overflow
---------------------

The first route, with the platform's 25% reserve on every layer, ended with an overflow of
736 tracks, 733 of them horizontal on M6::

    M6              179271         72601           40.50%             2 /  0 / 733
    [INFO GRT-9011] Tightest area (55.9, 52.4) (58.1, 54.7) um: 107% of what detailed routing can fill

M6 is the only horizontal layer over the register files (their obstructions cover M1 to
M4), so every net between two channels crosses a column on it. Nearly all of the overflow
lay over column 4, between channel B and channel C. Detailed routing still ended with no
violations, so the reserve, not the tracks, was short. ``flow/mlfq_partition/route_layers.tcl``
sets the reserve before global route from ``ROUTE_LAYER_ADJUSTMENTS``:

=======================  ==========  ===========  ==============
Reserve                  Overflow    DRC          Setup WNS (ps)
=======================  ==========  ===========  ==============
25% on M2 to M6          736         0            +26.9
M6 at 10%                16          0            +32.3
M6 at 0%                 1 (M3)      0            +51.7
M2 to M5 at 20%, M6 0%   0           0            +52.1
=======================  ==========  ===========  ==============

The last setting routes with no overflow after the first pass, the repairs and the
incremental passes.

Timing after route
------------------

With the shorter clock tree (``CTS_TREE_ARGS``) the routed partition reads, with extracted
parasitics read at each corner:

======  ==============  ========  =============  ========
Corner  Setup WNS (ps)  TNS (ps)  Hold WNS (ps)  TNS (ps)
======  ==============  ========  =============  ========
slow    +25.3           0         +29.0          0
fast    +236.3          0         +11.3          0
======  ==============  ========  =============  ========

The worst setup path runs from ``u_table.entry_error[4]`` to the P6 best count, and the
worst hold path from a way's bank select to an entry count. No ECO was needed. Clock
latency is 181.7 to 239.0 ps at the slow corner with derates (skew 57.3 ps) and 98.4 to
135.5 ps at the fast corner (skew 37.1 ps). Detailed routing ended with no violations.

The layout has 16,218 cells without taps and fillers (2,687 um2 with the taps, 2.2%
SLVT) and 83,603 fillers. The floorplan check still passes all 15 items. The picture is
``mlfq_partition_routed.png`` (``make picture-routed-mlfq_partition``), and ``make
equiv-mlfq_partition`` proves the routed netlist, scan stitched, equal to the RTL with the
scan enable held at 0.

Sign-off of the layout
----------------------

``signoff run signoff/mlfq_partition.toml --only`` with the layout and timing groups, on
these final files, passed placement, macros, grid, routing, lvs, drc, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions (antenna: not applicable). It
read setup slack of +33.9 ps and hold slack of +11.2 ps. The drc deck ran on 36 of the
126 windows, and the 18,997 markers of the rules that stock blocks break too were not
judged.

Not checked
-----------

Power, IR drop and the function, logic and project groups of sign-off were not run on
this layout. The final report's own estimate of the drop, with the flow's default
activity and 5.8 mW for each register file, is 7.73 mV on VDD (1.23%) and 6.31 mV on VSS
(1.00%), against 1.03% on the four-column floorplan in ``mlfq_partition_power_grid.rst``.
The worst point is the end of a row beside column 2 (22.14, 48.87 um), and the figure
stays the same with the register files' power set to zero (total 134 mW falls to 18 mW),
so it comes from the grid's reach into that row, not from the macros' overstated power.
That is over the 1.0% that the specification gives a partition, and it is not mended. The register files have only a typical view, so paths through them are
estimates at the slow and fast corners.
