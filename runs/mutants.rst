Mutant runs
===========

The sign-off command's mutant check inserts one fault at a time into the RTL
(30 drawn over all modules and 20 more in control logic) and counts a fault
as caught when a testbench run fails or hangs. You repeat the runs below with
``signoff run signoff/mlfq_demoter.toml --only mutants -j 3`` and
``signoff run signoff/mlfq_partition.toml --only mutants -j 3``, with the
default seed. The partition level mutates ``mlfq_partition`` under the same
testbench and vectors.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 12 40

   * - Level
     - Vectors
     - All
     - Control
     - Survivors
   * - top
     - first set
     - 27 of 30
     - 15 of 20
     - 16, 21, 27, 92, 96, 97, 106, 107
   * - top
     - 76c0920
     - 29 of 30
     - 19 of 20
     - 11, 96
   * - top
     - d92f7b4
     - 30 of 30
     - 20 of 20
     - none
   * - partition
     - first set
     - 24 of 30
     - 18 of 20
     - 2, 5, 10, 14, 27, 28, 90, 91
   * - partition
     - 76c0920
     - 28 of 30
     - 20 of 20
     - 5, 27
   * - partition
     - d92f7b4
     - 28 of 30
     - 20 of 20
     - 5, 27
   * - top, release 2.0
     - d92f7b4
     - 30 of 30
     - 20 of 20
     - none
   * - partition, release 2.0
     - d92f7b4
     - 29 of 30
     - 20 of 20
     - 27
   * - partition, release 2.1
     - 4c270ab
     - 29 of 30
     - 20 of 20
     - 27

The bars are 85% and 70%. At d92f7b4 the top-level report reads::

   PASS  mutants      2 of 2 items passed, 336 s

and the partition's::

   PASS  mutants      2 of 2 items passed, 117 s
           note: survivor 5 (all): rtl/sram_1r1w_64x64.sv:13: u_table.g_way[0].g_bank[0].u_sram.clock inverted at pin wclk of u_table.g_way[8].g_bank[1].u_sram.u_macro
           note: survivor 27 (all): rtl/mlfq_intake.sv:135: 'p2_packet | p2_sweep' stuck at 1 in '(p2_packet | p2_sweep) & ~p2_op.set[WORD_BITS]', in the logic of u_intake.read_enable_next

The first top-level run used the RTL as it stood before the overlay and update
stages were rewritten, so the later top-level draws carry other numbers and
line numbers. Its eight survivors were checked one by one on the mutated
testbench of that run (``+signoff_mutant=N``) with the new vectors, and each
fails at least one run. The partition draws did not change between runs.

Causes and fixes
----------------

Most survivors sat in one partition's copy of logic that only another
partition's directed case reached, because every directed case ran in one
partition. Every directed case of flows, aging, stamps, parity and heavymiss
now runs in all four partitions at once with flows of its own. The rest needed
cases that did not exist.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Fault
     - Run and case that catch it
   * - top 16
     - partition 2's sweep enable stuck on
     - parity: a corrupted word kept for 1,300 cycles with the sweep disabled
   * - top 21, part 10
     - one CRC input or output bit stuck (set and tag)
     - flows: pairs whose keys differ in one bit, with tuple differences that
       toggle every input of that bit, and pairs one tuple bit apart
   * - top 27
     - bit 19 of the second-best count stuck at 0
     - capacity: a flow of 512 KiB or more taken as second best, and the last
       threshold of its class read after a scan
   * - top 92, 106, part 14
     - best-victim final flag and second-best choice of one way
     - capacity: victims on every way as best and as second best, BINNED read
       and the set's flows sent again; flows: the one-ahead exclusion in
       every partition
   * - top 96, 107
     - sweep re-check of the op one ahead stuck
     - aging: the one-ahead cases in every partition, and a hit one cycle
       ahead of a sweep across a boundary that advances epoch_id, with the
       flow asked for again three cycles after the sweep
   * - top 97, part 91
     - final size sent for a parity-error way
     - parity: way 0 corrupted before a miss and before a scrub, BINNED read
   * - top 11
     - rank of one way against the write register's record
     - capacity: a miss two cycles behind a hit, in a set whose only better
       way is finished, for every pair of ways
   * - part 2
     - oldest overlay record ignored for the sweep candidate of way 4
     - aging: sweeps behind hits 1 to 5 cycles ahead on their lowest
       candidate
   * - part 28, 90
     - hold-override counter reset value and increment
     - parity: an injection during a 180-cycle reset, then every sweep from
       the first one stopped by final_hold until the override, PARITY_COUNT
       read

The first fix of top 96 sent the flow's next packet 30 cycles after the sweep,
and the next sweep took the flow instead, so the fault only delayed the
eviction. The packet now follows three cycles after the sweep, while filler
packets keep further sweeps out.

Survivors with no observable change
-----------------------------------

