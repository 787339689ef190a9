Releases 1.0 to 2.0
===================

This record holds the status text and the targets table of the README as they stood at
release 2.0 (commit 27385fb), moved here when release 2.1 began. Each release is rebuilt
by ``make signoff`` in a clean checkout of its release commit, with a copy of the locked
limits beside it. Releases 1.1 to 2.0 include release 1.1's ECO (``eco/threshold_hold/``
and ``flow/eco/`` at those commits), which ``make signoff`` at those commits applies to the
routed block of the same run. From release 2.1 the threshold hold is part of the RTL.

Status at release 2.0
---------------------

Release 1.0 is built from commit 5e7d983, and one ``make signoff`` from a clean checkout
at that commit gave ``SIGNOFF PASS`` at both levels (partition 28 checks, block 29) with
every own check passing (``runs/release_1_0.rst``). The release bars passed at both levels
on a clean build of commit 224bdc5, which holds the same design, constraints and flow:
``make signoff`` and then ``signoff run --release`` on the partition and on the block gave
``SIGNOFF PASS`` (partition 29 checks, block 30, with ``record`` judged), and the project's
own checks all passed (scan shift through every chain, reset from X, clock budgets, flat
timing across the hierarchy and the SLVT share).

Release 1.1 is release 1.0's routed block with the threshold hold added by a functional
ECO (``eco/threshold_hold/``, ``runs/release_1_1.rst``). One clean ``make signoff``
with the release bars at commit ceff99a rebuilt release 1.0, signed off both of its levels
again (``SIGNOFF PASS``, 29 and 30 checks), applied the ECO and gave ``SIGNOFF PASS
mlfq_demoter_eco: 31 passed`` on release 1.1's configuration, whose ``frozen`` check and
goals hold the change to 24 added cells, none moved, removed or resized, and 73 rerouted
nets. Every own check of that run passed on both releases, among them the scan shift
through the longer chains, and 12 of 12 mutants of the change were caught on another build
of the same patched sources (``make eco-mutants``). Release 1.1 is released.

Release 1.2 is release 1.1's layout with hand-off timing models that agree with it
(``runs/release_1_2.rst``). Its GDS, DEF and netlists equal release 1.1's. Every setup,
hold and clock-to-output arc of both levels' models is written from the timer with the
derates, the block's sign-off times the partitions on the partition's hand-off models, and
``make check-liberty`` holds each level's models within 2 ps of its own timing (within
1.0 ps at the partition and 1.3 ps at the block). One clean ``make signoff`` with the
release bars at commit 8d1eff7 gave ``SIGNOFF PASS`` at the partition (29 checks), the block
(30) and release 1.1's configuration (31), and every own check and both levels' Liberty
checks passed. Release 1.2 is released, and its views replace release 1.1's.

Release 2.0 gates the register files' read and write clocks, two gates a register file and
40 a partition, because the partition's sign-off power report put 139.7 of its 145.6 mW in
the 20 register files (specification, RTL freeze). The RTL was frozen for it at commit
b0ec285, the partition and the block were built again on the same outlines, pins and macro
placement, and release 1.1's ECO applies to the rebuilt block with its patches unchanged
(``runs/release_2_0.rst``). One clean ``make signoff`` with the release bars at commit
46fe4d9 gave ``SIGNOFF PASS`` at the partition (29 checks), the block (30) and release 1.1's
configuration (31), and every own check passed. The run stopped in its last step when the
machine's disk filled up, after the partition's Liberty check had passed, and the block's
and the ECO's Liberty checks passed when ``make check-liberty`` was run again in the same
build. At the sign-off workload a
partition draws 62.43 mW and the block 288.63 mW, against 145.6 and 621.2 mW and the goals
of 85 and 380 mW, and the specification's derivation of 63.0 and 291 mW. Release 2.0 is
released, and its views replace release 1.2's.

At release 2.0, ``signoff/pending`` lists no open item and no own check fails. ``make
handoff`` builds the hand-off views of every level, and ``doc/integration.rst`` tells the
chip team how to place the block and how to time it with the models. The known weaknesses,
among them the block's hold margin of +3.6 ps at the fast corner, are listed there under
Open items.

Sign-off's ``ir`` check takes a hardened partition's power from the partition's own
sign-off report. Where that report is missing, belongs to other partition files or comes
from a run that did not read the partition's GDS, it gives the partitions no power, with
no note. A block run whose ``--out`` lies outside ``build/signoff/`` finds the partition's
report only there. ``make signoff`` signs the partition off first, on the same files, so
the block's figures below include the partitions' 62.43 mW each.

The RTL was frozen at commit f7a2853, and release 2.0's at commit b0ec285. From there on
every RTL change gives its reason from a report, a review finding or a failing test, and
release 1.1 changes it only through the ECO's patch. The outlines are the partition's 87.912 x 130.680 um and the block's 385.128 x
197.640 um, which the locked limits now hold as goals on die area.

Targets and results, releases 1.0 to 2.0
-----------------------------------------

