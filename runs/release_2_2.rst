Release 2.2
===========

Release 2.2 keeps class 3, the switch's network control traffic, in queue 0, and its
REVISION reads 0x00000101. It is made in metal and via layers alone on release 2.1's
routed partition and block (Kumara-MLFQ demoter specification, Release 2.2). The RTL,
model and testbench of release 2.1 stay frozen, and the change is held as patches in
``eco/control_class/``, which ``make metal-src`` applies to a copy.

The development build
---------------------

The change was brought up on a development build that was release 2.1's release build
itself (``runs/release_2_1.rst``), so that its start was the released layout. On it the
ECO, the final and hand-off views and both metal configurations were run, and the two
configurations were recorded with ``signoff run signoff/LEVEL_metal.toml -j 6
--record`` (commit e1162d3). That run failed the design check at both levels, since the
patched bench then had 13 runs where sign-off allows twelve, and the block's levels
check with it. Sign-off's mutation check drew two mutants that no run caught, one in
the partition's victim rank and one in the top's threshold scan, because class 3's
thresholds now decide no queue. The bench was then fitted to twelve runs, with the
management reset case carried by control_class, and it gained a record tie case in
flows and reads of every class 3 threshold in aging, which catch both
(``eco/control_class/README.rst``). The recorded figures come from the workload run and
the layouts, which these changes leave as they are.

The release run
---------------

Release 2.2 is built from commit 2a99b40. A clean clone of the repository at that
commit, with a fresh ``build/`` link beside a copy of the locked limits and a fresh
``HOME``, ran::

    make signoff THREADS=6 SIGNOFF_FLAGS=--release

It rebuilt release 2.1 from synthesis, signed it off, ran its own checks, base digests,
hand-off views and Liberty checks, and then made release 2.2: the patched copy and its
synthesis, the base digest compare of each routed level, the change, the final and
hand-off views of both changed levels, their sign-off, the own checks, mask lists and
changed paths of both, the mutants of the change and both Liberty checks. No database
was copied in, and nothing stopped it. It took 160 minutes 25 seconds, with no other flow
or CI run beside it, ended with exit code 0, and gave::

    SIGNOFF PASS mlfq_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlfq_demoter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mlfq_partition_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mlfq_demoter_metal: 31 passed; not applicable: antenna, rebuilt, faults

with ``record`` judged at all four. Every own check of release 2.1 passed, as did the
base digests, both levels' hand-off views and Liberty checks, and on the changed levels
every own check, the island, clock edge and bank activity checks among them, both mask
lists, both Liberty checks and the 24 mutants of ``make metal-mutants`` (six of its 27
lines)::

    eco_mutants: unmutated                    passes    66 s, failed: none
    eco_mutants: class_compare_true           caught    47 s, failed: workload, capacity, flows, aging, stamps, drain, parity, heavymiss, regport, reset_core, reset_both, control_class
    eco_mutants: revision_back_to_0           caught    59 s, failed: workload, regport, reset_core, reset_both, control_class
    eco_mutants: record_tie_4_8               caught    59 s, failed: flows
    eco_mutants: control_slot_1_reached_inverted caught    73 s, failed: aging
    eco_mutants: PASS, 24 of 24 mutants caught

Every sign-off figure of the four configurations equals the first release run's (below).
The changed DEFs and netlists of both levels equal the first release run's byte for byte,
which equalled the development build's, and release 2.1's final DEFs in this run equal
release 2.1's release run's.

Earlier release runs
--------------------

The first release run, from a clean clone of commit 6854140 with the same command, took
162 minutes 37 seconds, with a CI run beside it from its 46th to its 83rd minute. It gave
``SIGNOFF PASS`` at all four configurations with ``record`` judged, and every own check
passed but one mutant of the change, class_compare_true, whose bench did not build, so
``make signoff`` ended with exit code 2::

    eco_mutants: class_compare_true           error     the bench did not build
    eco_mutants: FAIL, 23 of 24 caught, not caught: class_compare_true

Its build had found no testbench top (``%Error: Specified --top-module 'mlfq_tb' was not
found in design``). Every mutant's folder shares the patched copy's tb folder, where make
writes the bench's file list when the design description is newer than it, as the
patches leave it. The first two builds, this mutant's and the unmutated copy's, wrote the
list together, and this one read it half written. In the development build the list had
been written before by ``make metal-sim``, so the race did not show there. The script now
writes the list once before any mutant is built (commit 66fb5fc), and ``make
metal-mutants`` run again with it on that run's build (12 minutes 16 seconds) caught all
24 mutants. That run's own checks of the changed levels did not yet hold the island,
clock edge and bank activity checks.