Partition 5 inverts the write clock of one table macro, so the macro takes
its write at the falling edge half a cycle early, with the same data. Only a
read sampled at the following rising edge can see the difference. That read
belongs to the operation four behind the writer, and the logic in front of P6
replaces the whole entry of that way (count, key, flags and parity error) by
the writer's record. The result pins therefore never differ.

Partition 27 turns on bank 0's read enable for bubbles. The read changes only
that macro's read data while no operation uses it. The next operation that
reads bank 0 loads its own word first, and the registers from P5 on act only
for a packet or a sweep. The check's own rule sets such changes aside, but its
analysis did not finish on the partition.

In release 2.0's runs (runs/release_2_0.rst) partition 5 inverts the write gate's output
at the same macro's wclk, and the reset_mgmt run catches it. Partition 27 survives. With the read gates,
partition 27 opens bank 0's read gate at every bubble, the same fault as a gate held open
below. It changes no result pin, so no bench can catch it, but the macro then takes read
clock edges that the specification's read count does not allow, which the clock edge check
on the routed netlist fails (make check-clock-edges, and make check-clock-edges-held for a
gate held open). The mutant itself was not built into a netlist and run through that check.

Release 2.1 gives the bank activity check (``make bank-activity``) the reference model's
reads and writes of every bank in the workload run, and it fails on any difference. Before,
it compared each bank's clock edges with its enabled edges only, and mutant 27 passes that,
because its gate opens exactly at its enabled edges. Mutant 27 was made by hand in a copy of
the sources (``read_enable_next[0]`` driven by ``1'b1 & ~p2_op.set[WORD_BITS]``) and run
there. All 12 testbench runs passed on it in the simulator, and the bank activity check
failed in every partition::

   bank_activity: bank (0, 0, 0): 3447 reads and 263 writes, model 3200 and 263
   bank_activity: FAIL, 0 banks whose clock edges differ from their enables, 40 differences from the model

``make check-clock-edges-rtl``, which holds the RTL's counts to the specification's workload
figures, failed on the same copy with ``way reads: 40, first partition 0 way 0: 6278 reads
and 6278 rclk edges, specification 6031``. Neither check is part of the sign-off draw. The
testbench sees only the block's ports, as sign-off requires of a bench, so the partition run
at 4c270ab (``--only mutants -j 4``, 161 s) still lists 27 as its one survivor::

   PASS  mutants      2 of 2 items passed, 161 s
           note: survivor 27 (all): rtl/mlfq_intake.sv:135: 'p2_packet | p2_sweep' stuck at 1 in '(p2_packet | p2_sweep) & ~p2_op.set[WORD_BITS]', in the logic of u_intake.read_enable_next

The top level's mutants were not run for release 2.1.

Register file clock gates
-------------------------

Release 2.0's gates in front of the register files' clock pins are new logic that the
sign-off draw may not reach, so ``make gate-mutants`` runs six mutants of them against all 12
runs in Verilator, with the unmutated sources passing first. All six were caught::

   eco_mutants: read_gate_shut               caught    73 s, failed: workload, capacity, flows, aging, stamps, drain, parity, heavymiss, reset_core, reset_mgmt, reset_both
   eco_mutants: write_gate_shut              caught    68 s, failed: workload, capacity, flows, aging, stamps, drain, parity, heavymiss, reset_core, reset_mgmt, reset_both
   eco_mutants: read_gate_on_write           caught    70 s, failed: workload, capacity, flows, aging, stamps, drain, parity, heavymiss, reset_core, reset_mgmt, reset_both
   eco_mutants: write_gate_on_read           caught    66 s, failed: workload, capacity, flows, aging, stamps, drain, parity, heavymiss, reset_core, reset_mgmt, reset_both
   eco_mutants: read_shut_by_write           caught    77 s, failed: workload, aging, stamps, reset_core, reset_mgmt, reset_both
   eco_mutants: write_shut_by_read           caught    71 s, failed: workload, capacity, flows, aging, stamps, drain, parity, heavymiss, reset_core, reset_mgmt, reset_both
   eco_mutants: PASS, 6 of 6 mutants caught

A gate held shut (enable at 0) stops every read or write of its port and fails 11 of the 12
runs, all but regport. The last two mutants shut one gate at an edge at which the bank's
other port is used, which the runs reach with reads and writes of one bank at one edge.

A gate held open (enable at 1) clocks its macro at edges whose enable is low, where the macro
does nothing, so the result pins never differ and no bench can catch it. Run alone,
``read_gate_open`` and ``write_gate_open`` survived all 12 runs (``FAIL, 0 of 2 caught``). The
same holds for a gate opened by reset_n or by scan_en in functional mode. Only the power
shows such a fault, and ``make bank-activity`` catches both mutants, because their macros'
clock edges outnumber their enabled edges (6,291 write clock edges for 343 writes on way 3,
bank 1 of partition 0).

Left open
---------

Only the leading one and the three bits below it of a final size reach the
pins, so the second-best count path is checked at one magnitude (leading bit
19) in each partition. The draw at the default seed is all that was run, so
faults of the same kinds on other ways or bits were not tried.
