Partition clock tree
====================

This is a trial of the clock tree step on run E of ``mlfq_partition_placement.rst``, made so
that the top could take the partition's views from a built tree. It ran with
``make cts-mlfq_partition`` and the partition RTL of commit 5ba51cc. The step builds the
tree, reads the functional constraints again with ``::clock_tree_built`` set, so that the
port budgets count from the mean arrival of the built tree, and then repairs setup and hold
with a hold margin of 10 ps.

Tree
----

The first tree had no bound on skew. The builder then spends skew on timing, so the second
run gave it a limit of 50 ps (the specification allows 60 ps inside a partition). The tree
builder reported::

    [INFO CTS-0901]  Latency 280.7 - 292.6 ps, skew 11.9 ps, largest slew at a register 37.8 ps
    [WARNING CTS-0928] By the timer the registers of core_clk lie 62.1 ps apart, over all
    ways and edges, derates included. That passes -max_skew.

Read on the placed tree at each corner alone, with the 5% derates:

======  ===================  ==========
Corner  Latency (ps)         Skew (ps)
======  ===================  ==========
slow    245 to 307           62 (rise), 72 (fall)
fast    132 to 176           44
======  ===================  ==========

The latency stays within the 360 ps that a partition may use. The skew at the slow corner
with derates is 2 ps over the 60 ps budget and has to come down in the next run. The
threshold registers behind their clock gates hold both ends of the spread.

After the power grid change (``mlfq_partition_power_grid.rst``) the tree builder reported
16 ps of its own skew and the timer 64.9 ps with derates, and hold repair took 1,407
buffers. A limit of 35 ps in place of 50 gave the same tree, since the builder's own skew is
far inside both. Most of the spread at the slow corner is the 5% derate on about 280 ps of
latency and the branches behind the clock gates.

Timing and hold
---------------

After repair the worst setup slack is 34.0 ps (from ``u_control.rank_start[0]`` to the P6
second-best count), with no negative slack, and hold passes with the 10 ps margin. Hold
repair inserted 1,500 buffers, 880 of them into the scan inputs of chained flops, whose
neighbours in a chain sit next to each other and differ only by clock skew. That is 9% of
the cells.

Not checked
-----------

The tree is not routed, so latency and skew rest on placement parasitics. The clock
gates reach the tree 129.5 ps before their last register (CTS-0927), which the reports count
as skew. Ordering the chains by clock tree leaf after the tree is built could save most of
the scan hold buffers, and was not tried.

Tree on the 63% floorplan
-------------------------

The same recipe ran on the five-column floorplan of ``mlfq_partition_floorplan.rst`` with
``make cts-mlfq_partition``. Two changes followed, each kept because it helped.

Scan order by clock leaf. ``flow/common/scan_order.tcl`` now runs in the step's hook, after
the tree and before the constraints are read again. It takes every scan input off its net,
groups the 3,399 flops by the clock net at their pins (the net of one leaf buffer), fills
the eight chains from west to east with whole leaves, and stitches again between the same
port buffers. A flop's scan input then comes from a neighbour on the same leaf net, whose
clock differs from its own only by that net's wire, and hold repair has little left to do
on the shift paths. The chains change leaf 118 times in all::

    scan order: 3399 flops on 111 clock leaves, chains of up to 425
    [INFO RSZ-0046] Found 258 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 565 hold buffers.

The script stops where the stitch left no port buffers, as it did when it was run on the
database before the stitch (``scan order: no scan_in_buffer_0 from the stitch``). Of the
565 buffers, 17 drive scan inputs, against about 880 before. The rest guard the
register file inputs (91), data inputs of flops (135) and logic inputs.

A shorter tree. Most of the skew at the slow corner is the 5% derate on each side of
about 230 ps of latency (the latest register against the earliest, without CRPR). The
nominal spread was 35 ps. A BUFx24 root and leaf clusters of up to 40 sinks within 60 um
(``CTS_TREE_ARGS``) give a tree of four to five levels in place of five to six. Other
settings were tried on the same placement and left out: stronger tree buffers (skew 66 to
81 ps, since the builder then balanced worse), smaller clusters (64 to 66 ps), a tighter
slew aim (63 ps) and ``-no_timing`` (61 ps). ``repair_clock_tree`` on the routed tree
undid its own round, which left hold at 5 ps.

Read by ``report_clock_latency`` at each corner alone, with the derates:

============================  =============  =========  =============  ============
Tree                          Slow (ps)      Skew (ps)  Fast (ps)      Hold buffers
============================  =============  =========  =============  ============
first recipe                  200.9-259.1    58.2       105.8-144.1    1,429
with scan order               200.9-259.1    58.2       105.8-144.1    596
and the shorter tree          185.8-239.3    53.6       102.0-138.6    565
the same, routed              181.7-239.0    57.3       98.4-135.5     565
============================  =============  =========  =============  ============

After repair the clock tree step has +34.1 ps of setup slack and +10.0 ps of hold slack.
The latency stays within 360 ps and the skew within 60 ps at the slow corner, also after
routing. The routed tree is in ``mlfq_partition_routing.rst``.