A second release run, from a clean clone of commit 9cad69d, was stopped after 7 minutes,
during the partition's floorplan, so that the release would carry those three checks on
the changed levels (commit 2a99b40). Their scripts had passed on the first release run's
build before the stop.

Sign-off reports
----------------

The check lines of the two metal configurations in the release run's log, in the order
they ended, and the items of their frozen and goals checks from each report
(``build/signoff/LEVEL_metal/report.json``). The partition's::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 56 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  placement    4 of 4 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  grid         7 of 7 items passed, 100 s
    PASS  frozen       4 of 4 items passed, 102 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  crossings    2 of 2 items passed, 122 s
    PASS  macros       7 of 7 items passed, 127 s
    PASS  lvs          7 of 7 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  electrical   13 of 13 items passed, 178 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  corners      11 of 11 items passed, 178 s
    PASS  rtl          7 of 7 items passed, 213 s
    PASS  exceptions   3 of 3 items passed, 369 s
    PASS  clocks       10 of 10 items passed, 369 s
    PASS  constrained  19 of 19 items passed, 370 s
    PASS  sdc          20 of 20 items passed, 370 s
    PASS  routing      6 of 6 items passed, 373 s
    PASS  coverage     3 of 3 items passed, 454 s
    PASS  bench        15 of 15 items passed, 495 s
    PASS  power        3 of 3 items passed, 751 s
    PASS  gatesim      24 of 24 items passed, 773 s
    PASS  drc          3 of 3 items passed, 774 s
    PASS  ir           2 of 2 items passed, 808 s
    PASS  mutants      2 of 2 items passed, 823 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s

    frozen  pass  base_layers: 0 changes
    frozen  pass  pins: 0 changes
    frozen  pass  pin_order: 0 changes
    frozen  pass  outline: 0 changes
    goals   pass  bench_mdesc_per_s: 1050.4 (at least 1000)
    goals   pass  bench_accept_pct: 100 (at least 100)
    goals   pass  bench_capacity_pct: 100 (at least 100)
    goals   pass  die_area_um2: 11488 (at most 11500)
    goals   pass  power_mw: 62.375 (at most 85)
    goals   pass  cells_added: 0 (at most 0)
    goals   pass  cells_removed: 0 (at most 0)
    goals   pass  cells_moved: 0 (at most 0)
    goals   pass  cells_resized: 0 (at most 0)
    goals   pass  nets_rerouted: 10 (at most 40)

and the block's::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 50 s
    PASS  frozen       4 of 4 items passed, 110 s
    PASS  design       14 of 14 items passed, 117 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  parasitics   3 of 3 items passed, 294 s
    PASS  electrical   13 of 13 items passed, 302 s
    PASS  slack        42 of 42 items passed, 306 s
    PASS  placement    4 of 4 items passed, 311 s
    PASS  corners      11 of 11 items passed, 311 s
    PASS  crossings    7 of 7 items passed, 314 s
    PASS  routing      6 of 6 items passed, 436 s
    PASS  bench        16 of 16 items passed, 466 s
    PASS  rtl          6 of 6 items passed, 480 s
    PASS  lvs          7 of 7 items passed, 549 s
    PASS  macros       11 of 11 items passed, 568 s
    PASS  power        4 of 4 items passed, 647 s
    PASS  coverage     3 of 3 items passed, 677 s
    PASS  ir           2 of 2 items passed, 784 s
    PASS  gatesim      24 of 24 items passed, 1127 s
    PASS  clocks       13 of 13 items passed, 1205 s
    PASS  constrained  19 of 19 items passed, 1205 s
    PASS  exceptions   3 of 3 items passed, 1206 s
    PASS  sdc          23 of 23 items passed, 1207 s
    PASS  mutants      2 of 2 items passed, 2011 s
    PASS  drc          3 of 3 items passed, 2493 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s

    frozen  pass  base_layers: 0 changes
    frozen  pass  pins: 0 changes
    frozen  pass  pin_order: 0 changes
    frozen  pass  outline: 0 changes
    goals   pass  bench_mdesc_per_s: 1050.4 (at least 1000)
    goals   pass  bench_accept_pct: 100 (at least 100)
    goals   pass  bench_min_latency_min_cycles: 12 (at least 12)
    goals   pass  bench_max_latency_max_cycles: 12 (at most 12)
    goals   pass  bench_capacity_pct: 100 (at least 100)
    goals   pass  die_area_um2: 76117 (at most 76200)
    goals   pass  power_mw: 288.55 (at most 380)
    goals   pass  cells_added: 0 (at most 0)
    goals   pass  cells_removed: 0 (at most 0)
    goals   pass  cells_moved: 0 (at most 0)
    goals   pass  cells_resized: 0 (at most 0)
    goals   pass  nets_rerouted: 2 (at most 20)

