Release 2.0
===========

Release 2.0 gates the read and write clocks of the register files, two gates a
register file and 40 a partition (Kumara-MLFQ demoter specification, Register file
clock gates in the tree). The function, the ports, the outlines, the pins and the
macro placement are those of release 1.2, and release 1.1's ECO applies to the
rebuilt block with its patches unchanged. The partition's power at the sign-off
workload falls from 145.6 to 62.4 mW and the block's from 621.2 to 288.6 mW.

The release run
---------------

Release 2.0 is built from commit 46fe4d9. A clean clone of the repository at that
commit, with a fresh ``build/`` link beside a copy of the locked limits and a fresh
``HOME``, ran::

    make signoff THREADS=6 SIGNOFF_FLAGS=--release

which built the partition, wrote its hand-off views, signed it off, built the block and
signed it off on the partition's models, ran the own checks, applied release 1.1's ECO,
signed its configuration off, ran the own checks on its layout, wrote the hand-off views of
every level and ran the three Liberty checks. No database was copied in. ``make signoff`` took 124 minutes 46 seconds, beside a CI test on the machine, and gave::

    SIGNOFF PASS mlfq_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlfq_demoter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mlfq_demoter_eco: 31 passed; not applicable: antenna, rebuilt, faults

with ``record`` judged at every level, and every own check passed. It then stopped in its
last step with exit code 2: the partition's Liberty check passed, and the block's and the
ECO's stopped on ``OSError: [Errno 28] No space left on device``, because the machine's
disk had filled up with older build folders. Those folders were deleted, and ``make -k
check-liberty`` was run in the same checkout and build folder (32 seconds, exit code 0)::

    liberty: PASS, 2176 arcs of 2 corners within 2 ps of the timer, 56 port edges with neither a path nor an arc
    liberty: PASS, 5912 arcs of 2 corners within 2 ps of the timer, 192 port edges with neither a path nor an arc
    liberty: PASS, 5912 arcs of 2 corners within 2 ps of the timer, 192 port edges with neither a path nor an arc

The three lines are the partition's, the block's before the ECO and the ECO's block, in
that order. The hand-off views that they read are those of the release run. Every Liberty
view, LEF, netlist and SDC of the three levels is equal byte for byte to those of the
recording run (next paragraph), whose own ``make signoff`` ran the same three checks to a pass, and the SPEF
files differ only in their date line. A fresh ``make signoff`` that runs through its last
step without the stop was not repeated.

The sign-off figures that ``record`` compares with come from an earlier clean run of
the same flow at commit d002242, ``make signoff THREADS=6 SIGNOFF_FLAGS=--record``,
which gave ``SIGNOFF PASS`` at the partition (28 checks), the block (29) and release
1.1's configuration (30), with ``record`` not judged, passed every own check and the three
Liberty checks, took 112 minutes 13 seconds and renewed ``runs/signoff.csv``. Commit 46fe4d9 adds that file
to d002242 and the own clock check's rule on the lead of wclk over rclk (below), and
changes no flow, constraint or sign-off configuration.

The two runs built the same layouts. The DEF and netlist of the partition, the block and
the ECO's block are equal byte for byte between them, and so are their GDS files by the
digest that sets the record dates to zero (``scripts/gds_digest.py``: 5c9e46b3159c,
5c2c6504d66e and a9e820d82f31). The partition and the block are also equal to those of the
development build at commit da66794 that runs/mlfq_demoter_clock_gates.rst records. The
hand-off LEF of every level equals release 1.2's byte for byte.

Power
-----

Sign-off's power at the workload, at the typical corner, in mW. Release 1.2's figures
come from its release run (commit 8d1eff7), whose layouts are release 1.1's:

=================================  ===========  ===========  ==========================
Power (mW)                         Release 1.2  Release 2.0  Specification's derivation
=================================  ===========  ===========  ==========================
Partition                          145.59       62.43        63.0, goal at most 85
Its 20 register files              139.67       57.00
Its clock tree and clock gates     1.83         1.37
Its registers                      2.42         2.42
Its other logic                    1.67         1.64
Block, four partitions included    621.22       288.63       291, goal at most 380
Its four partitions                582.37       249.72
Its 8 fakeram7_256x32              36.44        36.44
Its clock tree                     1.40         1.49
Its registers and other logic      1.00         0.98
Release 1.1's configuration        621.23       288.64       goal at most 380
=================================  ===========  ===========  ==========================

A register file now draws 2.85 mW at the workload against 6.98 mW, because its two clock
pins see an edge only where the bank reads or writes. The own clock edge check counted,
on the routed netlists in the workload run, 60,310 read and 7,280 write edges a partition,
every one with its enable high, as the specification derives (``make check-clock-edges``),
and the same check failed at exactly the held pin of each partition on a netlist copy with
one gate held open (``make check-clock-edges-held``). The clock tree's own power falls
because the 40 macro branches below the gates idle with their macros. The partition's
figure lies 0.6 mW under the derivation's 63.0 mW, and both goals hold.

Timing
------

Sign-off's worst slack in ps in the functional mode. The shift mode's setup slacks are
several ns at every level, and its hold slacks equal the functional ones:

======================================  ======================  ======================
Level, corner                           Release 1.2 setup/hold  Release 2.0 setup/hold
======================================  ======================  ======================
Partition, SS                           +33.9 / +28.2           +27.1 / +29.7
Partition, TT                           +202.3 / +19.4          +210.7 / +20.9
Partition, FF                           +254.7 / +11.2          +286.5 / +12.0
Block, SS                               +4.8 / +31.4            +8.6 / +8.2
Block, TT                               +187.4 / +18.3          +181.5 / +7.8
Block, FF                               +222.6 / +9.6           +239.6 / +3.7
Release 1.1's configuration, SS         +7.5 / +31.4            +8.6 / +8.2
Release 1.1's configuration, FF         +222.0 / +9.9           +240.1 / +3.6
Flat timing across the hierarchy        +2.7 / +10.2            +3.8 / +6.1
Flat timing after the ECO               +3.5 / +10.2            +2.6 / +6.0
======================================  ======================  ======================

The block's hold margin is thinner than in release 1.2. Its tree was rebuilt for the gated
partition (runs/mlfq_demoter_clock_gates.rst), and the worst hold now lies on the
descriptor input desc3_valid into u_partition3, +3.6 ps at the fast corner after the ECO
(+3.7 ps before it), where release 1.2 had +9.9 ps. The next path, a scan input inside the
top, has +6.0 ps. It passes, and the integration guide lists it among the thin margins.

Clocks
------

The own clock check of each run, before derate, at the slow corner unless named. Release
1.2's column is its block after the ECO, which is the released block:

======================================  =========  ===========  ==========================
Figure                                  Limit      Release 1.2  Release 2.0, after the ECO
======================================  =========  ===========  ==========================
Latest core_clk sink                    609 ps     584.0 ps     585.3 ps (581.1 before)
Skew across the block                   120 ps     61.9 ps      78.1 ps (74.6 before)
Partition clock pins                    360 ps     354.1-358.4  356.7-358.1 ps
Spread of the partition clock pins      30 ps      4.3 ps       1.4 ps
Partition's tree                        245 ps     207.1 ps     191.7 ps
Skew inside a partition                 60 ps      24.9 ps      27.3 ps
Interface registers                     60 ps      53.0 ps      54.4 ps
Latest macro clock pin                  609 ps     564.2 ps     546.2 ps
mgmt_clk insertion                      609 ps     234.5 ps     233.3 ps
wclk ahead of rclk, worst macro         10 ps      6.1 ps (FF)  0.9 ps (0.5 ps at FF)
======================================  =========  ===========  ==========================

The macro clock pins lie 166.4 to 188.2 ps behind their partition's clock pin, 17.9 to
23.4 ps earlier than in release 1.1, and each gate takes 75.4 to 83.7 ps from its clock pin
to its macro pin. The latest sink after the ECO is set_pending, one of its three new
flops, at 585.3 ps, and the flops that share its leaf buffer come about 5 ps later than
before the ECO (u_epoch_scan.found[23] from 579.9 to 585.2 ps). Sign-off's clocks group reads a
mean register arrival of 199.6 ps inside the partition (205.7 ps before) and 548.5 ps at
the block (556.1 ps before).

