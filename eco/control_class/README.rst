Control class ECO
=================

Release 2.2 keeps class 3, the switch's network control traffic, in queue 0.
Every class 3 packet gets queue 0 in result bits [18:16] whatever its count,
while every other field and every other class are as in release 2.1, and the
latency stays exactly 12 cycles. The queue is forced where it enters the P9
result register, so the result pins still come from P12 registers. REVISION
(0x0018) reads 0x00000101, metal revision 1. The change is made in metal and
via layers alone, on the routed databases of release 2.1.

The RTL, model and testbench of release 2.1 stay as they are. This folder holds
the change as patches, which ``make metal-src`` applies in this order to a copy
of ``rtl``, ``model``, ``tb``, ``models``, ``designs``, ``tests/cases``,
``tools/sim.mk`` and ``scripts/activity`` in ``build/metal/src/``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Patch
     - Change
   * - rtl.patch
     - ``mlfq_result_pipe.sv`` gates the queue to 0 when the P8 class is 3
       (p9_queue), and ``metal_revision.sv`` moves metal revision bit 0 to
       its TIEHI.
   * - model.patch
     - The reference model gives class 3 queue 0 and still logs the number of
       thresholds that its count reaches, and REVISION reads 0x00000101. Unit
       tests take a flow of each class past all seven reset thresholds and
       put class 3 beside class 2 under thresholds of 1 byte.
   * - tb.patch
     - The generator's control_class run, which carries the management reset
       case as well, the testbench's checks for it, REVISION 0x00000101 in
       the testbench, ``+test=control_class`` in place of
       ``+test=reset_mgmt`` in the bench plusargs of
       ``designs/mlfq_partition.json`` and ``designs/mlfq_demoter.json``,
       and both READMEs. The threshold hold
       part of regport draws its traffic from seed 2428, because with 2427
       one class of one swap in partition 3 was told apart by one result
       where two are needed, once class 3 results no longer tell swaps apart.
   * - victim.patch
     - The record tie case in the flows run (below), which checks the victim
       rank's tie breaks between the newest record's way and another way of
       equal key. It applies after ``tb.patch``.
   * - reads.patch
     - The aging run reads the four class 3 thresholds that its every-third
       reads leave out, so that all seven are read after a computed set. It
       applies last.

Running
-------

The make targets are in ``flow/metal/source.mk``, which the Makefile
includes::

    make metal-src
    make metal-sim
    make metal-mutants

``metal-src`` copies and patches the sources, writes the vectors of every run
in ``runs.txt`` with the patched generator into the copy, and writes
``build/metal/mlfq_partition.json`` and ``build/metal/mlfq_demoter.json``, the
copy's design descriptions with paths from the project root. It is redone only
when the content of its inputs changes. ``metal-sim`` builds the testbench on
the copy in Verilator in ``build/metal/sim/`` and runs every run of
``SIM_TESTS`` but reset_mgmt, then control_class, and fails if one fails. ``metal-mutants``
runs ``scripts/eco_mutants.py`` on ``mutants.txt`` against the runs of
``runs.txt``, two at a time on three threads each, in ``build/metal/mutants/``.

Sign-off reads the design descriptions from the project root, and the
testbench then takes its vectors from the copy, two folders above its own
source. Before the merge of the management reset case, a Verilator build
from the root with the file list of ``build/metal/mlfq_demoter.json`` ran
control_class and regport on the copy's vectors and passed both. After it, the
same build ran the merged control_class on the copy's vectors and passed, and
the bench plusargs of that description list the 12 runs.

The patched model's unit tests run in the copy with ``python3 -m pytest -q
model``. The bank count test reads ``scripts/activity/workload_counts.txt``,
which the copy does not hold, so it fails there unless you link ``scripts/``
into the copy. With the link all 77 tests passed.

Runs
----

The sign-off bench allows twelve runs, so release 2.2 has twelve: the eleven
of release 2.1 other than reset_mgmt, and control_class, which carries the
management reset case after its own. Every run's expected results or register
reads change, so ``runs.txt`` names all 12. Every run but reset_core and
reset_both carries class 3 traffic whose queue changes, and workload, regport,
reset_core, reset_both and control_class read REVISION. Every run but regport
and flows keeps its stimulus, and the management reset part keeps reset_mgmt's, with
handles numbered on from the class 3 part. flows gains the record tie case.

