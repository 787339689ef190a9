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
of ``rtl``, ``model``, ``tb``, ``models``, ``designs``, ``tests/cases`` and
``tools/sim.mk`` in ``build/metal/src/``:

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
     - The generator's control_class run, the testbench's checks for it,
       REVISION 0x00000101 in the testbench, ``+test=control_class`` in the
       bench plusargs of ``designs/mlfq_partition.json`` and
       ``designs/mlfq_demoter.json``, and both READMEs. The threshold hold
       part of regport draws its traffic from seed 2428, because with 2427
       one class of one swap in partition 3 was told apart by one result
       where two are needed, once class 3 results no longer tell swaps apart.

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
``SIM_TESTS`` and control_class, and fails if one fails. ``metal-mutants``
runs ``scripts/eco_mutants.py`` on ``mutants.txt`` against the runs of
``runs.txt``, two at a time on three threads each, in ``build/metal/mutants/``.

Sign-off reads the design descriptions from the project root, and the
testbench then takes its vectors from the copy, two folders above its own
source. A Verilator build from the root with the file list of
``build/metal/mlfq_demoter.json`` ran control_class and regport on the copy's
vectors and passed both.

The patched model's unit tests run in the copy with ``python3 -m pytest -q
model``. The bank count test reads ``scripts/activity/workload_counts.txt``,
which the copy does not hold, so it fails there unless you link ``scripts/``
into the copy. With the link all 77 tests passed.

Runs
----

Every run's expected results or register reads change, so ``runs.txt`` names
all 13. Every run but the three reset runs carries class 3 traffic whose
queue changes, and workload, regport, the reset runs and control_class read
REVISION. Every run but regport keeps its stimulus.

The control_class run (3,070 cycles) gives every partition a flow of each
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

In the model's events of the run, 2,832 of its 2,889 class 3 results reach at
least one threshold, so all of them would leave queue 0 without the change,
and classes 0 to 2 reach every queue from 0 to 7 in every partition.

``make metal-sim`` on the patches of commit 89510ef passed every run in
Verilator. The same 13 runs also passed in the four-state simulator
(``make -C build/metal/src -f tools/sim.mk sim-4state`` with ``SIM_BUILD`` and
``SIM_TESTS`` set as ``metal-sim`` sets them), with the same figures:

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Run
     - Verdict
     - Figures
   * - workload
     - pass
     - mdesc_per_s 1050.4, accept_pct 100.00, latency 12 to 12
   * - capacity
     - pass
     - capacity_pct 100.00, latency 12 to 12
   * - control_class
     - pass
     - latency 12 to 12, class 3 results 746, 691, 710 and 742 in
       partitions 0 to 3, all in queue 0, classes 0 to 2 each up to queue 7
   * - the other 10
     - pass
     - latency 12 to 12

The patched testbench and vectors of commit 89510ef were run once in
Verilator against release 2.1's RTL (``rtl/`` of the project, unpatched), and
every run failed. control_class
stopped at the first class 3 result (cycle 88, partition 0, queue 1 where 0
is expected). workload, capacity, flows, aging, stamps, drain, parity and
heavymiss stopped at their first class 3 result above queue 0. regport,
reset_core, reset_mgmt and reset_both, which stopped at their first REVISION
read, returned 0x00000100 where 0x00000101 is expected.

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
     - all 13
     - partition 0 demoted no result of class 0
   * - class_compare_false
     - the class compare stuck false
     - every run but reset_core, reset_mgmt and reset_both
     - class 3 in queue 1 (cycle 89)
   * - class_bit_0_only
     - only class bit 0 compared
     - all 13
     - partition 0 demoted no result of class 1
   * - class_bit_1_only
     - only class bit 1 compared
     - all 13
     - partition 0 demoted no result of class 2
   * - class_2_kept
     - class 2 instead of 3
     - all 13
     - class 3 in queue 1 (cycle 89)
   * - class_1_kept
     - class 1 instead of 3
     - all 13
     - class 3 in queue 1 (cycle 89)
   * - class_of_next_packet
     - the P7 class instead of the P8 class
     - every run but reset_core, reset_mgmt and reset_both
     - class 3 in queue 1 (cycle 89)
   * - queue_bit_0_ungated
     - queue bit 0 left ungated
     - every run but reset_core, reset_mgmt and reset_both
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
     - every run but reset_core, reset_mgmt and reset_both
     - class 3 in queue 1 (cycle 89)
   * - forced_to_queue_7
     - class 3 forced to queue 7
     - every run but reset_core, reset_mgmt and reset_both
     - class 3 in queue 7 (cycle 89)
   * - revision_back_to_0
     - METAL 8'h00, the bit back to 0
     - workload, regport, the three reset runs, control_class
     - REVISION read 0x00000100
   * - revision_bit_1_instead
     - METAL 8'h02
     - workload, regport, the three reset runs, control_class
     - REVISION read 0x00000102
   * - revision_bit_1_also
     - METAL 8'h03
     - workload, regport, the three reset runs, control_class
     - REVISION read 0x00000103
   * - revision_bit_7_also
     - METAL 8'h81
     - workload, regport, the three reset runs, control_class
     - REVISION read 0x00000181

The unmutated copy passed all 13 runs, and all 16 mutants were caught
(``eco_mutants: PASS, 16 of 16 mutants caught``). The last column comes from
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

Limits
------

The testbench sees only the block's ports, and the checks above are made at
the RTL. Whether the routed netlists carry the change is left to the ECO's
sign-off and equivalence check, which were not run here. control_class sets
class 3's thresholds to 1 byte through quantile 0. Class 3 thresholds from a
spread of class 3 sizes come from the other runs with epochs: in the model's
events, aging swaps in 5 and heavymiss 6 such sets in partition 0, and 2,375
and 5,040 of their class 3 results reach at least one threshold, all expected
in queue 0. The reset runs carry no class 3 traffic, because the testbench
writes QUANTILE[3][0] in the transfers that it cuts.

The specification and the interface description still give release 2.1's
demote rule and REVISION value, and this folder does not change them.
