Runs
====

Each row is a run of the flow that decided something, with the record that gives its
worst paths, the cause and the change that followed. You can repeat a partition row with
``make place-mlfq_partition`` at the RTL commit named in its record. The routed pictures
``mlfq_partition_routed.png`` and ``mlfq_demoter_routed.png`` are drawn from release 2.1's
final DEFs by ``make picture-routed-LEVEL``, ``mlfq_demoter_small.png`` by
``make picture-routed-mlfq_demoter PICTURE_ROUTED_RESOLUTION=0.8``, and
``mlfq_partition_spares.png`` and ``mlfq_demoter_spares.png``, with the spare islands in
red, by ``make picture-spares-LEVEL`` (runs/release_2_1.rst, Pictures).
``mlfq_partition_metal.png`` and ``mlfq_demoter_metal.png`` show release 2.2's change
with the cells on its nets highlighted, by ``make metal-picture-LEVEL``
(runs/release_2_2.rst, Pictures). ``mlfq_demoter_eco_cells.png`` shows release 1.1's ECO cells on release 1.0's block and
``release_2_0_eco_cells.png`` the same cells on release 2.0's, both drawn by that
release's ``make eco-picture``, which left main with the ECO.

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation, 10% on the
register files, and 30 ps setup and 8 ps hold uncertainty. Before the clock tree it rests on
placement parasitics and ideal clocks, and hold is shown before any hold repair. After it
the clock is propagated and hold has been repaired. A routed row is timed on extracted
parasitics at both corners, and gives the worse hold of the two. Overflow is
that of global placement until a level is routed, and the DRC count is the router's.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - WAYS
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - `mlfq_partition_cell_count`_
     - partition
     - 4, 8, 10
     - synthesis
     - -119 (estimate, WAYS 8)
     - not timed
     - not timed
     - none
     - none
     - 11,531 cells at WAYS 8
   * - `mlfq_partition_placement`_ A
     - partition
     - 8
     - placement
     - -78.7
     - -1998
     - +0.4
     - not kept
     - not routed
     - 87.4 x 136.1 um core, 2,284 um2 of cells
   * - `mlfq_partition_placement`_ B
     - partition
     - 8
     - placement
     - -79.5
     - -1986
     - not kept
     - not kept
     - not routed
     - 87.4 x 136.1 um core, 2,357 um2 of cells
   * - `mlfq_partition_placement`_ C
     - partition
     - 8
     - placement
     - +5.6
     - 0
     - -3.0
     - not kept
     - not routed
     - 87.4 x 136.1 um core, 2,326 um2 of cells
   * - `mlfq_partition_placement`_ D
     - partition
     - 10
     - placement
     - +46.1
     - 0
     - -3.4
     - 0.099
     - not routed
     - 101.5 x 164.2 um core, 2,430 um2 of cells, 41% with the macros
   * - `mlfq_partition_placement`_ E
     - partition
     - 10
     - placement
     - +56.9
     - 0
     - -15.7
     - 0.099
     - not routed
     - 101.5 x 164.2 um core, 2,513 um2 of cells
   * - `mlfq_partition_clock_tree`_
     - partition
     - 10
     - clock tree
     - +34.0
     - 0
     - +10.0
     - 0.099
     - not routed
     - 101.5 x 164.2 um core, 2,688 um2 of cells
   * - `mlfq_partition_power_grid`_
     - partition
     - 10
     - clock tree
     - +35.6
     - 0
     - +10.0
     - 0.100
     - not routed
     - 101.5 x 164.2 um core, 2,677 um2 of cells
   * - `mlfq_partition_floorplan`_
     - partition
     - 10
     - placement
     - +59.2
     - 0
     - -8.3
     - 0.0996
     - not routed
     - 85.8 x 128.5 um core, 2,509 um2 of cells, 64.5% with the macros
   * - `mlfq_partition_views`_
     - partition
     - 10
     - clock tree
     - +22.0
     - 0
     - +10.0
     - 0.0996
     - not routed
     - 85.8 x 128.5 um core, 2,619 um2 of cells
   * - `mlfq_partition_clock_tree`_
     - partition
     - 10
     - clock tree (63%)
     - +34.1
     - 0
     - +10.0
     - 0.0996
     - not routed
     - 85.8 x 128.5 um core, 2,603 um2 of cells
   * - `mlfq_partition_routing`_
     - partition
     - 10
     - final (routed, fillers, GDS)
     - +25.3
     - 0
     - +11.3 (fast)
     - 0 (global route)
     - 0
     - 85.8 x 128.5 um core, 2,687 um2 of cells
   * - `mlfq_demoter_placement`_ A
     - top
     - placeholder
     - placement
     - -229.4
     - -136,612
     - -11.5
     - not kept
     - not routed
     - not kept
   * - `mlfq_demoter_placement`_ B
     - top
     - placeholder
     - placement
     - -45.9
     - -3,958
     - -11.2
     - 0.099
     - not routed
     - 454.1 x 237.1 um die, 2,869 um2 of cells
   * - `mlfq_demoter_placement`_ C
     - top
     - 10
     - placement
     - -107.0
     - -426.6
     - -5.6
     - 0.100
     - not routed
     - 449.2 x 231.1 um die, 3,238 um2 of cells
   * - `mlfq_demoter_placement`_ D
     - top
     - 10
     - placement
     - -54.6
     - -203.2
     - -5.9
     - 0.099
     - not routed
     - 449.2 x 231.1 um die, 3,243 um2 of cells
   * - `mlfq_demoter_placement`_ E
     - top
     - 10
     - clock tree (trial)
     - -54.9
     - -246.4
     - -199.6
     - not kept
     - not routed
     - 449.2 x 231.1 um die, 3,684 um2 of cells
   * - `mlfq_demoter_placement`_ F
     - top
     - 10
     - placement
     - -32.7
     - -130.6
     - -5.9
     - 0.099
     - not routed
     - 449.2 x 231.1 um die, 3,240 um2 of cells
   * - `mlfq_demoter_placement`_ G
     - top
     - 10
     - placement
     - -105.4
     - -420.9
     - -4.5
     - 0.099
     - not routed
     - 449.2 x 231.1 um die, 3,240 um2 of cells
   * - `mlfq_demoter_routing`_ H
     - top
     - 10
     - clock tree (trunk trials)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 449.2 x 231.1 um die
   * - `mlfq_demoter_routing`_ I
     - top
     - 10
     - routed
     - -128.6
     - -53,213
     - -36.6 (slow)
     - 32 edges
     - 0
     - 385.1 x 195.5 um die
   * - `mlfq_demoter_routing`_ J
     - top
     - 10
     - routed, ECO
     - -11.6
     - -1,206
     - +7.7 (fast)
     - not kept
     - 0
     - 385.1 x 195.5 um die
   * - `mlfq_demoter_routing`_ K
     - top
     - 10
     - routed, ECO
     - -80.9
     - -22,218
     - +11.6 (fast)
     - 1 edge
     - 0
     - 385.1 x 195.5 um die
   * - `mlfq_demoter_routing`_ L
     - top
     - 10
     - final files
     - -11.3
     - -1,060
     - +8.0 (fast)
     - 0
     - 0
     - 385.1 x 197.6 um die, 3,700 um2 of cells
   * - `mlfq_demoter_routing`_ M
     - top
     - 10
     - routed, ECO (trial)
     - -0.2
     - -0.6
     - +8.6 (fast)
     - 0
     - 0
     - 385.1 x 197.6 um die
   * - `mlfq_demoter_routing`_ N
     - top
     - 10
     - final files
     - -9.8
     - -818
     - +3.1 (fast)
     - 0
     - 0
     - 385.1 x 197.6 um die, 3,676 um2 of cells
   * - `mlfq_demoter_routing`_ Q
     - top
     - 10
     - final files, ECO on sign-off's parasitics
     - -4.5 (sign-off)
     - -86.5 (sign-off)
     - +0.1 (fast, sign-off)
     - 0
     - 0
     - 385.1 x 197.6 um die, 3,700 um2 of cells
   * - `mlfq_demoter_routing`_ R
     - top
     - 10
     - final files, SLVT in the repairs (trial)
     - -24.0 (sign-off)
     - -104.6 (sign-off)
     - +6.6 (fast, sign-off)
     - 0
     - 0
     - 385.1 x 197.6 um die, 3,675 um2 of cells
   * - `signoff_mlfq_partition`_
     - partition
     - 10
     - sign-off, SIGNOFF PASS
     - +33.9
     - 0
     - +11.2 (fast)
     - 0
     - 0
     - 87.9 x 130.7 um die, IR drop 0.61%
   * - `signoff_mlfq_demoter`_
     - top
     - 10
     - sign-off, fail on slack, IR drop and crossings
     - -4.5
     - -86.5
     - +0.1 (fast)
     - 0
     - 0
     - 385.1 x 197.6 um die, IR drop 6.91%
   * - `mlfq_demoter_equivalence`_
     - top
     - 10
     - clock tree, equivalence of each step
     - not timed
     - not timed
     - not timed
     - not read
     - not routed
     - 3_place equal, 4_cts different, then equal after the fix
   * - `mlfq_demoter_clock_centring`_ 3
     - top
     - 10
     - final files, pins at 350 ps
     - +13.0 (sign-off)
     - 0
     - +7.9 (fast, sign-off)
     - 0
     - 0
     - M 562.5 ps, electrical failed on scan-enable slew
   * - `mlfq_demoter_clock_centring`_ 8
     - top
     - 10
     - final files, pins at 356 ps
     - -4.3 (sign-off)
     - not read
     - +5.4 (fast, sign-off)
     - 0
     - 0
     - M 552.8 ps, 146 hold padding buffers
   * - `mlfq_demoter_clock_centring`_ 9
     - top
     - 10
     - final files
     - +22.4 (sign-off)
     - 0
     - +9.6 (fast, sign-off)
     - 0
     - 0
     - M 577.5 ps, own clock check missed pins (372 ps late) and interface skew
   * - `mlfq_demoter_clock_centring`_ 12
     - top
     - 10
     - final files, late arrivals held to the plan
     - +5.1 (sign-off)
     - 0
     - +7.0 (fast, sign-off)
     - 0
     - 0
     - M 557.2 ps, own clock and flat timing checks pass
   * - `extraction_correlation`_
     - top
     - 10
     - extraction of run Q and of run 8
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - flow and sign-off SPEF equal net for net after the fix
   * - `mlfq_demoter_power_grid`_
     - top
     - 10
     - final files, new grid
     - not timed
     - not timed
     - not timed
     - 0
     - 0
     - IR drop 0.85% VDD, 0.96% VSS (was 6.91%, 6.50%)
   * - `release_1_0`_ partition
     - partition
     - 10
     - sign-off from a clean checkout, SIGNOFF PASS
     - +33.9
     - 0
     - +11.2 (fast)
     - 0
     - 0
     - 87.912 x 130.680 um die, IR drop 0.61%
   * - `release_1_0`_ block
     - top
     - 10
     - sign-off from a clean checkout, SIGNOFF PASS
     - +4.9
     - 0
     - +9.6 (fast)
     - 0
     - 0
     - 385.128 x 197.640 um die, IR drop 0.95%
   * - `release_1_0`_ release bars
     - both
     - 10
     - ``--release`` on a clean build at 224bdc5, SIGNOFF PASS at both levels
     - +4.9 (block), +33.9 (partition)
     - 0
     - +9.6 (block), +11.2 (partition)
     - 0
     - 0
     - the release run's figures exactly, ``record`` judged
   * - `release_1_1`_
     - top
     - 10
     - threshold hold ECO on the routed block, SIGNOFF PASS with the release bars
     - +7.5
     - 0
     - +9.9 (fast)
     - 0
     - 0
     - 24 cells added, none moved, 73 nets rerouted, IR drop 0.955%
   * - `mlfq_partition_clock_gates`_
     - partition
     - 10
     - release 2.0 register file gates, final files and views
     - +27.1
     - 0
     - +12.0 (fast)
     - 1 track
     - 0
     - 16,147 cells, 2,672 um2, LEF equal to release 1.1's, 62.4 mW
   * - `mlfq_demoter_clock_gates`_
     - top
     - 10
     - release 2.0 block on the gated partition, slack, clocks, electrical and power groups
     - +8.6
     - 0
     - +3.7 (fast)
     - 2 tracks
     - 0
     - 288.6 mW with the partitions, release 1.1's ECO on it reroutes 139 nets against 85
   * - `liberty_check`_
     - both
     - 10
     - hand-off Liberty against each level's own timing, tables written again from the timer
     - +4.79 (block sign-off on the new partition models)
     - 0
     - +9.6 (fast)
     - 0
     - 0
     - the 9.2 ps was the check's load; within 1.0 ps (partition) and 1.3 ps (block)
   * - `release_1_2`_
     - both
     - 10
     - release 1.1's layout with the new models, SIGNOFF PASS with the release bars
     - +7.45 (ECO), +4.79 (block), +33.9 (partition)
     - 0
     - +9.9 (fast)
     - 0
     - 0
     - layouts equal to release 1.1's, both Liberty checks pass
   * - `ci_duration`_
     - both
     - 10
     - CI on a clean clone
     - +4.9 (sign-off slack)
     - 0
     - not read
     - 0
     - 0
     - 29 min 41 s, three steps failed on a content-key race since fixed
   * - `register_file_clock_lead`_
     - both
     - 10
     - own clock check on release 2.0's and release 1.0's routed blocks, no layout changed
     - not timed
     - not timed
     - not timed
     - not read
     - not read
     - wclk at most 0.9 ps ahead of rclk (slow), 0.5 ps (fast), against 10, and gates 75.4 to 83.7 ps ahead of their macro pins
   * - `release_2_0`_
     - both
     - 10
     - gated register file clocks, SIGNOFF PASS with the release bars
     - +8.6 (ECO), +8.6 (block), +27.1 (partition)
     - 0
     - +3.6 (fast)
     - 0
     - 0
     - 62.43 mW partition, 288.6 mW block, ECO 77 nets rerouted
   * - `spare_islands`_ A to E
     - both
     - 10
     - spare islands placed after global placement, five builds to GDS
     - flat -3.7 to +7.1
     - 0
     - flat -6.0 (slow, D) to +8.6 (fast)
     - 0
     - 0
     - islands 26 to 28 and 55 to 91, farthest cell 44.31 um (A) to 14.96 um (E)
   * - `release_2_1`_
     - both
     - 10
     - new base with spare islands and REVISION, SIGNOFF PASS with the release bars
     - +11.6 (block), +31.2 (partition)
     - 0
     - +4.3 (fast)
     - 0
     - 0
     - 62.37 mW partition, 288.55 mW block, 28 and 91 islands
   * - `release_2_2`_
     - both
     - 10
     - metal-only ECO on release 2.1, class 3 in queue 0, SIGNOFF PASS with the release
       bars at both levels and both changed levels, release run at 2a99b40
     - +11.6 (block), +31.2 (partition), +254.1 (changed path)
     - 0
     - +4.3 (fast), +43.8 (changed nets, fast)
     - 0
     - 0
     - 62.37 mW partition, 288.55 mW block, 10 and 2 nets rerouted, M1 to M6 and V1 to V5

