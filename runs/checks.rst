Own checks on the routed layouts
================================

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
-------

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
------

Figures in ps from the block's ``core_clk`` pin, without derates. Both modes give the same
tree, and every loaded net had parasitics.

======  ======  =========  ==========  ==========  =====  ===========  ==========
Mode    Corner  Insertion  To the      Inside a    Skew   Skew inside  Pin spread
                                       partition          a partition
======  ======  =========  ==========  ==========  =====  ===========  ==========
Limit           650        250         360         120    60           30
func    slow    515.6      272.0       208.5       77.7   24.4         4.4
func    fast    306.4      186.4       120.1       35.0   19.7         4.1
shift   slow    515.6      272.0       208.5       77.7   24.4         4.4
shift   fast    306.4      186.4       120.1       35.0   19.7         4.1
======  ======  =========  ==========  ==========  =====  ===========  ==========

The one miss is the path to the partition pins at the slow corner, 22 ps over its 250 ps.
The top's last inverter drives partition 0's pin at 268.6 ps (partition 3's at 264.6 ps),
and the partition's first buffer follows 3 ps later::

    clock_tap_partition0/Y output 268.619781
    u_partition0/clkbuf_0_core_clk/A      271.5

The block as a whole keeps 134 ps of its 650 ps insertion and 42 ps of its 120 ps skew,
because the partition's own tree takes 209 ps of its 360.

Flat timing
-----------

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
-------------------------------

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
---------------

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
-----------------

The flat timing of the top's clock tree with the routed partition also ran with OpenSTA as
the timer (``CHECK_TIMER="sta -no_init -exit -threads 2"``). A session took 207 to 302 s,
against about 7 s in the layout tool. OpenSTA warned 106 times that it could not find pins
such as ``clock_trunk_pair1:1``. The top's clock trunk nets carry the names of their
driving inverters, and OpenSTA reads the parasitic nodes of such a net as pins of the
instance. The check counted 34 loaded drivers without parasitics and 15 with only part of
their net, and failed for that reason. The figures of that run (a mean insertion of 214 ps
against 368 ps, hold -155 ps against -51.7 ps at the fast corner) are not used.

Not checked
-----------

``mgmt_clk`` is timed in the flat run, but its tree is not held to a budget. The clock
figures leave out the on-chip derates. The reset benches send no traffic, so X from data
paths is not looked for. The checks were not run on the flow's own results folder while
it was being rewritten, only on the copies named above.
