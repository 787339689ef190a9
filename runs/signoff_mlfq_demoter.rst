Block sign-off
==============

Release run
-----------

``signoff run signoff/mlfq_demoter.toml -j 6 --record`` ran in ``make signoff`` from a clean
checkout at commit 5e7d983 (``runs/release_1_0.rst``) on the block that the same run had
just built, after the partition's own sign-off. It took 38 minutes and ended in a pass.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 33 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  design       14 of 14 items passed, 49 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 114 s
    PASS  rtl          6 of 6 items passed, 243 s
    PASS  crossings    7 of 7 items passed, 290 s
    PASS  bench        16 of 16 items passed, 316 s
    PASS  parasitics   3 of 3 items passed, 341 s
    PASS  electrical   13 of 13 items passed, 342 s
    PASS  slack        42 of 42 items passed, 344 s
    PASS  corners      11 of 11 items passed, 347 s
    PASS  coverage     3 of 3 items passed, 365 s
    PASS  routing      6 of 6 items passed, 407 s
    PASS  macros       11 of 11 items passed, 409 s
    PASS  power        4 of 4 items passed, 499 s
    PASS  lvs          7 of 7 items passed, 536 s
    PASS  ir           2 of 2 items passed, 847 s
    PASS  constrained  19 of 19 items passed, 1217 s
    PASS  clocks       13 of 13 items passed, 1217 s
    PASS  exceptions   3 of 3 items passed, 1218 s
    PASS  sdc          23 of 23 items passed, 1218 s
    PASS  gatesim      24 of 24 items passed, 1230 s
    PASS  mutants      2 of 2 items passed, 1891 s
    PASS  drc          3 of 3 items passed, 2284 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mlfq_demoter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check that failed in the first pass below now passes. Setup is met by 4.9 ps at
the slow corner (a descriptor input, ``desc1_data[115]``, while the results keep
109.5 ps) and hold by 9.6 ps at the fast corner, with the block's clock centred on the
neighbours' 650 ps (``runs/mlfq_demoter_clock_centring.rst``). The static
drop is 0.85% on VDD and 0.95% on VSS, 6.7 mV at most, with the partitions' 146 mW each
included (``runs/mlfq_demoter_power_grid.rst``). The crossing entries added after the first
pass are judged in the whole run. Its figures are in ``runs/signoff.csv``.
The slow corner's setup items of the report read::

    setup/func/SS: 0.00486 ns (at least 0), desc1_data[115] to u_partition1/desc_data[115]
    output_setup/func/SS: 0.10951 ns (at least 0), u_partition2/result_data[5] to result2_data[5]

=====================================  ======================  ===================================
Figure                                 Value                   Limit or note
=====================================  ======================  ===================================
setup slack, worst mode and corner     +4.9 ps                 slow corner, descriptor inputs
hold slack, worst mode and corner      +9.6 ps                 fast corner
clock latency of the top's registers   556.1 ps                mean, slow corner
clock skew of the top's registers      25.1 ps
static IR drop                         0.95%                   2.0%, the top's share
power at the workload                  621.2 mW                618.8 mW of it in macros and partitions
die                                    385.128 x 197.640 um    76,117 um2 of the goal's 76,200
cells of all levels                    64,344                  the top's own 15,973 after synthesis
DRC markers outside the stock rules    0
=====================================  ======================  ===================================

First pass
----------

A whole ``signoff run signoff/mlfq_demoter.toml -j 6 --record`` ran on a copy of the routed
block of run Q (``runs/mlfq_demoter_routing.rst``, final files of the configuration at
commit 7766b43), with the partition's sign-off run of ``runs/signoff_mlfq_partition.rst``
beside it. The copy was judged through the configuration's ``synth`` and ``layout``
variables, because the flow folder was being rebuilt at the time. It took 38 minutes on six
threads and ended in a fail on three checks. Its figures are in ``runs/signoff.csv``.

::

    PASS  equiv        6 of 6 items passed, 91 s
    PASS  rtl          6 of 6 items passed, 192 s
    FAIL  slack        41 of 42 items passed, 220 s
            fail setup/func/SS: -0.004492 ns (at least 0), desc3_data[91] to u_partition3/desc_data[91]; 82 of 10997 endpoints miss, by 0.08646 ns in all
    FAIL  crossings    2 of 3 items passed, 224 s
            fail unlisted/func: 2745 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_partition3.scan_in[7] (core_clk), ...
    PASS  routing      6 of 6 items passed, 334 s
    PASS  lvs          7 of 7 items passed, 387 s
    PASS  clocks       13 of 13 items passed, 847 s
    FAIL  ir           0 of 2 items passed, 860 s
            fail drop/VDD: 6.9083 % (at most 2), 48.4 mV at u_partition0 (45.684, 124.557)
            fail drop/VSS: 6.504 % (at most 2), 45.5 mV at u_partition3 (339.444, 124.173)
    PASS  gatesim      24 of 24 items passed, 908 s
    PASS  mutants      2 of 2 items passed, 1761 s
    PASS  drc          3 of 3 items passed, 2266 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL mlfq_demoter (not signed off): 26 passed; failed: crossings, ir, slack

What failed, and what followed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Crossings. The configuration had only the reset entry. The register port's request and
acknowledge levels, the request's address, data and write flag, the held read data and the
scan inputs passed to the partitions were then listed as synchronizer, qualified and static
crossings. ``--only crossings`` on the same copy then passed 7 of 7 items (the static entry
for the scan inputs is listed with its reason and not verified). The whole run was not
repeated.

Slack. 82 descriptor inputs miss setup at the slow corner by up to 4.5 ps. The block's
constraints time the descriptors against the neighbours' 650 ps clock (review finding S2),
and the partition pins may not be clocked later than 250 ps. Hold is met at every corner
and mode (+0.1 ps at the fast corner). The miss stands in ``signoff/pending``.

IR drop. The static drop is 6.9% on VDD and 6.5% on VSS against the top's 2.0%, worst over
the partitions. Each partition draws 145.6 mW in its own run, almost all of it in the
register files' Liberty power, and the M7 straps that join the partitions' M6 pins to the
M8 and M9 grid are too sparse for that current. The partition's own drop is 0.61%. The
grid over the partitions must be made denser, and the miss stands in ``signoff/pending``.

=====================================  ======================  ===================================
Figure                                 Value                   Limit or note
=====================================  ======================  ===================================
setup slack, worst mode and corner     -4.5 ps                 slow corner, descriptor inputs
hold slack, worst mode and corner      +0.1 ps                 fast corner
clock latency of the top's registers   478.6 ps
clock skew of the top's registers      21.2 ps
static IR drop                         6.91%                   2.0%, the top's share (not met)
power at the workload                  621.2 mW                618.8 mW of it in macros and partitions
die                                    385.1 x 197.6 um
cells of all levels                    64,360                  the top's own 15,968 after synthesis
DRC markers outside the stock rules    0
=====================================  ======================  ===================================

Not checked by this run: timing inside the partitions from the block's clock (the top is
timed by the partition's Liberty views); that is the own flat timing check of
``runs/checks.rst``, which misses by a few ps on port paths.