The start
---------

Before it changes anything, ``make metal-layout-LEVEL`` writes the base digest of the
level's routed files of the same run and compares it with the one committed at release
2.1 (``runs/base_digest/``). Both levels matched::

    base_digest: .../metal/mlfq_partition/start/mlfq_partition_digest.txt against runs/base_digest/mlfq_partition.txt
    base_digest: PASS, 102140 instances and 32 layers equal
    base_digest: .../metal/mlfq_demoter/start/mlfq_demoter_digest.txt against runs/base_digest/mlfq_demoter.txt
    base_digest: PASS, 94076 instances and 32 layers equal

The change
----------

In the partition, the script finds the P9 queue registers (u_result.stage_data[16] to
[18]) and their drivers, checks that each class bit at the P9 class registers' inputs
comes from an inverter on its P8 register, and takes the island nearest the queue
logic. It checks that the island's NAND2, both AND2 and the AO22 have every input on
the island's TIELO and no output net, and then rewires them:

.. list-table::
   :header-rows: 1
   :widths: 28 22 18 32

   * - Spare
     - Cell
     - Place, um
     - Joined to
   * - spare_island19_nand2
     - NAND2x1_ASAP7_75t_R
     - 53.298, 10.800
     - class bits _10209_ and _10210_, output eco_control_class_keep
   * - spare_island19_and2_a
     - AND2x2_ASAP7_75t_R
     - 53.784, 10.260
     - queue bit 0 (_10204_) and keep, output to stage_data[16]
   * - spare_island19_and2_b
     - AND2x2_ASAP7_75t_R
     - 53.784, 10.800
     - queue bit 1 (_10208_) and keep, output to stage_data[17]
   * - spare_island19_ao22
     - AO22x1_ASAP7_75t_R
     - 53.298, 10.260
     - queue bit 2 (_10207_) and keep on A1 and A2, B pair on TIELO, output to
       stage_data[18]

Island 19 lies 0.77 um from the mean place of the queue registers and their drivers.
At the top, the read mux input of REVISION bit 0 (_19934_/A1) moves from
u_regfile.u_metal_revision.g_bit[0].u_low to its u_high at (51.516, 18.360) um.

