Own checks on the routed layouts
================================

Release run
-----------

``make -k checks`` ran at the end of the release run (``runs/release_1_0.rst``, commit
5e7d983) on the final layouts that the same run had built and signed off, with the top's
and the partition's parasitics extracted from their final DEFs in OpenROAD, as sign-off's
are. Every check passed.

==============================  ======  ===================================================
Check                           Result  Figures
==============================  ======  ===================================================
scan, partition                 pass    8 chains, 424 and 425 flops, 3,399 flops on chains
scan, top                       pass    40 chains, at most 684 flops, 4,869 flops on
                                        chains, the partitions simulated in 4 copies
reset from X, partition         pass    RTL and routed netlist, 204 edges each
reset from X, top               pass    RTL and routed netlists, 421 edges each
clocks                          pass    every budget in func and shift at both corners
flat timing                     pass    setup +2.7 ps, hold +10.2 ps
SLVT share, partition           pass    361 of 16,218 cells (2.2%)
SLVT share, top                 pass    1,444 of 87,585 cells (1.6%)
==============================  ======  ===================================================

Clock figures in ps, late arrivals before derate, the early figure after the slash where
the check reads both (func and shift give the same tree)::

    clocks: mode  corner | core_clk insertion | skew | block pins latest | block pin spread | block tree | skew in a block | top skew | interface skew | mgmt_clk insertion | mgmt_clk skew
    clocks: func  slow   | 584.0 | 62.2 | 358.1 | 4.3 | 207.1 | 24.9 | 25.6 | 53.3 | 234.1 | 12.0
    clocks: func  fast   | 353.6 | 47.1 | 234.0 | 3.5 | 119.6 | 20.4 | 25.0 | 33.9 | 124.6 | 5.5
    clocks: limit        | 609 | 120 | 360 | 30 | 245 | 60 | 120 | 60 | 609 | -

Flat timing in ps::

    flat: mode  corner | setup | hold | into setup | into hold | out_of setup | out_of hold | registers_into setup | registers_into hold | registers_out_of setup | registers_out_of hold
    flat: func  slow   | 2.7 | 28.2 | 2.7 | 105.2 | 43.1 | 72.1 | 213.2 | 127.4 | 155.8 | 122.3
    flat: func  fast   | 213.6 | 10.2 | 292.2 | 14.0 | 213.6 | 46.8 | 568.0 | 23.2 | 514.8 | 66.4

The worst flat setup path is a descriptor, ``desc1_data[115]`` to
``u_partition1/u_intake.p1_tuple[3]``, at the slow corner. The flat session counts the
partitions' registers into its M (534.5 ps against the block's 556.1 ps), which leaves the
absolute port times at the slow corner as they are and makes its fast-corner result hold
the stricter (specification, Timing budgets).

