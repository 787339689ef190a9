Release 2.1
===========

Release 2.1 is a new base of both levels. It adds spare cell islands at the
partition and at the top, so that a later change can be made in metal and via layers
alone, and a read-only REVISION register at 0x0018 whose metal field comes from eight
pairs of TIEHI and TIELO cells (Kumara-MLFQ demoter specification, RTL freeze and Spare
cells). Release 1.1's threshold hold is now part of the RTL, the model and the
testbench, and its ECO left ``make signoff``. The outlines, the pins and their order,
the macro placement, the grid and the clock plan are those of release 2.0, and the LEF
abstracts of both levels equal release 2.0's byte for byte.

The RTL of release 2.1 is frozen at commit 00a08fe. The threshold hold joined it at
e04f7f7 from release 1.1's patches, and REVISION at 00a08fe. No RTL file changed after
that commit.

The recording run
-----------------

The islands and the revision ties were brought to their final form over five builds
(``runs/spare_islands.rst``). The figures moved, so ``make signoff THREADS=6
SIGNOFF_FLAGS=--record`` ran first, in a worktree at commit 5377af5 whose build held
that commit's layouts. It took 52 minutes 50 seconds, gave ``SIGNOFF PASS`` at the
partition (28 checks) and the block (29 checks), with ``record`` not judged, and every
own check and both Liberty checks passed. Its ``runs/signoff.csv`` was committed as
16e0824, without the rows of release 1.1's ECO configuration, which left main.

The release run
---------------

Release 2.1 is built from commit 16e0824. A clean clone of the repository at that
commit, with a fresh ``build/`` link beside a copy of the locked limits and a fresh
``HOME``, ran::

    make signoff THREADS=6 SIGNOFF_FLAGS=--release

which built both levels from synthesis, wrote the partition's hand-off views, signed
off the partition and then the block on the partition's models, ran the own checks and
the base digest, wrote the hand-off views of both levels and ran both Liberty checks.
No database was copied in, and nothing stopped it. It took 72 minutes 14 seconds and
ended with exit code 0::

    SIGNOFF PASS mlfq_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlfq_demoter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with ``record`` judged at both levels. Every own check passed: the scan shift through
every chain of both levels, reset from X at the RTL and the netlist of both levels, the
clock budgets with the wclk lead, flat timing, the SLVT share, the clock edge check and
its variant with a gate held open, the island check of both levels, and the bank
activity check, followed by both Liberty checks::

    flat: PASS, no negative setup or hold slack in 4 mode and corner runs, across the block boundaries included
    check_spares: PASS, 30 passed, 0 failed        (mlfq_partition)
    check_spares: PASS, 102 passed, 0 failed       (mlfq_demoter, revision pairs included)
    liberty: PASS, 2176 arcs of 2 corners within 2 ps of the timer
    liberty: PASS, 5912 arcs of 2 corners within 2 ps of the timer

The final DEF files and netlists of both levels equal the recording run's byte for byte,
and so do the base digests and the LEF and Liberty views. The GDS files differ only in
the dates of their library and structure records (241 and 290 records, no other record
differs), and the SPEF views only in their date line.

Figures
-------