The control_class run (8,303 cycles) gives in its first 3,070 lines every partition a flow of each
class and a second class 3 flow, whose packets take the count 64 bytes below
each of the seven reset thresholds and then exactly onto it. The flows are
interleaved, with same-flow bursts of 2 to 4, so that class 3 and other
packets follow each other through the pipeline. Before them, class 3 misses
in a full set of class 3 flows give the only binned sizes of class 3, and its
quantiles are written as 0, so the scan at the first boundary (EPOCH_LENGTH
1,280) sets every class 3 threshold to 1 byte. After the swap at the second
boundary (core edge 2,570), mixed traffic of every class follows, in which
every class 3 packet reaches all seven thresholds. The generator stops unless
each of these holds in every partition. Beyond comparing every result with the
vectors, the testbench fails the run at a class 3 result outside queue 0 or a
latency other than 12, and when a partition has no class 3 result or no other
result above queue 0.

From line 3,070 the run carries the management reset case, which release
2.1 ran as reset_mgmt. By the specification's Management reset section,
mgmt_rst_n resets only the register port's front end and the core keeps
running, so the case needs only traffic and a window free of the run's own
register operations. The part is generated by reset_mgmt's own code from its
seed (2111), moved on by 3,070 lines: traffic of classes 0 to 2 at a load of
0.5 with a set of evicting flows in every partition, ID, STATUS and REVISION
read before the window, the 4,000-line window (lines 3,770 to 7,769), and ID,
CONTROL, EPOCH_COUNT and REVISION read after it. The generator still requires
more than 100 evictions in the part. Its ``params.hex`` gives the window and the
scratch register as reset_mgmt's did, and the testbench applies in it a mgmt
reset in mid-traffic and one at each mgmt cycle of a write and of a read, each
followed by the REVISION, ID and scratch reads. The testbench's cut writes go
to QUANTILE[3][0]. They start 1,200 lines after the swap that sets class 3's
thresholds to 1 byte, and no class 3 packet is sent after them. The class 3
part keeps its stimulus and expected results line for line, and the
generator's reset_mgmt run, still written by the unchanged code, gives the
same vectors as before the merge. Every result of the whole run is held to
the 12-cycle latency.

In the model's events of the run, 2,832 of its 2,889 class 3 results reach at
least one threshold, so all of them would leave queue 0 without the change,
and classes 0 to 2 reach every queue from 0 to 7 in every partition.

``make metal-sim`` on the patches of commit e9119cc passed all 12 runs in
Verilator, in 16.5 s of bench time against the 40 s that the design
descriptions allow. The seconds are wall time on a shared machine, each
run's own build included in none of them:

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Run
     - Verdict
     - Seconds
     - Figures
   * - workload
     - pass
     - 0.78
     - mdesc_per_s 1050.4, accept_pct 100.00, latency 12 to 12
   * - capacity
     - pass
     - 0.91
     - capacity_pct 100.00, latency 12 to 12
   * - flows
     - pass
     - 0.62
     - latency 12 to 12
   * - aging
     - pass
     - 0.96
     - latency 12 to 12
   * - stamps
     - pass
     - 3.17
     - latency 12 to 12
   * - drain
     - pass
     - 1.33
     - latency 12 to 12
   * - parity
     - pass
     - 0.62
     - latency 12 to 12
   * - heavymiss
     - pass
     - 0.68
     - latency 12 to 12
   * - regport
     - pass
     - 3.00
     - latency 12 to 12
   * - reset_core
     - pass
     - 2.69
     - latency 12 to 12
   * - reset_both
     - pass
     - 0.83
     - latency 12 to 12
   * - control_class
     - pass
     - 0.92
     - latency 12 to 12, class 3 results 746, 691, 710 and 742 in
       partitions 0 to 3, all in queue 0, classes 0 to 2 each up to queue 7,
       a mgmt reset at core cycle 3,805 with 57 descriptors offered and 34
       lines checked while it was low, 14 transfers cut, 46 reads checked
       (15 of them REVISION)

