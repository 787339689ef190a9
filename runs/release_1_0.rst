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
* ``signoff run --release`` was not run at either level. It would repeat the whole run
  with the release bars, and the session's time went to CI at the landing commit instead.
* The DRC deck ran on a sample of 156 of the block's 780 windows, as sign-off chooses, and
  143,532 markers of the 16 rules that stock blocks break were not judged.
* The macros have typical-only timing views, so every figure on a path through them is
  an estimate.
* ``make handoff`` built every view of both levels. The block's Liberty was read for its
  port arcs (``doc/integration.rst``, Port timing of the block's Liberty); no timing of
  the views at a chip level was run.
