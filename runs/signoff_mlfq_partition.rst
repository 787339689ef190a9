Partition sign-off
==================

Release run
-----------

``signoff run signoff/mlfq_partition.toml -j 6 --record`` ran in ``make signoff`` from a clean
checkout at commit 5e7d983 (``runs/release_1_0.rst``), on the partition that the run had
just built at the fixed 8 threads. It took 16 minutes and ended in a pass.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 25 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  crossings    2 of 2 items passed, 124 s
    PASS  lvs          7 of 7 items passed, 126 s
    PASS  parasitics   3 of 3 items passed, 142 s
    PASS  equiv        6 of 6 items passed, 142 s
    PASS  electrical   13 of 13 items passed, 142 s
    PASS  slack        36 of 36 items passed, 142 s
    PASS  corners      11 of 11 items passed, 142 s
    PASS  macros       7 of 7 items passed, 158 s
    PASS  rtl          7 of 7 items passed, 232 s
    PASS  routing      6 of 6 items passed, 402 s
    PASS  coverage     3 of 3 items passed, 406 s
    PASS  bench        15 of 15 items passed, 409 s
    PASS  power        3 of 3 items passed, 509 s
    PASS  constrained  19 of 19 items passed, 522 s
    PASS  clocks       10 of 10 items passed, 522 s
    PASS  exceptions   3 of 3 items passed, 522 s
    PASS  sdc          20 of 20 items passed, 523 s
    PASS  ir           2 of 2 items passed, 591 s
    PASS  gatesim      24 of 24 items passed, 607 s
    PASS  drc          3 of 3 items passed, 644 s
    PASS  mutants      2 of 2 items passed, 651 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS mlfq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of the first pass below to the reported digit: setup +33.9 ps,
hold +11.2 ps, static drop 0.61%, power 145.6 mW, utilization 66.9%.

First pass
----------

A whole ``signoff run signoff/mlfq_partition.toml -j 4 --record`` ran on the routed partition
of ``runs/mlfq_partition_routing.rst`` (``make final-mlfq_partition``, RTL of commit
a875e79, configuration of commit e1aeca1) and ended in a pass. It took 19 minutes on four
threads. Its figures are in ``runs/signoff.csv``.

::

    PASS  structure    7 of 7 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  lvs          7 of 7 items passed, 103 s
    PASS  routing      6 of 6 items passed, 384 s
    PASS  slack        36 of 36 items passed, 493 s
    PASS  clocks       10 of 10 items passed, 730 s
    PASS  ir           2 of 2 items passed, 761 s
    PASS  coverage     3 of 3 items passed, 794 s
    PASS  gatesim      24 of 24 items passed, 1088 s
    PASS  drc          3 of 3 items passed, 1109 s
    PASS  mutants      2 of 2 items passed, 1134 s
    SIGNOFF PASS mlfq_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

An earlier whole run on the same layout failed only ``structure`` (six TCP flag bits of the
descriptor that the partition never reads) and ``record`` (no row yet in
``runs/signoff.csv``). The flag bits are now listed under ``[[allow]]`` with their reason.

=====================================  ======================  ===================================
Figure                                 Value                   Limit or note
=====================================  ======================  ===================================
setup slack, worst mode and corner     +33.9 ps                slow corner, functional mode
hold slack, worst mode and corner      +11.2 ps                fast corner
clock latency                          205.7 ps                360 ps inside a partition
clock skew                             21.2 ps                 60 ps inside a partition
clock slew at typical                  37.9 ps                 60 ps
static IR drop                         0.61%                   1.0%, the partition's share
power at the workload                  145.6 mW                139.7 mW of it in the 20 register files
die                                    87.9 x 130.7 um
utilization                            66.9%                   cells, taps and macros over the core
DRC markers outside the stock rules    0                       18,997 in rules that stock blocks break
=====================================  ======================  ===================================

Notes that the run printed and that stand: the register files' timing views are typical
only, so paths through them are estimates; the register files have no layout, so DRC and
LVS take them as their LEF pins; the ``rtl`` check rests 38 of 13,140 compare points on
random cycles instead of a proof; two mutants survive (5 and 27), which
``runs/mutants.rst`` shows to change no output.