Against the first pass below, the clock check passes where it missed the partition pins
(272.0 ps against the first plan's 250 ps) and the flat check passes where it missed by
-95.4 ps, with the clock centred on the neighbours' 650 ps
(``runs/mlfq_demoter_clock_centring.rst``).

Release 1.1
-----------

``make eco-checks`` ran the same checks on release 1.1's layout in its release run at
commit ceff99a (``runs/release_1_1.rst``), with the reset check on the patched RTL and on
the ECO's routed netlist, which carries the hand-made change:

==============================  ======  ===================================================
Check                           Result  Figures
==============================  ======  ===================================================
Scan shift, top                 pass    40 chains, longest 686 flops, 4,872 scan flops
Reset from X, RTL and netlist   pass    421 edges, no control output unknown
Clock budgets                   pass    latest sink 584.0 ps, partition pins 354.1 to
                                        358.4 ps, interface registers 53.0 ps apart
Flat timing                     pass    setup +3.5 ps (desc1_data[115]), hold +10.2 ps
SLVT share, top                 pass    1,444 of 87,609 cells (1.6%)
Floorplan targets               pass    22 of 22 on the ECO's final DEF
==============================  ======  ===================================================

The partition pins arrive 0.3 ps later than in release 1.0, because the three new sinks
load the shared root of the tree slightly. ``make eco-mutants``, which the release run's
commit did not yet hold, caught 12 of 12 mutants of the change on another build of the
same patched sources.

First pass
----------

The own checks of ``scripts/`` ran with the scripts of commit 0262a75 on the routed
partition and the routed top, and the clock check again at commit a7f645a, which added the
count of registers on no clock (none), with the same figures. Both levels were being rebuilt at the time, so their final
files were copied into ``build/checks/inputs/final/`` first and the make targets were given
the copies:

==============  ==========================================================================
Level           Inputs
==============  ==========================================================================
partition       ``final/mlfq_partition.def`` and ``.v`` of the run that ended at 12:11,
                with that run's ``6_final.spef``, and the synthesized netlist
top             ``final/mlfq_demoter.def`` and ``.v`` of the run that ended at 12:41,
                parasitics extracted from that DEF by ``layout_views.tcl``, and the
                synthesized netlist
==============  ==========================================================================

The top's own ``6_final.spef`` had already been removed by the next run. The extraction of
``layout_views.tcl`` was therefore checked on the partition, where it gave the same
parasitics as the flow's, net for net (17,774 nets, 32.5656 pF in all). The runs took the
form::

    make check-clocks CHECK_NETLIST_mlfq_demoter=build/checks/inputs/final/mlfq_demoter.v ...

Results
~~~~~~~

==============================  ======  ===================================================
Check                           Result  Figures
==============================  ======  ===================================================
scan, partition                 pass    8 chains, 424 and 425 flops
scan, top                       pass    40 chains: 32 through the partitions (424 and 425),
                                        7 of 680 to 684 on ``core_clk``, 1 of 85 on
                                        ``mgmt_clk``
reset from X, partition         pass    RTL, synthesized and routed netlist, 204 edges each
reset from X, top               pass    RTL, synthesized and routed netlists, 421 edges each
clocks                          FAIL    272 ps to the partition pins at the slow corner
flat timing                     FAIL    setup -95.4 ps on the result ports, -70.4 ps on a
                                        descriptor input (slow corner)
SLVT share, partition           pass    361 of 16,218 cells (2.2%)
SLVT share, top                 pass    1,444 of 88,063 cells (1.6%), the four partitions
                                        counted cell by cell
==============================  ======  ===================================================

Every scan chain shifted its random stream out after exactly its length, 100 bits a chain,
with the polarity that the trace predicted, in four states from X. At the top the four
partitions were simulated from their routed netlist inside the top's. Every scan flop of
both levels lies on a chain, and no chain ends on a synchronizer's first stage.

Clocks
~~~~~~

The clock check holds the tree to the clock plan, with figures in ps from the block's clock
pins and without derates. Its limits are tabled in Own checks, under Clock insertion and
skew. It ran on the block's sign-off layout of commit 7766b43 (run Q of the routing
record) with the routed partition of 12:11, first with the top's parasitics extracted by
``layout_views.tcl`` and then with sign-off's own parasitics of that layout::

    make check-clocks CHECKS_BUILD=... CHECK_SPEF_mlfq_demoter=.../parasitics/SS.spef

Every loaded net had parasitics, and every register clock pin was reached by a clock. Both
modes give the same tree, so only the functional mode is shown. A pair is the late and the
early analysis, and the larger one counts against the limit.

==========================  =====  =============  =============  ===============
Figure                      Limit  Slow           Fast           Slow, sign-off
                                                                 parasitics
==========================  =====  =============  =============  ===============
``core_clk`` insertion      609    514.6          309.8          506.6
Skew across the block       120    61.5 / 72.6    36.4 / 23.6    54.9 / 65.8
Latest partition pin        360    265.4          185.4          265.0
Partition pin spread        30     2.3 / 2.2      2.3 / 2.0      3.2 / 3.1
Partition tree              245    211.6          124.4          211.5
Skew inside a partition     60     21.4 / 23.7    21.3 / 19.1    21.4 / 23.7
Skew of the top's sinks     120    28.1 / 20.8    22.9 / 21.9    24.6 / 19.7
Interface registers         60     56.7 / 68.4    26.5 / 21.0    48.9 / 59.1
``mgmt_clk`` insertion      609    217.1          114.9          216.0
``mgmt_clk`` skew           none   10.7 / 3.6     9.0 / 5.3      10.0 / 4.2
==========================  =====  =============  =============  ===============

The check fails on the interface registers at the slow corner, by 8.4 ps in the early
analysis::

    clocks: func slow: interface registers: 364 in the top at 486.5 to 511.5 ps, 364 in the blocks at 454.8 to 474.4 ps late
    clocks: func slow: interface skew           68.4 ps, limit 60  MISS (late 56.7, early 68.4)

The 364 top registers are those of ``g_partition`` and ``u_broadcast``, and they take the
clock 32 to 57 ps after the 364 port registers of ``u_control`` and ``u_update`` in the
partitions. On sign-off's parasitics the same figure is 59.1 ps, 0.9 ps inside the limit.
The latest sink is an SRAM clock pin, whose load comes from the macros' typical-only views,
so the insertion is an estimate. ``mgmt_clk`` reaches 87 registers, 85 in
``u_reg_frontend`` and 2 in ``u_mgmt_reset_sync``.

