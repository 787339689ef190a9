Release 1.0
===========

Release 1.0 is built from commit 5e7d983. A clean clone of the repository at that commit,
with an empty ``build/`` beside a copy of the locked limits, ran::

    make signoff handoff THREADS=6 SIGNOFF_FLAGS=--record

in an environment of only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PDK``, ``PYTHON_EXE``,
a fresh ``HOME`` and ``TMPDIR``. It built the kit copy, synthesized and laid out the
partition at the fixed 8 threads, wrote its views from its routed database, signed it off,
built the block on those views, signed it off, ran the project's own checks and wrote the
hand-off views of both levels. No step was run by hand, no database was copied in, and no
extra ECO round was run. It took 61 minutes 52 seconds and ended with exit code 0.

Verdicts
--------

::

    SIGNOFF PASS mlfq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mlfq_demoter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    scan: PASS, 8 chains, longest 425 flops, every chain shifted its pattern after exactly its length
    scan: PASS, 40 chains, longest 684 flops, every chain shifted its pattern after exactly its length
    xprop: PASS, netlist of xprop_partition_tb: 204 edges checked, no control output unknown after reset
    xprop: PASS, netlist of xprop_demoter_tb: 421 edges checked, no control output unknown after reset
    clocks: PASS, insertion and skew within every budget in 4 mode and corner runs (parasitics: top extracted, partition extracted)
    flat: PASS, no negative setup or hold slack in 4 mode and corner runs, across the block boundaries included (parasitics: top extracted, partition extracted)
    vt: PASS, 361 of 16218 cells are SLVT (2.2%), limit 25%
    vt: PASS, 1444 of 87585 cells are SLVT (1.6%), limit 25%

``signoff/pending`` listed no item, so both levels are signed off. The sign-off reports are
in ``runs/signoff_mlfq_partition.rst`` and ``runs/signoff_mlfq_demoter.rst`` and the own
checks in ``runs/checks.rst``.

Figures
-------

=======================================  ===================  ===================
Figure                                   Partition            Block
=======================================  ===================  ===================
setup slack, worst mode and corner       +33.9 ps             +4.9 ps
hold slack, worst mode and corner        +11.2 ps             +9.6 ps
static IR drop, worst rail               0.61%                0.95% (VSS), 0.85% VDD
power at the workload                    145.6 mW             621.2 mW
descriptors per partition                1,050.4 per us       1,050.4 per us
latency, pin to pin                      12 cycles            12 cycles
capacity                                 100%                 100%
mutants caught                           93.3% (28 of 30)     100%
die                                      87.912 x 130.680 um  385.128 x 197.640 um
cells after synthesis                    12,108               15,973 of its own
router and DRC markers judged            0                    0
=======================================  ===================  ===================

The block's mean register arrival M is 556.1 ps at the slow corner, 401.6 ps typical and
313.0 ps fast, so the descriptors keep 93.9 ps of offset at the slow corner. The ratios of
the fast and typical corners to the slow one are 0.563 and 0.722, against the 0.572 and
0.727 that the constraints record for sessions of one corner. The difference is within
the 0.01 that the constraints accept, and it makes sign-off hold the results 6 ps and
3 ps longer at those corners than the layout needs, so the recorded figures were kept. The own clock
check reads the latest sink at 584.0 ps of 609 ps, the partition pins at 353.8 to 358.1 ps
of 360 ps, the partition's tree at 207.1 ps of 245 ps and the interface registers 53.3 ps
apart of 60 ps. The flat timing check meets setup by 2.7 ps (a descriptor at the slow
corner) and hold by 10.2 ps.

These figures match those of the README, which takes them from this run.

What was and was not run
------------------------

* ``--record`` renewed ``runs/signoff.csv``, which the run's checkout then held as a
  change (the hand-off manifest names the commit ``5e7d983-dirty`` for that reason). The
  renewed file is committed after the release commit, and the ``record`` check was not
  compared in this run.
