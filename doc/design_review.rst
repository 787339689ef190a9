===================================
Kumara-MLFQ demoter design review
===================================

The plan (Kumara-MLFQ demoter architecture) was read against the requirements
(Kumara-MLFQ: block and partition hand-off) in three separate passes, over
ordinary operation, over limits, errors and mode changes, and over the
budgets. Each finding comes with a case that
fails, worked step by step, and the plan was fixed before design work started.

The table gives each finding, its fix or the reason for none, and the test or
run that covers it. Test names are the testbench runs (``+test=NAME``), and
layout and timing rows name the flow or sign-off run. The table says what
covers a row, not that it passed. Layout and timing results are kept in runs/,
and the testbench runs are described in tb/README.rst.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - serious
     - A sweep chose its way at P6, before the write of the operation one
       stage ahead. If that operation was a FIN on the same expired way, or a
       miss that took it, the sweep sent the count a second time or evicted
       the flow just allocated.
     - The sweep checks its way again in front of P7, on the entry overlaid
       with the record of the operation ahead, and does nothing if the way is
       no longer a candidate.
     - aging (a hit, a FIN and a miss taking the expired way one cycle ahead
       of a sweep)
   * - R2
     - serious
     - With final_hold at 4 of 8 FIFO entries, 8 to 10 sweeps were past the
       point of no return when the hold reached the partition. With all four
       partitions sweeping, 3 or more swept sizes were dropped at each
       release.
     - The FIFO has 16 entries, the hold rises at 8, and the sweep checks the
       registered final_hold at P7. The specification derives the loop
       (5 edges, shorter than the 7 edges between sweeps), so sweeps alone
       never drop a size.
     - drain
   * - R3
     - serious
     - Stamps are whole epochs, so all ways of a busy full set tie. With the
       lowest index winning, each new flow was the next victim. Of A, B and C
       missing back to back, C evicted A.
     - Ties go to the smallest index rotated from a start index that a
       free-running counter advances each cycle.
     - flows
   * - R4
     - serious
     - A FIN hit invalidated the entry. The last ACK of the close then missed,
       allocated a one-packet flow and later sent a 64-byte final size, which
       doubled the flow count of the TCP classes.
     - FIN or RST marks the entry finished (bit 61, with the tag cut to 21
       bits). Later packets still hit. The entry leaves by the sweep once the
       epoch has moved on, or as a preferred victim, with all its bytes.
     - flows (a TCP close with trailing ACKs gives one final size)
   * - R5
     - serious
     - The 6-bit stamp wrapped before a slow or starved sweep reached the last
       expired ways of a set (eight ways expiring together at
       idle_epochs 31, visits five epochs apart), so an idle flow looked
       fresh.
     - The sweep pointer stays on a set while it holds a candidate, each
       partition pulses stat_sweep_pass when its pointer wraps, and epoch_id
       advances only after all four partitions have finished a pass. An age never
       passes idle_epochs + 1. The histograms and thresholds follow the epoch
       timer (see S1).
     - stamps
   * - R6
     - serious
     - The histogram SRAMs start random and were never cleared. The first
       scans read garbage and overflowed a 32-bit sum, and a reset during a
       scan left old counts in service.
     - After each core reset the top clears all 256 words of the eight SRAMs
       in 256 cycles while final_hold is high. The running sum is 40 bits.
     - reset_core (a core reset during a scan), aging (the first thresholds
       against the model)
   * - R7
     - serious
     - Gated registers, such as the threshold sets, saw no clock edge while
       their enable was low during reset, and kept their power-up values,
       also after shift mode.
     - Each clock gate opens while its domain's reset is asserted.
     - aging (the first swap gives the reset thresholds), reset_core
   * - R8
     - serious
     - The 256x32 SRAMs are 42 um tall and the strip was 25 um. Turned on
       their side, their M4 pins lay on a horizontal edge and their supply
       stripes ran along the M5 straps.
     - The strip is about 46 um with the SRAMs upright. The block was then
       planned at about 460 x 228 um (2.02:1), and at WAYS = 10 it is routed
       at 385.1 x 197.6 um (1.95:1).
     - top placement and routing runs, with the floorplan check of outline,
       orientation and pin sides
   * - R9
     - serious
     - With 45% of the period on each side of the registered
       partition-to-top interface, 95 ps remained for 30 ps of uncertainty,
       setup, derate and skew. Each level passed alone and the flat timing
       failed by about 18 ps.
     - 38% on each side, and at most 60 ps of skew between the top's
       interface registers and the partitions' port registers.
     - flat timing (make check-flat-timing), +3.8 ps setup and +6.1 ps
       hold across the boundary in release 2.0's release run
   * - R10
     - serious
     - The rule that sets WAYS from the first synthesis can change the macro
       count (72 at the planned eight ways) and the capacity to follow a cell
       estimate.
     - None. The requirements accept 4 to 10 ways and say how capacity and
       cells follow, and the rule stood. The first synthesis gave 8,911,
       11,531 and 12,744 cells per partition at 4, 8 and 10 ways, so the
       planned 63,000 was about five times too high. WAYS is 10, the nearest,
       which gives 88 macros (80 fakeregfile_64x64 and 8 fakeram7_256x32) and
       1,280 flows per partition, 5,120 in the block. The specification keeps
       63,000 as its planned size, gives the synthesized size beside it, and
       states the macro count and capacity in one place.
     - the first synthesis, recorded in runs/, capacity, partition placement
       run
   * - R11
     - minor
     - The one-ahead exclusion also applied after an invalidation, so a miss
       evicted a live flow while the way just freed stood empty.
     - The exclusion applies only when the operation ahead wrote a valid
       entry.
     - aging (a sweep invalidation followed by a miss in the same set)
   * - R12
     - minor
     - A word with a parity error stayed in its set and was reported by each
       later packet, and by the overlaid reads after its repair.
     - A parity-error way is the first victim, the sweep scrubs it without a
       final size, and an overlay clears the error flag of the way it
       replaces.
     - parity
   * - R13
     - minor
     - A binner operation that straddled the boundary wrote the new bank with
       an old count, or met the scan's first read on a single-port SRAM.
     - Each binner operation keeps its bank, and the scan starts at B+2,
       after the last write to the old bank.
     - aging (a final size binned in the last cycle before a boundary)
   * - R14
     - minor
     - The one-pass scan compared against a class total that is only known
       after bin 255.
     - The binner counts the sizes of each class and bank (BINNED), and the
       scan latches the total at its start.
     - aging (thresholds against the model over several epochs)
   * - R15
     - minor
     - stat_ready rose once 64 init operations had entered, before the last
       init writes landed, so the first descriptors could read words 61 to
       63 uninitialized.
     - stat_ready loads 1 at e68, with the last init write, and the first
       descriptor is accepted at e69.
     - flows (sets 61 to 63 and 125 to 127 at the first accepted edge)
   * - R16
     - minor
     - A partition budget measured from its own clock pin, without its
       insertion, left the result output about 20 ps short.
     - Port delays at both levels are set against the mean clock
       arrival.
     - sign-off timing of the partition in every release run