The same command on the final patches of this folder, whose control_class vectors are
byte for byte those above, passed all 12 runs again in 17.3 s. Before the
merge, it took 20.2 s on the 13-run bench, of which
control_class took 0.47 s and reset_mgmt 0.62 s. reset_mgmt then reported a
mgmt reset at core cycle 737 with 61 descriptors offered and 33 lines checked,
and the same 14 cut transfers and 15 REVISION reads. The 13 runs of commit
89510ef also passed in the four-state simulator (``make -C build/metal/src -f
tools/sim.mk sim-4state`` with ``SIM_BUILD`` and ``SIM_TESTS`` set as
``metal-sim`` sets them), with the same figures. Of the 12-run bench of commit
e9119cc only control_class was run there, and it passed with the figures above.
The other 11 runs were not repeated in the four-state simulator.

The testbench was seen to fail two altered copies of the merged run's vectors:
with no window in ``params.hex`` (``params.hex gives 0 reset windows``) and
with the window cut to 32 lines (``the mgmt reset window is too short for one
reset in mid-traffic``).

The patched testbench and vectors were run in Verilator against release 2.1's
RTL (``rtl/`` of the project, unpatched). At commit 89510ef every run failed.
control_class stopped at the first class 3 result (cycle 88, partition 0,
queue 1 where 0 is expected). workload, capacity, flows, aging, stamps, drain,
parity and heavymiss stopped at their first class 3 result above queue 0.
regport, reset_core, reset_mgmt and reset_both, which stopped at their first
REVISION read, returned 0x00000100 where 0x00000101 is expected. The merged
control_class of commit e9119cc, run alone, stops at the same result::

    MISMATCH at cycle 88: result0_data expected 0x380000, got 0x390000
    ERROR: 1 result mismatches (core cycle 89, mgmt cycle 10, 85.204 ns)

Mutants
-------

``mutants.txt`` lists 16 mutants of the change itself in the patched RTL. Each
must make at least one run of ``runs.txt`` fail, and the unmutated copy must
pass every run. The table gives the runs that failed in ``make
metal-mutants``:

.. list-table::
   :header-rows: 1
   :widths: 22 22 30 26

   * - Mutant
     - Change
     - Runs that failed
     - control_class's first error
   * - class_compare_true
     - the class compare stuck true
     - all 12
     - partition 0 demoted no result of class 0
   * - class_compare_false
     - the class compare stuck false
     - every run but reset_core and reset_both
     - class 3 in queue 1 (cycle 89)
   * - class_bit_0_only
     - only class bit 0 compared
     - all 12
     - partition 0 demoted no result of class 1
   * - class_bit_1_only
     - only class bit 1 compared
     - all 12
     - partition 0 demoted no result of class 2
   * - class_2_kept
     - class 2 instead of 3
     - all 12
     - class 3 in queue 1 (cycle 89)
   * - class_1_kept
     - class 1 instead of 3
     - all 12
     - class 3 in queue 1 (cycle 89)
   * - class_of_next_packet
     - the P7 class instead of the P8 class
     - every run but reset_core and reset_both
     - class 3 in queue 1 (cycle 89)
   * - queue_bit_0_ungated
     - queue bit 0 left ungated
     - every run but reset_core and reset_both
     - class 3 in queue 1 (cycle 89)
   * - queue_bit_1_ungated
     - queue bit 1 left ungated
     - workload, capacity, flows, aging, stamps, drain, heavymiss, regport, control_class
     - class 3 in queue 2 (cycle 100)
   * - queue_bit_2_ungated
     - queue bit 2 left ungated
     - workload, capacity, aging, stamps, heavymiss, regport, control_class
     - class 3 in queue 4 (cycle 132)
   * - forced_to_queue_1
     - class 3 forced to queue 1
     - every run but reset_core and reset_both
     - class 3 in queue 1 (cycle 89)
   * - forced_to_queue_7
     - class 3 forced to queue 7
     - every run but reset_core and reset_both
     - class 3 in queue 7 (cycle 89)
   * - revision_back_to_0
     - METAL 8'h00, the bit back to 0
     - workload, regport, reset_core, reset_both, control_class
     - REVISION read 0x00000100
   * - revision_bit_1_instead
     - METAL 8'h02
     - workload, regport, reset_core, reset_both, control_class
     - REVISION read 0x00000102
   * - revision_bit_1_also
     - METAL 8'h03
     - workload, regport, reset_core, reset_both, control_class
     - REVISION read 0x00000103
   * - revision_bit_7_also
     - METAL 8'h81
     - workload, regport, reset_core, reset_both, control_class
     - REVISION read 0x00000181