The partition pins against the flow's figure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The check reads 265.4 ps at the slowest partition pin, while the routing record gives 246.9
to 250.0 ps on sign-off's parasitics. The gap is almost all a difference of convention.
The check reports the late arrival, and the flow reports the midpoint of the early and the
late arrival with the 0.95 and 1.05 derates of the constraints. Even without derates the
two analyses are 28 ps apart at the partition pins, because the cell libraries give each
input pin a capacitance range and the timer loads the early analysis with its low end. An
``INVx13`` input is 4.94 to 7.19 fF, so ``clock_trunk_pair0`` drives 9.9 fF of pins early
and 14.4 fF late in its two tap inverters, and the difference adds up at every stage of the
trunk.

Separate timer sessions on the same inputs reported the arrival at partition 0, step by
step from the check's figure to the flow's, at the slow corner:

==================================================================  =======  ======
Measurement                                                         Arrival  Change
==================================================================  =======  ======
Check: flat block, own extraction, late, first cell in the          265.4
partition
Sign-off's parasitics of the top                                    264.7    -0.7
Partition as its timing model, at its pin, as the flow measures     263.1    -1.6
Midpoint of the early (234.9) and the late arrival                  249.0    -14.1
With the derates of the constraints                                 249.7    +0.7
==================================================================  =======  ======

The last session gives 246.9 to 250.0 ps over the four pins, the flow's figures. The
timers agree too: OpenSTA gave 264.6 ps at the first cell of partition 0 on the same inputs,
against 264.7 ps from the layout tool.