Only the changed nets are routed, while every other routed net is held as a special
net. The router reported no violation at either level. No cell was added, removed,
moved, flipped or resized, which the script checks before it writes the database and
sign-off's goals check again:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Level
     - Nets
     - Rerouted nets
   * - mlfq_partition
     - 10
     - _10204_, _10207_, _10208_ (queue bits), _10209_, _10210_ (class bits),
       eco_control_class_keep, eco_control_class_queue_0 to _2, spare_island19_low
   * - mlfq_demoter
     - 2
     - _16571_ (bit 0's TIEHI), u_regfile.metal_value[0] (its TIELO, now unloaded)

The top's TIEHI net runs from the tie to the mux gate at (100.440, 47.250) um, since the
revision pairs stand at the read_data flops and synthesis put bit 0's mux gate
elsewhere.

Masks
-----

``make mask-list-LEVEL`` compares each changed level's GDS with release 2.1's of the same
run, cell by cell and layer by layer. No layer below M1 differs::

    mlfq_partition
    layer M1 drawing (19/0): 41 shapes differ, 19 in the base only and 22 in the new only
    layer M2 drawing (20/0): 149 shapes differ, 67 in the base only and 82 in the new only
    layer V1 drawing (21/0): 41 shapes differ, 19 in the base only and 22 in the new only
    layer V2 drawing (25/0): 42 shapes differ, 17 in the base only and 25 in the new only
    layer M3 drawing (30/0): 81 shapes differ, 32 in the base only and 49 in the new only
    layer V3 drawing (35/0): 4 shapes differ, 0 in the base only and 4 in the new only
    layer M4 drawing (40/0): 14 shapes differ, 0 in the base only and 14 in the new only
    layer V4 drawing (45/0): 4 shapes differ, 0 in the base only and 4 in the new only
    layer M5 drawing (50/0): 16 shapes differ, 0 in the base only and 16 in the new only
    layer V5 drawing (55/0): 4 shapes differ, 0 in the base only and 4 in the new only
    layer M6 drawing (60/0): 6 shapes differ, 0 in the base only and 6 in the new only
    mask_list: PASS, 11 layers changed: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6
    mlfq_demoter
    mask_list: PASS, 11 layers changed: M1 M2 V1 V2 M3 V3 M4 V4 M5 V5 M6

Each via shape of the router's via cells counts with its metal pads, so M1 changes
with V1 though no M1 route was drawn. The block's GDS merges the changed partition, so
its list holds the partition's change as well as its own, with the partition's counted
once for each of its placements. The script was seen failing on a copy of release 2.1's
partition GDS with one SDFHx1 moved by 54 nm, which listed well, Gate, Active, LISD, V0
and the other base layers (``scripts/tests/test_mask_list.py`` has the same case on a
small layout). These are the masks of release 2.2: M1 to M6 and V1 to V5.

Changed paths
-------------

``make metal-timing-LEVEL`` times every path through the rerouted nets of each level,
one corner a session, on the flow's extraction::

    metal: slow setup slack 254.1 ps through the changed nets, u_result.p8_reached[5]$_DFF_P_/QN to u_result.stage_data[17]$_DFF_P_/D
    metal: slow hold slack 99.5 ps through the changed nets, u_result.p8_class[1]$_DFF_P_/QN to u_result.stage_data[20]$_DFF_P_/D
    metal: fast setup slack 610.1 ps through the changed nets, u_result.p8_reached[5]$_DFF_P_/QN to u_result.stage_data[17]$_DFF_P_/D
    metal: fast hold slack 43.8 ps through the changed nets, u_result.p8_class[1]$_DFF_P_/QN to u_result.stage_data[20]$_DFF_P_/D
    metal: slow setup no timed path through 2 changed nets        (mlfq_demoter, and so for the other three)

The partition's queue path starts at the P8 registers and keeps most of the period. Its
class nets now also reach the island's NAND2, so the class registers' own path has the
least hold. The top's nets are tie nets and carry no timed path.

Figures
-------

Release 2.1's figures come from its own release run and release 2.2's from this one,
each from the sign-off reports and own check logs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.1
     - Release 2.2
     - Check
   * - Partition power at the sign-off workload
     - 62.37 mW
     - 62.37 mW
     - partition sign-off, power
   * - Block power at the sign-off workload
     - 288.55 mW
     - 288.55 mW
     - block sign-off, power
   * - Partition setup and hold
     - +31.2 ps, +11.3 ps
     - +31.2 ps, +11.3 ps
     - partition sign-off, slack
   * - Block setup and hold
     - +11.6 ps, +4.3 ps
     - +11.6 ps, +4.3 ps
     - block sign-off, slack
   * - Static IR drop
     - 0.505% partition, 0.716% top
     - 0.505% partition, 0.716% top
     - sign-off ir
   * - Wire length and vias, partition
     - 166,281 um, 182,078
     - 166,331 um, 182,101
     - partition sign-off, routing
   * - Wire length and vias, block's own
     - 228,506.6 um, 247,219
     - 228,508.6 um, 247,219
     - block sign-off, routing
   * - Placed cells, cell area
     - 16,569 and 2,633.3 um2, 24,440 and 3,797.8 um2
     - the same
     - sign-off goals
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0 at both levels
     - sign-off goals of the metal configurations
   * - Nets rerouted
     - none
     - 10 partition (goal 40), 2 block (goal 20)
     - sign-off goals of the metal configurations
   * - Mutants caught
     - 29 of 30 partition, 100% top and control
     - 29 of 30 partition, 100% top and control
     - sign-off mutants
   * - Branches reached
     - 99.06% partition, 99.57% block
     - 99.07% partition, 99.58% block
     - sign-off coverage
   * - Shortest and longest bench run
     - 5,236 and 35,657 cycles
     - 5,757 and 35,657 cycles
     - sign-off bench

Own checks and views
--------------------

``make metal-checks`` ran the own checks on both changed levels, with their final DEFs,
netlists and extracted parasitics, and every one passed::

    scan: PASS, 8 chains, longest 425 flops, every chain shifted its pattern after exactly its length
    scan: PASS, 40 chains, longest 684 flops, every chain shifted its pattern after exactly its length
    xprop: PASS, RTL of xprop_partition_tb: 204 edges checked, no control output unknown after reset
    xprop: PASS, netlist of xprop_partition_tb: 204 edges checked, no control output unknown after reset
    xprop: PASS, RTL of xprop_demoter_tb: 421 edges checked, no control output unknown after reset
    xprop: PASS, netlist of xprop_demoter_tb: 421 edges checked, no control output unknown after reset
    clocks: PASS, insertion, skew and wclk lead within every budget in 4 mode and corner runs
    flat: PASS, no negative setup or hold slack in 4 mode and corner runs, across the block boundaries included
    vt: PASS, 812 of 16569 cells are SLVT (4.9%), limit 25%
    vt: PASS, 3248 of 90716 cells are SLVT (3.6%), limit 25%
    check_spares: PASS, 31 passed, 0 failed
    check_spares: PASS, 102 passed, 0 failed
    clock_edges: PASS, netlist run workload: 80 macros, every rclk and wclk edge with its enable high, reads and writes as the specification derives
    bank_activity: PASS, 80 banks, every macro clock edge at an enabled edge and every read and write count as the model's

with the floorplan targets of both levels passed on the changed DEFs.

The island check of the changed partition, with ``--in-use nand2 and2_a and2_b ao22``,
found island 19 the one island with exactly those cells in use (``pass  islands/in_use:
island19: and2_a and2_b ao22 nand2 in use by the change``), its other 12 cells and the
other 27 islands whole, and the farthest function cell 19.06 um from a spare, as in
release 2.1. At the top every island is whole, the farthest cell is 14.96 um from one,
and REVISION bit 0's TIEHI drives its read data bit (``pass  revision/bit0: u_high
drives _16571_ to u_regfile.read_data[0]$_DFF_P_``) while bits 1 to 7 stay on their
TIELO. The clock edge check ran the patched workload run on the changed netlists of
both levels and counted 6,291 core clock edges and, in each partition, 60,310 reads and
7,280 writes with every macro clock edge at an enabled edge; the bank activity check
gave the same counts on the patched RTL against the patched model's counts. These three
checks first ran on the changed levels in this run; at commit 6854140 they ran on release
2.1's levels only.