Release 2.0's figures are those of its release run (``runs/release_2_0.rst``), of the
block after release 1.1's ECO, which is the block that release 2.0 hands off. Release
2.1's come from its release run, whose sign-off reports and own check logs they were
read from.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0
     - Release 2.1
     - Check
   * - Partition power at the sign-off workload
     - 62.43 mW
     - 62.37 mW
     - partition sign-off, power
   * - Block power at the sign-off workload
     - 288.6 mW
     - 288.55 mW
     - block sign-off, power
   * - Partition setup and hold
     - +27.1 ps, +12.0 ps
     - +31.2 ps, +11.3 ps
     - partition sign-off, slack
   * - Block setup and hold
     - +8.6 ps, +3.6 ps
     - +11.6 ps (desc3_valid), +4.3 ps (fast corner, a histogram SRAM address)
     - block sign-off, slack
   * - Flat setup and hold
     - +2.6 ps, +6.0 ps
     - +1.6 ps (desc3_data[4], slow), +5.1 ps (fast)
     - own flat timing check
   * - Latest sink, core_clk and mgmt_clk
     - 585.3 ps, 233.3 ps
     - 582.5 ps, 185.0 ps
     - own clock check, slow corner before derate
   * - Partition clock pins
     - 356.7 to 358.1 ps
     - 356.9 to 359.1 ps
     - own clock check
   * - Partition tree
     - 191.7 ps
     - 196.7 ps
     - own clock check
   * - Skew, block, inside a partition, interface
     - 78.1, 27.3, 54.4 ps
     - 72.4, 26.8, 54.7 ps
     - own clock check
   * - wclk lead over rclk
     - 0.9 ps slow, 0.5 ps fast
     - 1.2 ps slow, 0.6 ps fast
     - own clock check
   * - Static IR drop
     - 0.50% partition, 0.653% top
     - 0.505% partition, 0.716% top (VSS)
     - sign-off ir
   * - SLVT share
     - 4.4% partition, 3.2% block
     - 4.9% partition, 3.6% block
     - own Vt check
   * - Spare islands
     - none
     - 28 in the partition, 91 at the top
     - own island check
   * - Farthest function cell from an island, routed
     - none
     - 19.06 um partition, 14.96 um top
     - own island check
   * - Spare area
     - none
     - 53.9 um2 (2.1%) partition, 175.1 um2 (4.8%) top
     - own island check
   * - Scan chains
     - 8 of up to 425 flops, 40 of up to 686
     - 8 of up to 425 flops, 40 of up to 684
     - own scan check
   * - Mutants caught
     - 29 of 30 partition, 100% top and control
     - 29 of 30 partition, 100% top and control
     - sign-off mutants
   * - Hand-off Liberty against each level's timing
     - within 1.1 ps
     - within 0.9 ps partition, 1.2 ps block
     - own Liberty checks

The spare cells leak about 0.2 uW in all, so the power moves only with the new
placement and routing. The partition's tree is 5 ps longer than release 2.0's and the
block's latest sink 2.8 ps earlier, all within the clock plan. The flat descriptor
setup is 1.0 ps thinner than release 2.0's (``runs/spare_islands.rst``).

Base digest
-----------

``make signoff`` writes a base digest of each routed level (``scripts/base_digest.py``):
every instance's master, location and orientation and a hash of each GDS layer below
M1. The digests of the release run are committed in ``runs/base_digest/``, and
``make check-base-digest`` compares a build with them. Release 2.2's metal-only ECO is
to compare its rebuilt start with them before it patches.

Pictures
--------

``mlfq_partition_routed.png`` and ``mlfq_demoter_routed.png`` are drawn from the
release run's final DEFs by ``make picture-routed-LEVEL``, and ``mlfq_demoter_small.png``
by ``make picture-routed-mlfq_demoter PICTURE_ROUTED_RESOLUTION=0.8``.
``mlfq_partition_spares.png`` and ``mlfq_demoter_spares.png`` show the same layouts'
instances with the spare islands in red and the revision ties in blue
(``make picture-spares-LEVEL``).

What was not run, and what is open
-----------------------------------

Mutant 27 of the partition's sign-off draw, a read enable held at 1 for bubbles, still
survives there. It changes only which register file banks are clocked, which no port
shows, and sign-off's design check bars a bench that reaches inside the design. The
project's bank activity check (``make bank-activity``, part of ``make checks`` since
this release) compares every bank's reads and writes in the workload run with the
reference model's counts and failed on that mutant (3,447 bank 0 reads against 3,200
in every way, ``runs/mutants.rst``).

Release 2.2, the metal-only change that these spares are for, is not built.