.. _mlfq_partition_cell_count: mlfq_partition_cell_count.rst
.. _mlfq_partition_placement: mlfq_partition_placement.rst
.. _mlfq_partition_clock_tree: mlfq_partition_clock_tree.rst
.. _mlfq_partition_power_grid: mlfq_partition_power_grid.rst
.. _mlfq_partition_floorplan: mlfq_partition_floorplan.rst
.. _mlfq_partition_views: mlfq_partition_views.rst
.. _mlfq_partition_routing: mlfq_partition_routing.rst
.. _mlfq_demoter_placement: mlfq_demoter_placement.rst
.. _mlfq_demoter_routing: mlfq_demoter_routing.rst
.. _signoff_mlfq_partition: signoff_mlfq_partition.rst
.. _signoff_mlfq_demoter: signoff_mlfq_demoter.rst
.. _mlfq_demoter_equivalence: mlfq_demoter_equivalence.rst
.. _mlfq_demoter_clock_centring: mlfq_demoter_clock_centring.rst
.. _extraction_correlation: extraction_correlation.rst
.. _mlfq_demoter_power_grid: mlfq_demoter_power_grid.rst
.. _release_1_0: release_1_0.rst
.. _ci_duration: ci_duration.rst
.. _release_1_1: release_1_1.rst
.. _liberty_check: liberty_check.rst
.. _release_1_2: release_1_2.rst
.. _mlfq_partition_clock_gates: mlfq_partition_clock_gates.rst
.. _mlfq_demoter_clock_gates: mlfq_demoter_clock_gates.rst
.. _register_file_clock_lead: register_file_clock_lead.rst
.. _release_2_0: release_2_0.rst
.. _spare_islands: spare_islands.rst
.. _release_2_1: release_2_1.rst
.. _release_2_2: release_2_2.rst