Both extractions use the kit's one set of rules, and each writes one file that serves
every corner (sign-off's three files are identical). Sign-off sets the resistance of every
cut layer first (17.2 ohm for V1 to V3 down to 6.3 ohm for V8 and V9). The check's
extraction finds no resistance for any layer in the technology LEF, and the layout tool
derives it from the shapes. Its clock nets come out with 27% more resistance (910 against
716 kohm in all) and 9% more capacitance (2,617 against 2,403 fF). On the trunk the
resistance is 10 to 13% higher and the capacitance within 11% either way, so the partition
pins move by only 0.3 to 1.3 ps. The top's leaf nets take the rest:

==============================  =========================  ========================
Own extraction minus sign-off   Slow, late / early         Fast, late / early
==============================  =========================  ========================
Partition pins                  +0.3 to +1.3 / -1.3 to     +2.2 to +3.1 / +0.5 to
                                -0.5                       +1.4
Every sink and pin (18,641)     -0.6 to +11.0 / -1.3 to    +0.5 to +9.6 / +0.2 to
                                +10.3                      +8.7
==============================  =========================  ========================

On the same basis, late against late, the check and sign-off's parasitics therefore agree
within 1.3 ps at the partition pins and within 11 ps at every sink, the check being the
later. That is 1 ps more than the 10 ps that the insertion limit leaves for extraction,
although the latest sink differs by 8.0 ps (514.6 against 506.6). The check and the flow
can't agree on a single figure, because the check keeps the late arrival on purpose: the
insertion limit concerns the latest clock that the neighbours' budget must cover. Its
partition pin figure stays about 14 ps above the flow's midpoint at the slow corner.

Flat timing
~~~~~~~~~~~

Worst slack in ps, with the derates of the block's constraints.

======  ======  ======  ======  ==============  ==============  ==============  ==============
Mode    Corner  Setup   Hold    Into a          Out of a        Registers into  Registers out
                                partition,      partition,      a partition,    of a partition,
                                setup / hold    setup / hold    setup / hold    setup / hold
======  ======  ======  ======  ==============  ==============  ==============  ==============
func    slow    -95.4   29.0    -70.4 / 92.6    -95.4 / 68.5    164.5 / 133.0   167.5 / 110.9
func    fast    183.6   11.3    261.4 / 15.7    183.6 / 69.1    537.1 / 23.8    503.9 / 69.8
shift   slow    136.6   29.0    6192 / 92.6     6075 / 110.9    9245 / 133.0    9216 / 110.9
shift   fast    489.2   11.3    6587 / 15.7     6544 / 69.8     9633 / 23.8     9552 / 69.8
======  ======  ======  ======  ==============  ==============  ==============  ==============

The registered interface between the top and the partitions meets setup and hold at both
corners, with at least 164 ps of setup and 24 ps of hold. The misses are port paths at the
slow corner, which the partitions reach without a register in the top.

The block's constraints set every port budget against the mean clock arrival of the
registers in the session, and offset it by 650 ps less that mean for the neighbours. In the
flat block the mean counts the partitions' flops too::

    constraints: measured slow insertion 454.1 ps, 506.0 ps recorded below
    constraints: core_clk mean insertion slow 454.1 ps, input offset 195.9 ps, output offset 195.9 ps

The descriptor input is then delayed by 380 + 196 ps, and arrives late at the partition's
first stage:

.. code-block:: text

    499.4  499.4   clock network delay (propagated)
    575.9 1075.4 v input external delay
    ...
          1357.0   data arrival time
          1286.6   data required time
           -70.4   slack (VIOLATED)     desc2_valid to u_partition2/u_intake.p1_sweep

The result path must also hold its value until 196 ps after the mean arrival. It carries
ten buffers from the partition's result register to ``result3_data[14]``, most of them
placed by hold repair, about 375 ps in all, and misses the 475 ps setup budget:

.. code-block:: text

    480.8  480.8   clock network delay (propagated)
    136.6  617.4 ^ u_partition3/u_result.stage_data[86]$_DFF_P_/QN
    ...
     56.2  990.7 v hold7901/Y (BUFx2_ASAP7_75t_R)
           992.5   data arrival time
           897.2   data required time
           -95.4   slack (VIOLATED)

With the 506 ps that the constraints record for the top's own registers, the offset would
be 144 ps. The descriptor input would gain 52 ps and still miss by 18 ps. The result's
setup budget does not depend on the offset, but its hold requirement, which the hold
buffers serve, would end 52 ps earlier. Whether these budgets should count from the mean
over the whole block or over the top's registers is open, and the flat result is reported
as it stands.

Latest layouts, default targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A last run took ``make -k checks`` with no variables at all, so on the files in ``final/``
as they stood: the same partition, and the top of commit fa53c3b (written at 12:45), which
matches its register tree to the routed partition and records 479.7 ps of slow insertion
in its constraints. It took 1 min 47 s on two threads, extraction of both levels included.
Scan, reset and SLVT share passed again (1,444 of 87,532 cells SLVT at the top).

======  ======  =========  ==========  =====  ======  ======  ==================
Mode    Corner  Insertion  To the      Skew   Setup   Hold    Misses
                           partition
                           pins
======  ======  =========  ==========  =====  ======  ======  ==================
func    slow    515.5      272.1       74.1   -25.1   20.8    pins, setup
func    fast    311.0      186.5       39.6   175.6   -6.9    hold
shift   slow    515.5      272.1       74.1   136.6   20.8    pins
shift   fast    311.0      186.5       39.6   489.2   -6.9    hold
======  ======  =========  ==========  =====  ======  ======  ==================

The setup misses are the same two ports, now 25.1 ps short on ``desc2_valid`` into
partition 2 and 24.3 ps on ``result2_data[22]``. The registered interface keeps 161 ps of
setup and 20 ps of hold. The hold miss is a descriptor input at the fast corner, which the
top's own timing of this layout reports as met::

    flat: func fast: block hold  -6.9 ps (desc3_valid (input port clocked by core_clk)
        to u_partition3/u_intake.p1_packet$_SDFF_PP0_)

Earlier layouts
~~~~~~~~~~~~~~~

The same checks ran first on the top's placement and then on its clock tree, against the
partition's clock tree and then its first routed layout, with placement estimates of the
parasitics for every unrouted level. The clock and flat timing figures moved as follows
(functional mode, slow corner unless named):

=====================================  ===========  ===========  ===========
Figure                                 Top placed   Top at the   Both routed
                                                    clock tree
=====================================  ===========  ===========  ===========
Insertion (ps)                         9,915        634          516
Up to the partition pins (ps)          7,127        348          272
Skew across the block (ps)             7,599        218          78
Partition pin spread (ps)              4,756        2.7          4.4
Flat setup WNS (ps)                    -8,183       -20.5        -95.4
Flat hold WNS, fast corner (ps)        -5,526       -51.7        11.3
=====================================  ===========  ===========  ===========

On the top's clock tree the histogram SRAMs spread the clock over 416 to 634 ps, and the
hold miss was from ``u_broadcast`` into ``u_control.thr_value_q`` of a partition. The
routed top of commit a8030b9 gives each SRAM its own leaf buffer and adds a timing ECO after
routing, and neither miss remains. Scan and SLVT share passed on every one of these
layouts, and the reset check on every netlist that it was given.

Timer cross-check
~~~~~~~~~~~~~~~~~

The flat timing of the top's clock tree with the routed partition also ran with OpenSTA as
the timer (``CHECK_TIMER="sta -no_init -exit -threads 2"``). A session took 207 to 302 s,
against about 7 s in the layout tool. OpenSTA warned 106 times that it could not find pins
such as ``clock_trunk_pair1:1``. The top's clock trunk nets carry the names of their
driving inverters, and OpenSTA reads the parasitic nodes of such a net as pins of the
instance. The check counted 34 loaded drivers without parasitics and 15 with only part of
their net, and failed for that reason. The figures of that run (a mean insertion of 214 ps
against 368 ps, hold -155 ps against -51.7 ps at the fast corner) are not used.

Not checked
~~~~~~~~~~~

``mgmt_clk`` is timed in the flat run, but its tree is not held to a budget. The clock
figures leave out the on-chip derates. The reset benches send no traffic, so X from data
paths is not looked for. The checks were not run on the flow's own results folder while
it was being rewritten, only on the copies named above.