* ``signoff run --release`` was not run at either level in this run. It was run later, on
  a clean build of commit 224bdc5 (Release bars, below).
* The DRC deck ran on a sample of 156 of the block's 780 windows, as sign-off chooses, and
  143,532 markers of the 16 rules that stock blocks break were not judged.
* The macros have typical-only timing views, so every figure on a path through them is
  an estimate.
* ``make handoff`` built every view of both levels. The block's Liberty was read for its
  port arcs (``doc/integration.rst``, Port timing of the block's Liberty); no timing of
  the views at a chip level was run.

Release bars
------------

A second clean clone, at commit 224bdc5, which holds the same RTL, constraints, flow and
sign-off configurations as 5e7d983 and the ``runs/signoff.csv`` of the release run, with a
fresh ``build/`` link and ``HOME``, ran::

    make signoff THREADS=6
    signoff run signoff/mlfq_partition.toml -j 6 --release
    signoff run signoff/mlfq_demoter.toml -j 6 --release

The partition's release run came before the block's, and each report was kept before the
next run emptied its folder. ``make signoff`` took 70 minutes 15 seconds (beside other
work on the machine), the partition's release run 14 minutes 49 seconds and the block's
53 minutes 54 seconds, and all three ended with exit code 0::

    SIGNOFF PASS mlfq_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlfq_demoter: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    (the same two lines from each of the two release runs)

Both release runs passed every item with the release bars, ``signoff/pending`` listed
nothing, and ``record`` was now judged: all 20 figures of the partition and 21 of the
block lay within 2% of ``runs/signoff.csv`` (the slacks exactly on their recorded
values, +33.9 ps and +11.2 ps for the partition, +4.9 ps and +9.6 ps for the block). The own
checks of ``make signoff`` passed as in the release run (scan, reset from X, clocks, flat
timing and Vt share at both levels). The rebuilt layout therefore repeats the release
run's figures exactly at the fixed thread count.

The not-applicable checks are those with nothing to judge in this design: ``frozen``
(neither configuration freezes anything), ``antenna`` (the ASAP7 kit has no antenna
rules), ``rebuilt`` (no committed view is compared with a built one), ``faults`` (no
project fault is listed) and, at the partition, ``levels`` (it holds no hardened block).

What the release bars added
---------------------------

Each check's items and figures in the release reports were compared with those of the
ordinary run of ``make signoff`` on the same build. They are equal, item for item, and
only the run times differ, among them the bench's own figure of simulation seconds. The release bars turn any open item into a failure, and there was
none. They did not widen the DRC sample: the block's deck ran on the same 156 of its 780
windows of 10 um (and the partition's on 36 of 126), as ``signoff help decks`` describes
for every run, with 143,532 markers in the 16 rules that stock blocks break left unjudged.
The block's DRC took 47 minutes in the ordinary run and 54 in the release run.

To read more of the block than the sample, the deck was run once more on the same build
with another draw of windows (``signoff run signoff/mlfq_demoter.toml --only drc --seed 2``,
and the same for the partition), with the outcome below. Whether the second draw
overlaps the first was not counted, so together they read at most 312 of the block's 780
windows and 72 of the partition's 126.

=========  ==================  =======  ==========================================
Level      Draw                Verdict  Markers in the rules that stock blocks break
=========  ==================  =======  ==========================================
partition  sign-off's own      PASS     18,997 in 11 rules, 36 windows
partition  ``--seed 2``        PASS     19,136 in 12 rules, 36 windows
block      sign-off's own      PASS     143,532 in 16 rules, 156 windows
block      ``--seed 2``        PASS     145,598 in 16 rules, 156 windows
=========  ==================  =======  ==========================================

No rule outside those that stock blocks break was hit in either draw. The windows not
drawn (at least 468 of the block's and 54 of the partition's) were not checked.

The release run of release 1.1, from a clean checkout at commit ceff99a with the release
bars (``runs/release_1_1.rst``), rebuilt release 1.0's two levels once more and gave
``SIGNOFF PASS`` at both, with the same figures.
