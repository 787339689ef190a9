Own checks on the routed partition and the top's clock tree
===========================================================

The own checks of ``scripts/`` ran with the scripts of commit 2477161 on the newest
layouts that existed together: the routed partition and the top after its clock tree step.
Both levels were being rebuilt at the time, so the inputs were copied into
``build/checks/inputs/`` first, and the make targets were given those copies.

==============  ==========================================================================
Level           Inputs
==============  ==========================================================================
partition       ``final/mlfq_partition.def`` and ``.v``, extracted ``6_final.spef``, and
                the synthesized netlist of the same run
top             ``4_cts.def``, from which ``layout_views.tcl`` wrote the netlist and a
                placement estimate of the parasitics, and the synthesized netlist of the
                same run
==============  ==========================================================================

The runs took the form below, with each ``CHECK_*`` variable pointing at a copy::

    make check-scan-mlfq_partition ... check-flat-timing \
        CHECK_NETLIST_mlfq_partition=... CHECK_SPEF_mlfq_partition=... CHECK_FROM_mlfq_demoter=4_cts ...

Results
-------

==============================  ======  ===================================================
Check                           Result  Figures
==============================  ======  ===================================================
scan, partition                 pass    8 chains of 424 and 425 flops
scan, top                       pass    40 chains: 32 through the partitions (424 and 425),
                                        7 of 680 to 684 on ``core_clk``, 1 of 85 on
                                        ``mgmt_clk``
reset from X, partition         pass    RTL and synthesized netlist, 204 edges each
reset from X, top               pass    RTL and synthesized netlists, 421 edges each
clocks                          FAIL    to the partition pins 348 ps, skew 218 ps
flat timing                     FAIL    setup -20.5 ps (slow), hold -51.7 ps (fast)
SLVT share, partition           pass    533 of 16,336 cells (3.3%)
SLVT share, top                 pass    2,132 of 87,052 cells (2.4%), the four partitions
                                        counted cell by cell
==============================  ======  ===================================================

Every scan chain shifted its random stream out after exactly its length, 100 bits a chain,
with the polarity that the trace predicted, in four states from X. At the top the
partitions were simulated from their routed netlist inside the top's netlist. Every scan
flop of both levels lies on a chain, and no chain ends on a synchronizer's first stage.
The reset check also passed on the routed partition netlist and the top's clock tree
netlist.

Clocks
------

Figures in ps, from the block's ``core_clk`` pin, without derates. Both modes give the same
tree.

======  ======  =========  ==========  ==========  =====  ===========  ==========
Mode    Corner  Insertion  To the      Inside a    Skew   Skew inside  Pin spread
                                       partition          a partition
======  ======  =========  ==========  ==========  =====  ===========  ==========
Limit           650        250         360         120    60           30
func    slow    634.3      347.7       227.9       218.2  23.5         2.7
func    fast    418.4      290.9       127.6       155.6  19.0         2.6
shift   slow    634.3      347.7       227.9       218.2  23.5         2.7
shift   fast    418.4      290.9       127.6       155.6  19.0         2.6
======  ======  =========  ==========  ==========  =====  ===========  ==========

The misses are the path to the partition pins and the skew across the block, at both
corners. The top's tree reaches the four partition pins within 3 ps of each other, but 98 ps
after the 250 ps that the budget leaves for it at the slow corner, and 41 ps after it at the
fast one. The spread across the block comes from the histogram SRAMs, whose clock pins
span the whole range at the slow corner, with the top's own flops between them::

    clocks: func slow: latest u_histogram.g_class[2].g_bank[1].u_sram.u_macro/clk at 634.3 ps,
        earliest u_histogram.g_class[2].g_bank[0].u_sram.u_macro/clk at 416.1 ps, late arrivals

The insertion meets 650 ps, set by that SRAM at 634 ps. The partition flops arrive by
576 ps, because the partition's own tree takes 228 ps of its 360.

Flat timing
-----------

Worst slack in ps, with the derates of the block's constraints.

======  ======  ======  ======  ==============  ==============  ==============
Mode    Corner  Setup   Hold    Into a          Out of a        Registers into
                                partition,      partition,      a partition,
                                setup / hold    setup / hold    hold
======  ======  ======  ======  ==============  ==============  ==============
func    slow    -20.5   0.3     -10.4 / 48.0    -20.5 / 14.5    68.3
func    fast    182.8   -51.7   216.5 / -51.7   182.8 / 11.0    -51.7
shift   slow    45.6    0.3     6247 / 48.0     6261 / 14.5     68.3
shift   fast    464.6   -51.7   6567 / -51.7    6596 / 19.4     -51.7
======  ======  ======  ======  ==============  ==============  ==============

The setup misses are port paths at the slow corner: from a partition's result register to
``result0_data[5]``, and from ``desc3_data[0]`` into the partition's first stage. The
registered interface between the top and the partitions meets setup with 133 ps into the
partitions and 158 ps out of them. The hold miss is on that interface, at the fast corner::

    flat: func fast: registers_into hold  -51.7 ps  u_broadcast.g_partition[1].stored_value[10]$_DFF_P_
        to u_partition1/u_control.thr_value_q[10]$_DFF_P_

The top repaired hold against the partition's timing views, which were written from an
earlier clock tree of the partition, while the flat run sees the routed partition and
placement parasitics at the top. Flat timing will have to be repeated once the top is
routed before this miss can be given a cause.

Before the top's clock tree
---------------------------

The same checks ran earlier on the top's ``3_place.def``, with the partition's
``4_cts.def`` and placement estimates at both levels. The top's clock was then a single
net from the port, and the checks show what the tree step changed.

=====================================  ===============  ===============
Figure (func, slow)                    Top at 3_place   Top at 4_cts
=====================================  ===============  ===============
Insertion (ps)                         9,915            634
Up to the partition pins (ps)          7,127            348
Skew across the block (ps)             7,599            218
Partition pin spread (ps)              4,756            2.7
Flat setup WNS (ps)                    -8,183           -20.5
Flat hold WNS (ps)                     -6,476           0.3
=====================================  ===============  ===============

Not checked
-----------

The top is not routed, so its parasitics are placement estimates, and its figures will
move. The partition's views at the top are not those of the routed partition. ``mgmt_clk``
is timed in the flat run but its tree is not held to a budget. The clock figures leave out
the on-chip derates. The reset benches send no traffic, so X from data paths is not
looked for.