IR drop
-------

=================================  =======  ====================  ======================
Level                              Limit    Release 1.2           Release 2.0
=================================  =======  ====================  ======================
Partition, from its M6 pins        1.0%     0.61%                 0.50%
Block, worst rail                  2.0%     0.955% (VSS, at       0.653% (VDD, at a
                                            u_partition2)         fakeram7_256x32)
=================================  =======  ====================  ======================

The block's analysis gave each partition instance its own sign-off figure of 62.43 mW.
With the partitions drawing less than half as much, the worst point moved from a partition
to the histogram's macros in the strip, whose power did not change.

Release 1.1's ECO on the rebuilt block
--------------------------------------

The ECO's script finds every net that it joins by query, so it applied to the rebuilt
block once it accepted the AOI22 form of sweep_enable's next value. At first it rerouted
139 nets against its goal of 85 (runs/mlfq_demoter_clock_gates.rst): beyond its own 59
nets the router had moved 80 neighbouring nets aside, because it rips up and reroutes
ordinary nets around its own violations, and it started with 56 of them here against 21 on
release 1.1's block.

The script now marks every other net special while the router runs, which the router keeps
as it is, and releases them afterwards. The nets whose M1, M2 or V1 wiring crosses a new
cell stay free, 62 on this block, since the new cells' pins need that room. The router
then cleared its 43 first violations in four passes and moved 18 of the free nets. Sign-off
of release 1.1's configuration in the release run:

========================  ==================  ======================  ================
Item                      Goal                Release 1.2             Release 2.0
========================  ==================  ======================  ================
Cells added               at most 24          24                      24
Moved, removed, resized   0                   0                       0
Nets rerouted             at most 85          73                      77
Frozen items              no change           pass                    pass
Power (mW)                at most 380         621.2 (no goal then)    288.6
========================  ==================  ======================  ================

The router reported that a non-default rule's double spacing could not be kept at 31 places
beside held wires, where it keeps the normal spacing. Detailed routing ended with no
violations, and sign-off's drc and lvs passed on the ECO's layout.

Own checks and Liberty
----------------------

Every own check passed in the release run on both the block and the ECO's layout: scan
shift through every chain (8 in the partition, longest 425 flops; 40 at the block, longest
684 and 686 after the ECO), reset from X at the RTL and at the netlists, the clock budgets
and the register files' wclk lead, flat timing, the SLVT share (4.4% partition, 3.2% block),
the 22 floorplan targets on the ECO's layout, the register files' clock edges with one gate
held open failing as it should, and the 12 mutants of the ECO. The three Liberty checks passed on release 2.0's hand-off
views: 2,176 arcs of the partition and 5,912 of each block within 2 ps of each level's own
timing at both corners, the worst 1.1 ps (the partition's stat_sweep_pass and the block's
result1_data[22] clock-to-output, late at the slow corner).

Pictures
--------

``runs/mlfq_partition_routed.png``, ``runs/mlfq_demoter_routed.png`` and
``runs/mlfq_demoter_small.png`` were drawn from the final DEFs of the recording run at
d002242 by ``make picture-routed-LEVEL``, and the picture below by ``make eco-picture``,
which highlights the 24 added cells in the strip.Those layouts equal the release run's.

.. image:: release_2_0_eco_cells.png
   :alt: the strip of release 2.0's block with the ECO's 24 cells highlighted
   :width: 720

What was not run
----------------

* The DRC of each configuration read sign-off's sample of windows, as in every run.
* The Liberty checks do not compare the typical models, the transition tables, the
  minimum period and pulse width, the clock tree delays, the pin capacitances, or the
  block's scan and reset arcs.
* The register file model's clock pin energy is the figure that the power rests on, and
  its views are typical only, so the power and every path through a macro are estimates.
