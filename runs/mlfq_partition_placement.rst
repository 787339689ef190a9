Partition placement
===================

The partition was taken from synthesis through the floorplan, scan flop swap, timing-driven
global placement, scan stitching, design repair, detailed placement and setup repair with
``make place-mlfq_partition``, on 8 threads. Timing was read on the placed database with the
functional constraints. The aim was a worst setup slack no worse than -48 ps (5% of the
952 ps period).

Runs A to C used the RTL of commit 7c2bf5e at ``WAYS = 8``. Run D used commit 042657a at
``WAYS = 10``, and run E the partition RTL of commit 5ba51cc (12,128 cells, 3,399
registers after synthesis).

Hash stage (runs A to C)
------------------------

Run A missed by 78.7 ps. Of the 31 failing endpoints, 28 were the tag bits of the P2
operation register, fed by the CRC-32 of the P1 tuple::

    Startpoint: u_intake.p1_tuple[98]$_DFF_P_
    Endpoint: u_intake.p2_op[45]$_DFF_P_
      42.5   42.5 v u_intake.p1_tuple[98]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      ...      (35 XOR and XNOR gates in series)
      17.3  972.8 ^ u_intake.p2_op[45]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)
                -78.7   slack (VIOLATED)

The RTL folded the 13 bytes in one bit at a time, and synthesis kept that serial XOR chain
instead of one balanced tree per CRC bit. The other three endpoints were the queue bits of
P8 (``u_result.stage_data[18:16]``), where the placement repair had put the slow hold
buffers (HB1xp67, 70 to 99 ps each) on the fan-out of the new count: the repair hook runs in
a step that does not load the flow's list of barred cells.

Run B named the barred cells in the hook, which cleared the P8 paths and left the 28 hash
endpoints. Run C synthesized at high effort, which shortened the chain from a 119 ps miss to
45 ps by the synthesis estimate and met the clock after placement with 5.6 ps to spare.
The hash was then rewritten in the RTL as one XOR tree per bit (commit 042657a).

Baseline at WAYS = 10 (run D)
-----------------------------

The outline grows to 103.6 x 166.3 um, set by five rows of macros, and keeps the block at
444.5 x 222.3 um (2.00:1). Global placement ended at an overflow of 0.099. The worst setup
paths now run from the P7 write record through the P6 overlay and victim rank, with 46.1 ps
to spare, and the register file write data follows at 52.6 ps::

    Startpoint: u_update.write_way[5]$_SDFF_PP0_
    Endpoint: u_overlay.p6_second_count[30]$_DFF_P_
                 46.1   slack (MET)

Hold misses by 3.4 ps at the fast corner from ``scan_in`` to the first flop of a chain, on an
ideal clock and before hold repair.

Scan enable tree (run E)
------------------------

After run D the scan enable still drove all 3,405 scan flops and clock gates directly. The
functional constraints hold it at 0 by case analysis, and the placement repair leaves a
constant net alone. The layout flow now sets ``FLOW_SCAN_FREE``, which leaves the scan
ports free of that case analysis (sign-off still reads it), so the repair built a tree of
buffers on the enable, and the shift paths from each flop to the next are timed for hold.
Setup improved to 56.9 ps, and hold before repair fell to -15.7 ps on the shift paths.
The worst setup path runs from the P5 history match to the P6 second-best rank::

    Startpoint: u_overlay.p5_from_history[7]$_DFF_P_
    Endpoint: u_overlay.p6_second_class[0]$_DFF_P_
                 56.9   slack (MET)

The floorplan check (``scripts/check_floorplan.py``) passes all 15 items on this
placement, with 65.4% utilization by its count of the rows.

===  =====  ==========================  ==============  =========  ========  ======
Run  WAYS   Change                      Setup WNS (ps)  TNS (ps)   Cells     SLVT
===  =====  ==========================  ==============  =========  ========  ======
A    8      first run                   -78.7           -1998      13,658    18.9%
B    8      barred cells in the repair  -79.5           -1986      13,581    15.8%
C    8      synthesis at high effort    +5.6            0          13,297    17.9%
D    10     hash as XOR trees           +46.1           0          14,055    8.1%
E    10     scan enable left free       +56.9           0          14,877    6.9%
===  =====  ==========================  ==============  =========  ========  ======

Cells are standard cells after placement, without taps and macros. After the power grid
change of ``mlfq_partition_power_grid.rst`` the same RTL placed with 54.7 ps to spare. The
partition RTL of commit f7a2853 synthesizes to the same netlist, so that placement stands
for it. The
picture of that placement is ``mlfq_partition_placed.png``, drawn by ``make picture-mlfq_partition``. The placed netlist
of run E is proven equal to the RTL with the scan enable held at 0 (``make
equiv-mlfq_partition``).

What was not checked
--------------------

The runs stop at placement: no clock tree, routing, extraction or DRC. Overflow and hold of
runs A and B were not kept. An early sign-off run on the DEF of run E (``signoff run
signoff/mlfq_partition.toml --early``) passed lock, placement (taps), exceptions and
constrained, and failed sdc: the constraints give a driver to ``core_clk``, functional
budgets to the scan ports, and budgets to the functional ports in shift mode, for which the
sign-off configuration has no port entries yet. Without those lines the constrained check
fails instead, on ports without a delay.