The clock check
read the latest core_clk sink at 582.6 ps (release 2.1: 582.5 ps), the partition pins at
356.9 to 359.1 ps, the partition tree at 196.7 ps and the skews at 72.5, 26.8 and 54.7 ps
(72.4, 26.8 and 54.7 ps). The held routing moved no clock wire, so the 0.1 ps come from
the coupling of the new wires beside it. The flat check read +1.6 ps of setup
(desc3_data[4], slow) and +5.1 ps of hold (a histogram SRAM address, fast), as in release
2.1.

``make metal-handoff-LEVEL`` wrote both changed levels' hand-off views into
``build/handoff/mlfq_partition_metal/`` and ``build/handoff/mlfq_demoter_metal/`` and found
each LEF equal to release 2.1's byte for byte. ``make metal-check-liberty`` held the
changed levels' hand-off models within 2 ps of each level's own timing::

    liberty: PASS, 2176 arcs of 2 corners within 2 ps of the timer, 56 port edges with neither a path nor an arc
    liberty: PASS, 5912 arcs of 2 corners within 2 ps of the timer, 192 port edges with neither a path nor an arc

``make metal-mutants`` is described above.

Pictures
--------

``mlfq_partition_metal.png`` and ``mlfq_demoter_metal.png`` are drawn by ``make
metal-picture-LEVEL`` from the development build's changed DEFs, which equal the release
run's byte for byte, as do the changed netlists. They show the area of each change with
the cells on the changed nets highlighted: in the partition the four spares and the
three queue registers left of a register file, at the top the bit 0 tie pair at the
lower left and the read mux gate at the upper right.

What was not run, and what is open
-----------------------------------

``signoff/pending`` lists nothing. These were not run, or stand as known weaknesses:

* Island 19 has no NAND2, AND2 or AO22 left for a later fix near the P9 queue logic. The
  island check of the changed partition judges the other 12 cells of island 19 and the
  other 27 islands whole, but not that the island taken was the nearest one, which
  only the ECO's log gives.
* Mutant 27 of the partition's draw, a read enable held at 1 for bubbles, survives as in
  release 2.1, and only the project's bank activity check sees it (``runs/mutants.rst``).
  In the changed partition sign-off judged three mutants of class 3's threshold logic
  equivalent, since class 3's thresholds now decide no queue, and drew others in their
  place.
* The top's TIEHI net of REVISION bit 0 runs about 78 um, from the tie pair at the
  read_data flops to the mux gate that synthesis placed elsewhere. The island check
  measures a pair's distance from the read_data flops, not from the gate that it feeds.
* The management reset case now runs after control_class's class 3 part, with the table
  full and epochs running, not from a reset block, and a fault of the class 3 part would
  hide it. The record tie case covers ties of two finished ways, and not ties of two
  invalid ways or of equal age. The regport run's threshold hold part uses seed 2428
  (``eco/control_class/README.rst``).
* With every other net held, the router reported at the top that a non-default rule's
  spacing could not be kept at 2 places beside fixed wires. Sign-off's DRC and electrical
  checks passed on the changed block.