Release 1.0's figures come from its release run at commit 5e7d983 (``make signoff`` from a
clean checkout), which the clean builds at 224bdc5 and ceff99a repeated exactly. Release
1.1's come from its release run at commit ceff99a (``make signoff`` with the release bars
from a clean checkout, ``runs/release_1_1.rst``), release 1.2's from its release run at
commit 8d1eff7 (``runs/release_1_2.rst``), and release 2.0's from its release run at commit
46fe4d9 (``runs/release_2_0.rst``). Each release is rebuilt by ``make signoff`` in a clean
checkout of its commit, with a copy of the locked limits beside it. The last column names
the check.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 14 14 16 10

   * - Target
     - Specification
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 2.0
     - Check
   * - Descriptors per partition
     - at least 1,000 per us
     - 1,050.4 per us
     - 1,050.4 per us
     - 1,050.4 per us
     - 1,050.4 per us
     - sign-off bench, workload
   * - Results per descriptor offered
     - 100%
     - 100%
     - 100%
     - 100%
     - 100%
     - sign-off bench, workload
   * - Latency, pin to pin
     - exactly 12 cycles
     - 12 in every run
     - 12 in every run
     - 12 in every run
     - 12 in every run
     - sign-off bench, all 12 runs
   * - Table capacity filled and hit
     - 100%
     - 100% (1,280 flows a partition)
     - 100%
     - 100%
     - 100%
     - sign-off bench, capacity
   * - Partition setup and hold, routed
     - no negative slack
     - +33.9 ps, +11.2 ps
     - the same partition
     - the same partition
     - +27.1 ps, +12.0 ps
     - partition sign-off
   * - Block setup and hold, routed
     - no negative slack
     - +4.9 ps (descriptors at the slow corner), +9.6 ps (fast corner)
     - +7.5 ps (descriptors), +9.9 ps (fast corner)
     - +7.45 ps, +9.92 ps, on the partition's hand-off models
     - +8.6 ps, +3.6 ps after the ECO (+8.6, +3.7 before it)
     - block sign-off
   * - Flat setup and hold across the hierarchy
     - no negative slack
     - +2.7 ps (descriptors at the slow corner), +10.2 ps (fast corner)
     - +3.5 ps, +10.2 ps
     - +3.5 ps, +10.2 ps
     - +2.6 ps, +6.0 ps after the ECO (+3.8, +6.1 before it)
     - own flat timing check
   * - Insertion delay, both clocks
     - at most 650 ps with the 5% derate (609 ps before it)
     - 584.0 ps core_clk, 234.1 ps mgmt_clk, before derate at the slow corner
     - 584.0 ps, 234.5 ps
     - 584.0 ps, 234.5 ps
     - 585.3 ps, 233.3 ps (581.1 ps before the ECO)
     - own clock check
   * - Partition clock pins
     - at most 360 ps, within 30 ps
     - 353.8 to 358.1 ps (4.3 ps of spread)
     - 354.1 to 358.4 ps
     - 354.1 to 358.4 ps
     - 356.7 to 358.1 ps (1.4 ps of spread)
     - own clock check
   * - Skew, block, partition and interface
     - 120 ps, 60 ps and 60 ps
     - 62.2 ps, 24.9 ps inside a partition, 53.3 ps between the interface registers
     - 61.9 ps, 24.9 ps, 53.0 ps
     - 61.9 ps, 24.9 ps, 53.0 ps
     - 78.1 ps (74.6 before the ECO), 27.3 ps, 54.4 ps
     - own clock check
   * - Static IR drop
     - 1.0% partition, 2.0% top
     - 0.61% partition, 0.85% VDD and 0.955% VSS top
     - 0.955% top (worst rail)
     - 0.955% top (worst rail)
     - 0.50% partition, 0.653% top (VDD)
     - sign-off ``ir``
   * - Power at the sign-off workload
     - release 2.0: at most 85 mW partition, 380 mW block
     - 145.6 mW partition, 621.2 mW block
     - 621.2 mW
     - 621.2 mW
     - 62.43 mW partition, 288.6 mW block
     - sign-off power and goals
   * - SLVT share
     - at most 25% of cells
     - 2.2% partition, 1.6% block
     - 1.6% block
     - 1.6% block
     - 4.4% partition, 3.2% block
     - own Vt check
   * - Partition utilization at the start
     - 63%
     - 62.9% at the floorplan, 66.9% routed
     - the same partition
     - the same partition
     - 66.7% routed, the same floorplan
     - ``runs/mlfq_partition_floorplan.rst``, partition sign-off
   * - Outline
     - about 2:1, die at most 11,500 and 76,200 um2
     - 87.912 x 130.680 um (11,488 um2), 385.128 x 197.640 um (76,117 um2, 1.95:1)
     - unchanged (sign-off ``frozen``)
     - unchanged (sign-off ``frozen``)
     - unchanged (floorplan check, LEF equal)
     - sign-off goals, floorplan check
   * - Channels between partitions
     - at most 12 um
     - 10.0 um
     - unchanged
     - unchanged
     - unchanged
     - floorplan check
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 100% top, 93.3% partition (28 of 30, ``runs/mutants.rst``), control mutants 100% at both levels
     - 100% top and control; 12 of 12 in the change (``make eco-mutants``)
     - 100% top and control; 12 of 12 in the change
     - 100% top and control, 96.7% partition (29 of 30); 12 of 12 in the change
     - sign-off ``mutants``, own ECO mutants
   * - Hand-off Liberty against each level's timing
     - every arc within 2 ps at both corners
     - failed: 332 clock-to-output arcs, by a check that left the pin capacitance out and derated them itself
     - as release 1.0 (333 arcs)
     - within 1.0 ps partition, 1.3 ps block
     - within 1.1 ps partition, 1.1 ps block
     - own Liberty checks
   * - ECO bounds (release 1.1 goals)
     - 24 cells added at most, none moved, removed or resized, 85 nets rerouted at most
     - not an ECO
     - 24 added, 0 moved, removed or resized, 73 nets rerouted
     - 24 added, 0 moved, removed or resized, 73 nets rerouted
     - 24 added, 0 moved, removed or resized, 77 nets rerouted
     - sign-off ``frozen`` and goals