Second review
=============

The fixed plan was reviewed again and two more failing cases were found.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - ID
     - Severity
     - Failing case
     - What the design does
     - Covered by
   * - S1
     - serious
     - Heavy misses in one partition stopped aging there and froze the
       thresholds of all four. Partition 0 at 1.0 G descriptors/s over 64
       flows of one set sends about 0.83 final sizes a cycle, and the binner
       takes at most 0.5. Its FIFO stays at 8 or more, final_hold never
       falls, and the sweep pointer sticks on the next set with an expired
       flow. stat_sweep_pass never pulses, so under the rule that an epoch
       waits for all passes no epoch began.
     - The epoch timer alone runs the bank swap, the scan and the threshold
       swap. Only epoch_id waits for the sweep passes. A sweep stopped by
       final_hold 32 times in a row ignores it until it acts, and its size
       may then be dropped and counted.
     - heavymiss
   * - S2
     - serious
     - The port budgets assumed the neighbours' clocks at this block's mean
       arrival, but the parser and traffic manager clock their boundary flops
       650 ps after their clock pins. With a tree of 450 ps on average the
       result pins change about 550 ps after the edge, before the traffic
       manager samples at 650 ps, while a minimum output delay of 0 shows hold
       as met. Descriptors also arrive 200 ps later than the input budget
       allows for.
     - The block's constraints set the descriptor input delay to 380 ps plus
       (650 ps minus the block's mean insertion) with a minimum of 0, and the
       result output hold to minus (650 ps minus the mean insertion), keeping
       475 ps for setup. The block's registers are clocked as close to 650 ps
       as the insertion limit allows (partition clock pins near 350 ps, the
       top's registers with the partitions' port registers), so that the
       offset is about 85 ps instead of 170 ps.
     - signoff slack of the block at the slow and fast corners, and the own
       flat timing check

Where the second review stands
------------------------------

S1 is built. The epoch timer alone runs the bank swap, the scan and the
threshold swap, and only epoch_id waits for the sweep passes of all four
partitions. A sweep that final_hold has stopped 32 times in a row ignores it
until one acts. The heavymiss run covers this and passes. In it partition 0
misses over 64 flows of one set, epochs and thresholds go on while epoch_id
waits, sizes are dropped and counted in DROP_COUNT, and an expired flow in the
next set is swept under the hold override.

S2 is in the block's functional constraints (constraints/mlfq_demoter_func.sdc)
and was judged by the block's whole sign-off run (runs/signoff_mlfq_demoter.rst).
Once the tree is built, the constraints measure the mean insertion m of core_clk.
The descriptor input delay becomes 380 ps + (650 ps - m) and the minimum output
delay of the results -(650 ps - m), while the 475 ps setup budget stays. At a
faster corner the neighbours' 650 ps is scaled by this block's own ratio of
fast to slow insertion, because the neighbours are built in the same process
and balanced to the same figure. In the first pass the block's tree added delay at its port up to the 250 ps
that the first plan let the top spend to the partition pins, which brought
the mean insertion to 478.6 ps, and 82 descriptor inputs missed setup by up to
4.5 ps. The clock plan now centres the block's registers on the neighbours'
650 ps (C1 and C2 below): the partition pins stand at 353.8 to 358.1 ps and
the mean insertion at 556.1 ps at the slow corner. In the release run the
block's sign-off meets setup by 4.9 ps and hold by 9.6 ps, and the own flat
timing check meets setup by 2.7 ps and hold by 10.2 ps (runs/release_1_0.rst).

Review of the clock and power grid change
------------------------------------------

After the first full pass the clock plan was centred on the neighbours'
650 ps (S2) and the top's grid over the partitions was resized after a static
drop of 6.9% against 2.0%. The change was read once more over the budgets and
over the mode and corner changes. Descriptor and result setup and hold at both
corners, the registered interface, scan shift, the register port crossings and
the clock power were worked through and showed no fault. Three findings
follow.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - C1
     - serious
     - A first draft put the partition clock pins near 370 ps with 30 ps of
       spread. A pin at 385 ps with the partition's 239 ps tree behind it
       clocks a flop at 624 ps, 655 ps with the 5% late derate, over the
       650 ps limit.
     - Every sink is held to (650 - 10) / 1.05 = 609 ps before derate at the
       slow corner, which leaves 10 ps for the difference between the flow's
       extraction and sign-off's. The latest partition pin is at most 360 ps
       and the pins are within 30 ps of each other, so M comes to about
       565 ps and the descriptors keep about 85 ps of offset.
     - own clock check at the slow corner on the routed block
   * - C2
     - serious
     - The budget row still allowed 360 ps inside a partition. A partition
       tree of 300 ps passes its own budget and clocks a flop at 670 ps in
       the block.
     - The partition's own insertion is at most 245 ps, checked at the
       partition.
     - own clock check of the partition
   * - C3
     - serious
     - Vias at every crossing of the top's straps do not close the top's
       drop on their own. With M7 at its widest (0.544 um) at 10.8 um pitch
       and M8 at 21.6 um, the current of a partition (about 0.2 A a rail)
       drops about 15 mV, 2.1%, along M7 and M8 alone.
     - M8 carries no signals at the top, so its straps are made denser, with
       a via array at each crossing down to the partitions' M6 pins, and M7
       keeps its 10.8 um pitch, so that the top's only vertical signal layer
       over the partitions keeps its tracks. The mesh estimate of 0.7% for
       M8 at 10.8 um assumed the partition's current spread over its area,
       but the drop analysis takes it from the midpoints of the partition's
       M6 pins, all on its centre line, where M8 at 10.8 um still gave 1.4 to
       1.7%. M8 therefore stands at 5.4 um, one pair on each pair of the
       partition's M6 pins, and M7 and M9 pairs stand astride each
       partition's centre line (specification, Power plan).
     - signoff ir of the block: 0.85% VDD, 0.96% VSS

Findings from the build
-----------------------

These were found while the design was built, by reasoning over the RTL and the
floorplan, and got the same treatment as the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - ID
     - Severity
     - Failing case
     - What the design does
     - Covered by
   * - B1
     - serious
     - A core reset cuts a register read after the register file has raised
       its acknowledge. The management side can still catch that short
       acknowledge and take the held read data about two of its cycles later,
       while the register file, out of reset and still seeing the request,
       reads again and reloads the same register. The bits of the two values
       can then mix.
     - The register file takes no request for 48 core_clk cycles (about six
       mgmt_clk cycles) after a core reset, so any capture on the cut
       acknowledge is over before the held data can change.
     - reset_core and reset_both cut reads with a core reset at every point
       of a transfer. Simulation cannot show the mix itself, because no edges
       of the two clocks meet there, so the fix rests on this reasoning.
   * - B2
     - serious
     - At WAYS = 10 a partition has 20 register files. In four columns of
       five they set a partition 166 um tall, and a block of 2:1 then leaves
       the partition's cells and macros at about 42% of its core, against the
       63% that the partitions start at. Holding 63% with that stack gives a
       block of about 1.4:1.
     - The macros stand in five columns of four, 112 um tall, so that a core
       at 63% is about 86 x 131 um and the block stays at 2:1.
     - the floorplan check (scripts/check_floorplan.py) on the partition and
       the block

Review of the threshold hold (release 1.1)
------------------------------------------

The threshold hold of release 1.1 was reviewed in one pass by a reviewer who
was given only the requirements, the specification and the change (its text
and the RTL patch). An earlier wording of the change had three faults, which
the reviewed wording already fixes, and the pass found six more. H1 to H3 are
the earlier faults and H4 to H9 the pass's findings. The runs named here are
those of release 1.1's testbench, which carries the hold scenario in its
regport run, and the unit tests of the patched model (``model/test_model.py``).

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - H1
     - serious
     - With the hold sampled at the scan's start B+2, a set broadcast at
       B+630 of the epoch before is copied to the active set at that same
       B+2 whatever the hold, so setting the bit never kept the set in use.
     - The hold is sampled at the broadcast's first edge B+630, and STATUS
       bit 18 says whether a set is already pending when software sets it.
     - regport (hold set with bit 18 at 0, and with a set pending), model
       unit test of a sample at B+2
   * - H2
     - minor
     - The wording said that THRESHOLD always reads the last broadcast set.
       THRESHOLD takes each new threshold at its compare, from B+119 to
       B+629, before the broadcast, so the claim was false during every
       scan.
     - THRESHOLD keeps its release 1.0 meaning, the last computed
       thresholds, and a read in that span may find old and new values.
     - regport (THRESHOLD read before and after B+630 under the hold), model
       unit test of THRESHOLD taken from the broadcast
   * - H3
     - serious
     - Stopping THRESHOLD's updates under the hold lost the measurement
       that software sets the hold for.
     - The scans run and THRESHOLD changes under the hold. Only the
       broadcast is stopped.
     - regport (THRESHOLD changes while the hold is set), model unit test
       of a frozen THRESHOLD
   * - H4
     - serious
     - Software sets the hold, a core reset follows before its STATUS read,
       and bit 18 reads 0, which the procedure took to mean that the set in
       use is kept. The reset had cleared the hold and the thresholds, and
       the first scan after it broadcast.
     - The procedure reads CONTROL after STATUS and sets the hold again if
       bit 1 reads 0. The reset row of the interface points to the outcome
       of any register transfer that a core reset meets.
     - regport (a core reset while the hold is set and a set is pending,
       then CONTROL and STATUS read back)
   * - H5
     - serious
     - A hold written at B+629 stops the broadcast and one written at B+630
       does not, but the core edge at which a write is applied is not seen
       at the ports, and the interface did not say that either outcome is
       correct there.
     - The interface now says that near B+630 either outcome is correct and
       that STATUS bit 18 and the results after the next boundary agree with
       the one that occurred. At the nominal clocks the testbench lands the
       writes at known edges and checks each outcome.
     - regport (writes landing at B+629, B+630, B+631 and inside a
       broadcast)
   * - H6
     - serious
     - Set pending is 1 from B+630 to B'+2 of every epoch whether or not the
       hold is used, so a release 1.0 driver that compares whole STATUS words
       sees a new bit about 99% of the time.
     - Kept, because bit 18 is defined by the change. The specification and
       the interface list it, with the CONTROL bit 1 change, as visible to
       release 1.0 drivers, which must mask it.
     - aging and drain (their STATUS reads after a broadcast carry bit 18)
   * - H7
     - minor
     - The text claimed more than the design does. The hold was said to
       stop the thresholds changing, though a pending set still becomes
       active. THRESHOLD was said not to be the set in use, though it can
       be. The scan's timeline did not mention the hold.
     - Reworded in both documents.
     - regport (the hold set while a set is pending)
   * - H8
     - minor
     - The rules of the hold and the procedure stood in both the
       specification and the interface, where the requirements want each rule
       once.
     - The rules and the procedure stand in the specification. The
       interface keeps the fields, the STATUS timeline and the outcome rows.
     - none, documents only
   * - H9
     - serious
     - The change came without a model change, tests or a reason under the
       RTL freeze.
     - The model and testbench changes are patches beside the RTL patch,
       and the specification's RTL freeze gives the change's reason and how
       it reaches the layout as an ECO.
     - model unit tests, regport

Review of the register file clock gates (release 2.0)
-----------------------------------------------------

Release 2.0 gates the read and write clocks of the register files. Its plan was
read over the clock budgets of both levels, the power bounds and release 1.1's
ECO before the RTL changed, and four findings follow (G1 to G4). The change
itself was then reviewed in one pass by a reviewer who was given only the
requirements, the specification and the change (its text and the RTL), and
that pass gave eight more (G5 to G12, below).

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G1
     - serious
     - A gate added on top of a macro's branch adds its own delay, about
       25 ps, to the macro clock pin. The latest macro pins then pass the
       partition's 245 ps and the block's 609 ps before derate, and the
       partition's spread grows by the same 25 ps.
     - Each gate replaces a buffer stage of its macro's branch in the
       layout, so the branch keeps its latency.
     - the own clock checks of the partition and the block on the routed
       release 2.0 layout
   * - G2
     - minor
     - The plan bounded the partition's and the block's power each on its
       own, and the two bounds did not nest, so one level could meet its
       bound while the other missed.
     - The block's bound is derived from the partition's, four partitions at
       85 mW and the top's 38.8 mW of release 1.0, held as 380 mW.
     - the power goals at both levels
   * - G3
     - minor
     - The plan still gave 16 register files a partition, which understates
       the clock pin power and the saving by a fifth.
     - The derivation uses the as-built WAYS = 10, 20 register files and 40
       macro clock pins a partition.
     - the partition's power report with the register files itemized
   * - G4
     - minor
     - Release 1.1's ECO is applied to the routed block. Compared with any
       block other than the one that the same run builds, its frozen check
       would judge the ECO against a layout that release 2.0 no longer
       has.
     - None. The frozen check already compares with the routed block that
       the same run builds, and it is kept as it is.
     - the ECO's frozen check and goals in the release 2.0 run

The pass over the change read the specification's sections on the gates, their
place in the tree, their power and the RTL freeze, and the bank wrapper, the
flow table, the partition, the clock gate wrapper and the macro model. Nothing
was simulated or built in it, and every figure of the new power and clock text
was recomputed. G5 and G11 are only partly right, and their rows say where.
The rows name make targets of the project's own checks and the release 2.0
run whose figures cover them (runs/release_2_0.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - G5
     - serious
     - The clock plan called a gate's clock pin a leaf of the partition's
       tree. A tree builder that balances that pin with the flops puts every
       macro pin a whole gate later, and the text did not say whether the own
       clock check stops at the gate. The gate's delay of about 25 ps named no
       corner or load. At the slow corner an ICGx1 driving a 25 fF macro pin
       takes 192 ps with a 385 ps transition, over the macro's 227 ps, so a
       gate in place of a pin's leaf buffer puts the pin about 143 ps later,
       past 245 ps. The review's 6 ps of margin is not right. It set the
       partition's 239 ps, read with the derates, against the 245 ps limit,
       which holds before derate, where the macro pins lay at most 206.1 ps
       behind their partition's pin.
     - The macro pins are the sinks, and a gate's clock pin is reached earlier
       by the gate's path. The own clock check traces through the gates, and
       its release 1.1 arrival list holds no ICG pin. A gate may take at most
       35 ps more than the stage it replaces at SS, the room left under the
       60 ps skew inside a partition, and the macro pin's transition stays
       within 227 ps. Each gate drives its pin's leaf buffer and takes the
       place of the stage above it, about 20 to 27 ps more by the tables. A
       gate that drove the pin alone would need ICGx4. The figures are left to
       the routed layout.
     - make check-clocks and the partition's sign-off timing in the release
       2.0 run: the macro pins 166.4 to 188.2 ps behind the partition's pin,
       17.9 to 23.4 ps earlier than in release 1.1, and each gate 75.4 to
       83.7 ps from its clock pin to its macro pin at SS
   * - G6
     - serious
     - Release 1.1 kept release 1.0's RTL and database as they were, and
       release 2.0 changed the RTL in place without a new freeze. The text did
       not say what release 1.1's ECO runs against, or whether a release 2.0
       block holds the thresholds when CONTROL bit 1 is set. Its reason was a
       report, though release 1.0 misses no limit of the specification.
     - Release 2.0's RTL is frozen at b0ec285, and release 1.0's database is
       built from a checkout of ceff99a. The reason is release 2.0's power
       targets, weighed against a new build of both levels and the gated
       macro pins. make signoff runs the ECO on the block that the same run
       builds and its frozen check compares with that block, so release 2.0
       contains the threshold hold.
     - the ECO's sign-off in the release 2.0 make signoff, with its frozen
       check, goals and regport run
   * - G7
     - minor
     - The text put the clearing of the read request and write registers at
       the first edge inside the reset, but the partitions reset one edge
       after the top. Its reason, that a gate opened by the reset would pass
       only edges with the enable low, fails at the partition's first edge in
       reset, whose enable comes from before the reset and can be 1.
     - The partition's first edge in reset is the second edge inside the core
       reset, and a macro still reads or writes there as its enables ask.
       reset_n is tied high because the macros have no reset, and a gate that
       the reset opened would add a path from the partition's reset to 40
       enable pins.
     - reset_core and reset_both (the init writes after each reset reach every
       macro)
   * - G8
     - minor
     - A gate held open by its enable, its test enable or a bypass changes no
       output, since the macro does nothing at an edge with its enable low.
       Every run passes, and the specification named no check of the rule
       that a port sees an edge exactly where it reads or writes.
     - The check was built with the change, and the specification now names
       it. The bank activity check counts each bank's enabled edges against
       its rclk and wclk edges in the workload run (60,310 reads and 7,280
       writes a partition) and fails where they differ. A gate that misses an
       enabled edge fails a run. The check runs on the RTL, and its netlist
       form (make check-clock-edges) on the routed netlists of both levels.
     - make bank-activity and make gate-mutants on the RTL, make
       check-clock-edges on the routed netlists, and make
       check-clock-edges-held, which shows that check failing with one gate
       held open
   * - G9
     - minor
     - The 85 mW stood in the derivation column with no derivation, margin
       or owner, so a release 2.0 sign-off at 86 mW could not be judged.
     - Both bounds are release 2.0's targets, held as goals on power_mw in
       the sign-off configurations of the partition and the block. Of the
       22.0 mW over 63.0 mW, 5.7 mW is for the typical-only macro view and
       5.9 mW for the rebuilt rest of the partition, and the remaining 10 mW
       is stated as chosen margin. The block's bound is 4 x 85 + 38.8 mW,
       held as 380 mW.
     - the power goals of both levels in the release 2.0 make signoff:
       62.43 mW a partition and 288.63 mW for the block
   * - G10
     - note
     - The RTL freeze said that a cycle writes at most one macro, but each of
       the 64 init cycles writes all 20.
     - A cycle reads at most 10 macros and, outside the init cycles, writes
       at most one, 9.59 reads and 1.16 writes on average.
     - make bank-activity (60,310 reads and 7,280 writes in 6,291 edges)
   * - G11
     - note
     - The model returns the old word to a read that meets a write because
       rclk and wclk rise in the same time step. With a gate on each pin, a
       layout in which wclk leads rclk could return the new word, and the text
       gave no bound. Only partly new, because release 1.0's tree already drove
       the two pins through separate leaf buffers, with wclk up to 5.3 ps
       ahead at the fast corner.
     - wclk may lead rclk of the same macro by at most 10 ps at either corner,
       a chosen bound, and both gates stand beside each other at the same
       level of the tree. The project's simulations run without delays.
     - make check-clocks, which fails above 10 ps or where a macro lacks a
       pin. The release 2.0 run reads at most 0.9 ps (slow) and 0.5 ps
       (fast), and the check failed with a 0.5 ps limit on that layout
       (runs/register_file_clock_lead.rst)
   * - G12
     - note
     - The gate's instance name stopped at the wrapper (u_read_gate), while
       the cell whose clock pin and delay the clock figures mean is its
       u_cell.
     - The specification names u_table.g_way[w].g_bank[b].u_sram.u_read_gate.u_cell
       and u_write_gate.u_cell, as the partition's netlist flattens them.
     - none, documents only

Review of the spare cells and the metal revision (releases 2.1 and 2.2)
-----------------------------------------------------------------------

Release 2.1 adds spare cell islands to both levels and a read-only REVISION
register, and rolls release 1.1's threshold hold into the RTL. Release 2.2 is to
keep class 3 in queue 0 by a change in metal and via layers alone, using those
spares. The first wording of both releases was read in one pass over ordinary
operation, resets, scan, the ECO chain, the metal-only constraint and the
timing, reroute, power and area budgets, and six findings follow (M1 to M6).
That pass found these parts sound: the NAND2 of the class bits is 0 only for
class 3, so the AND gates pass every other queue unchanged; the latency stays
12 cycles and the result pins stay on P12 registers; the changed path starts at
the P8 registers and keeps most of the period even with a spare 60 um away;
scan shift, power, IR drop, utilization and the cell ceilings do not move; and
the partition's change needs about 12 to 15 rerouted nets against its goal
of 40. Release 2.1's release run covers M1 and M2, the island check's tie distance
covers part of M5, and the committed base digests and their compare target cover
the release 2.1 half of M3 (runs/release_2_1.rst). The release 2.2 steps of make
signoff cover the rest of M3 to M6 and the release 2.2 part of M1, and their
results are in runs/release_2_2.rst. The release 2.2 entries below name what
those steps run.

The fix of M5 holds only in part. The revision pairs stand at the read_data
flops, which the island check measures, while synthesis put the read mux gate
of bit 0 elsewhere. In the development build of release 2.2, which ran the
change on release 2.1's release build, the TIEHI net of bit 0 runs from the tie
at about (51.5, 18.4) um to the gate at about (100.4, 47.3) um. It is one of
the top's two rerouted nets in that build, within the goal of 20, but no check
measures a tie's distance from the gate that it drives.

.. list-table::
   :header-rows: 1
   :widths: 6 9 33 33 19

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - M1
     - serious
     - Release 2.0 has no spare cell at either level, so a late fix like
       release 1.1's needs new base layers, and software cannot read which
       base and metal revision it runs on.
     - Release 2.1 places spare islands so that every standard cell of the
       function lies within 20 um of one, and adds REVISION at 0x0018, whose
       metal field comes from TIEHI and TIELO pairs. Release 2.2 shows both
       at work in a metal-only change.
     - the own island check of both routed levels (make checks), the bench's
       REVISION reads, and release 2.2's sign-off of both changed levels, whose
       bench runs the 12 runs of the patched testbench, control_class and the
       reads of REVISION as 0x00000101 among them (see runs/release_2_2.rst)
   * - M2
     - serious
     - Release 1.1's ECO applied again to release 2.1's top meets a changed
       register file (the 0x0018 decode and eight revision pairs), and its
       sweep of unloaded gates finds every spare and unused tie. The spare
       flops go, the ECO's removal goal fails, or REVISION[0] loses the TIEHI
       that release 2.2 needs.
     - Release 2.1 is a new base. The threshold hold joins the RTL, the model
       and the testbench, and its ECO leaves make signoff. Releases 1.1 to
       2.0 are rebuilt from their own commits.
     - the bench's hold cases (aging, drain, regport) on release 2.1's RTL,
       release 2.1's sign-off, and the own check that every island and
       revision pair is complete on the routed block
   * - M3
     - serious
     - Both metal-only checks compared with the release 2.1 base that the
       same run rebuilds. After a change of a tool or of a flow hook that
       release 2.1 uses, the rebuilt base differs from the released one, the
       checks still pass, and the new metal masks no longer fit the released
       base.
     - A base digest of each level (every instance's master, location and
       orientation, and a hash of each GDS layer below M1) is committed at
       release 2.1, and release 2.2's run compares its rebuilt start with it
       before it patches.
     - the digest written by make signoff and its compare target, seen
       failing on a base with one cell moved (the base digest's tests). In
       release 2.2's run, make metal-layout-LEVEL writes the digest of each
       rebuilt start and compares it with the committed one before it patches,
       and stops at any difference (see runs/release_2_2.rst)
   * - M4
     - serious
     - An island held one AND2, so the three gated queue bits came from three
       islands up to about 60 um apart, the NAND2 output fanned out to all
       three, and two more islands lost the cells that later fixes need.
     - Each island stocks two AND2, and an AO22 and an AOI22 that can serve as
       AND gates with their other inputs on TIELO, and the change maps into
       the one island nearest the P9 queue logic.
     - release 2.2's ECO log (make metal-layout-mlfq_partition), which
       names the one island taken and its NAND2, two AND2 and AO22, the own
       island check of the changed partition in make metal-checks, which
       passes only if exactly one island has exactly those four cells in use
       and every other spare is whole, sign-off's frozen check and its goals
       of no cell added, removed, moved or resized and at most 40 rerouted
       nets in the partition's metal configuration, and the changed-path
       timing of make metal-checks (see runs/release_2_2.rst)
   * - M5
     - minor
     - A revision pair's unused tie has no load, so the placer could leave it
       anywhere, and the metal change would route far.
     - The pairs are placed by script beside the register file's read mux.
     - the own island check's distance of each pair from the read data
       registers (release 2.1), and release 2.2's top change within its goal
       of 20 rerouted nets in the block's metal configuration (see
       runs/release_2_2.rst). The fix holds only in part (see above).
   * - M6
     - minor
     - The router moves neighbours and clock trunks, and the partition's
       clock root stands beside the P9 to P12 logic at the south edge, so the
       goal of 40 nets and the clock budgets would rest on luck.
     - Only the changed nets are routed, with every other net held as in
       release 2.0's ECO, and the own clock checks run again on both patched
       levels.
     - release 2.2's ECO, which routes only the changed nets with every other
       routed net held as a special net in detailed routing, sign-off's goals
       on rerouted nets at both levels (at most 40 and 20), and the own clock
       checks (clock budgets and the register file clock edges of the routed
       block) and flat timing of make metal-checks on both changed levels
       (see runs/release_2_2.rst)