``make metal-mutants`` on commit e9119cc built each mutant and ran the 12
runs of ``runs.txt`` on it. The unmutated copy passed all 12 runs, and all 16
mutants were caught (``eco_mutants: PASS, 16 of 16 mutants caught``). The last column comes from
control_class run alone on each mutant's build with ``+max_mismatches``
set high, so that the comparison with the vectors does not stop it first.
Every mutant of the queue gate then fails on the testbench's own class checks,
and every mutant of the revision on the REVISION read of the vectors.

The flows run also carries the record tie case of ``victim.patch``, which
``make metal-src`` applies after ``tb.patch``. It checks how the victim rank
breaks a tie between the way that op k-2 wrote, which P6 ranks from the write
register's record, and another way of equal key. In a full set of every
partition one way is finished. A FIN to the flow of another way at k-2 makes
both ways rank 2, and at k-1 a packet of the same flow (or, in every second
case with the other way first, of another set) follows. The miss at k must
then evict the other finished way, as second best when the record's way comes
first in the rotation and as best when the other way does, and the next
packets of the record's flow and of the newcomer must hit. A walk over every
ordered pair of ways gives 90 such misses per partition. The record's way
comes first in even partitions when it is the higher way and in odd ones when
it is the lower, so the partitions together meet every ``in_turn`` bit in both
record branches of the rank. flows grows from 7,116 to 8,057 cycles and its
stimulus changes. The mutants ``record_tie_*`` and ``partner_tie_*`` of
``mutants.txt`` each drop one ``in_turn`` bit from one branch. In ``make
metal-mutants`` on the patches of commit 16ea81d all 23 mutants were caught
(``eco_mutants: PASS, 23 of 23 mutants caught``). flows alone caught six of
them, and partner_tie_9_0 also failed workload, capacity, heavymiss and
regport. Each stopped first at a one-hot assertion of the overlay. With every
RTL assertion removed, record_tie_4_8 and partner_tie_8_4 still failed flows
at a newcomer's next packet reported as a new flow.

On the final patches (commit 6854140, with the 12-run bench and the aging
reads, unchanged at release commit 2a99b40), ``make metal-mutants`` caught all
24 mutants (``eco_mutants: PASS, 24 of 24 mutants caught``), and so it did in
release 2.2's release run (runs/release_2_2.rst). The 16 of the change failed the same runs as
in the table above with control_class in place of reset_mgmt, the seven tie
mutants failed flows (partner_tie_9_0 also workload, capacity, heavymiss,
regport and control_class), and control_slot_1_reached_inverted failed aging.

Limits
------

The testbench sees only the block's ports, and the checks above are made at
the RTL. Whether the routed netlists carry the change is left to the ECO's
sign-off and equivalence check (``signoff/mlfq_partition_metal.toml`` and
``signoff/mlfq_demoter_metal.toml``). control_class sets
class 3's thresholds to 1 byte through quantile 0. Class 3 thresholds from a
spread of class 3 sizes come from the other runs with epochs: in the model's
events, aging swaps in 5 and heavymiss 6 such sets in partition 0, and 2,375
and 5,040 of their class 3 results reach at least one threshold, all expected
in queue 0. The reset runs and the management reset part of control_class
carry no class 3 traffic, because the testbench writes QUANTILE[3][0] in the
transfers that it cuts.

The management reset case no longer starts from a reset block. Its part of
control_class begins with the class 3 part's flows in the table and epochs of
1,280 cycles running, which reset_mgmt did not write, so scans now fall in its
window. A run stops at its first error, so a fault that fails the class 3 part
hides whatever the management reset part would have found, and sign-off sees
both cases as one run. The generator's reset_mgmt run still exists, but no
make target of release 2.2 runs it.

The specification and the interface description give the demote rule and the
REVISION value of both releases (Kumara-MLFQ demoter specification, Demote
and Release 2.2).

Class 3's thresholds decide no queue from release 2.2 on, so a fault in their
computation shows only in a THRESHOLD read. Sign-off's mutation check of the
changed block drew one such mutant (``mlfq_epoch_scan.sv``, class 3 slot 1's
reached term inverted), which every run passed while the aging run read every
third slot alone. ``reads.patch`` adds the other class 3 slots to the aging
run's final reads, and the mutant (control_slot_1_reached_inverted in
``mutants.txt``) then failed aging, in a run of ``scripts/eco_mutants.py`` on it
with aging, workload, stamps and heavymiss.
