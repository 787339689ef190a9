=====================================
Kumara-MLFQ demoter specification
=====================================

The design
==========

The demoter gives each packet of one ingress pipe one of eight strict-priority
queues. The queue is chosen from the number of bytes that the packet's flow has
sent so far, so long flows sink to lower priority while short flows stay near
queue 0. Four identical partitions each serve one 2x400G port pair. A partition
keeps its flows in a set-associative flow table, adds each packet's length to
the count of its flow and compares the new count with seven thresholds of the
packet's traffic class. The top collects the final size of each flow that
leaves a table, bins it into log-scaled histograms and, once per epoch, turns
configured quantiles into new thresholds for all four partitions.

The block is built on ASAP7 at 1.05 GHz as two hardened levels.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Level
     - Instances
     - Macros
     - Planned cells
   * - mlfq_partition
     - u_partition0 to u_partition3
     - 2 x WAYS fakeregfile_64x64 (20 at WAYS = 10)
     - 63,000 each (12,744 by the first synthesis)
   * - mlfq_demoter
     - the block itself
     - 8 fakeram7_256x32
     - 28,000 of its own

Each partition holds WAYS x 128 flows (1,280 at WAYS = 10), so the block holds
5,120 flows. The block contains 80 fakeregfile_64x64 and 8 fakeram7_256x32, 88
macros in all. A partition takes one descriptor in each cycle of
core_clk, same-flow bursts included, which is 1.05 G descriptors/s against the
1.0 G descriptors/s that 800 Gb/s of 80-byte frames needs.

The ports, registers and formats are tabled in the Kumara-MLFQ demoter
interface. That document also gives the outcome wherever two requests meet on
one address or resource. This document gives the rules behind them.

Parameters
----------

The package mlfq_pkg holds the sizes. The top never overrides them.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Name
     - Value
     - Meaning
   * - WAYS
     - 10
     - Ways per set, set from the first synthesis (see Sizes). Any value from
       4 to 10 is legal. Nothing depends on it being a power of two, and a way
       index is 4 bits wide.
   * - SETS
     - 128
     - Sets per partition
   * - BANK_WORDS
     - 64
     - Words per depth bank. Bit 6 of the set picks the bank and bits 5 to 0
       the word.
   * - CLASSES
     - 4
     - Traffic classes
   * - THRESHOLDS
     - 7
     - Thresholds per class
   * - PARTITIONS
     - 4
     - Partitions in the block
   * - BINS
     - 256
     - Histogram bins per class and bank
   * - SCAN_CHAINS_PART
     - 8
     - Scan chains of one partition
   * - SCAN_CHAINS
     - 40
     - Scan chains of the block

Edges and cycles
----------------

The rules below are counted in rising edges of core_clk. An operation "loaded
into Pj at edge k" is held in register Pj from edge k to edge k+1. A value
"held before edge k" is the value that the edge k samples. Register port
timing is counted in rising edges of mgmt_clk.

Partition
=========

Intake
------

A descriptor is accepted at edge k, and loaded into P1, when desc_valid is 1
at k and the partition's stat_ready was already 1 before k. After a core reset
that is the edge e69 of the reset timeline (see `Core reset`_) or later. A descriptor
at an earlier edge is ignored and gives no result. An accepted descriptor
gives one result, 12 cycles later, and a ready partition does not stall or
refuse descriptors.

When no descriptor is accepted at edge k, P1 is loaded with a sweep if the
partition's cfg_sweep_enable input register is 1, stat_ready is 1 and no sweep
is held in P1 to P6. Otherwise P1 holds a bubble. A sweep visits the set that
the sweep pointer holds before k. The pointer moves only when a sweep reaches
P7, so it stands still while the sweep is in flight. Because at most one sweep
is in flight in a partition, a sweep loaded into P1 at edge k lets the next
one in at edge k+7 at the earliest.

Hash
----

The flow key is taken from a CRC-32 computed as Python's zlib.crc32 computes
it, with the reflected IEEE 802.3 polynomial 0xEDB88320, an initial value of
0xFFFFFFFF and a final XOR with 0xFFFFFFFF. The CRC runs over 13 bytes in the
order below, each field most significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 12 38 20 30

   * - Bytes
     - Field
     - Descriptor bits
     - Example
   * - 0 to 3
     - source IPv4
     - [47:16]
     - 0A 00 00 01 (10.0.0.1)
   * - 4 to 7
     - destination IPv4
     - [79:48]
     - 0A 00 00 02 (10.0.0.2)
   * - 8 to 9
     - source port
     - [95:80]
     - 04 D2 (1234)
   * - 10 to 11
     - destination port
     - [111:96]
     - 00 50 (80)
   * - 12
     - protocol
     - [119:112]
     - 06 (TCP)

The set is crc[6:0] and the tag is crc[27:7] (21 bits). A flow is identified
by its set, class and tag. In the example the CRC is 0x280A4FBC, which gives
set 60 and tag 0x10149F. In Python::

   crc = zlib.crc32(src_ip.to_bytes(4, 'big') + dst_ip.to_bytes(4, 'big')
                    + sport.to_bytes(2, 'big') + dport.to_bytes(2, 'big')
                    + bytes([proto]))

A packet is TCP when its protocol is 6. FIN is bit 0 of the TCP flags and RST
is bit 2.

Flow table
----------

The table has WAYS ways of 128 sets of 64-bit entries. Each way is
built from two depth banks of 64 words, one fakeregfile_64x64 each behind the
wrapper sram_1r1w_64x64. Bank set[6] holds the set at word set[5:0]. The
wrapper clocks the macro's read port and its write port from core_clk through
a clock gate each, which passes an edge only when that port reads or writes
(see `Register file clock gates`_). The write mask is tied high. A partition
therefore holds 2 x WAYS macros and 4 x WAYS gates, and a lookup reads one bank
of each way.

The macros are modelled by the team as follows. A read samples its address at
the rising edge with ren_in high and the data stays on rdata_out until the next
read. A write samples at the rising edge with wen_in high. When a read and a
write meet on one word at one edge, the read returns the old word.

The entry format is given in the interface document. Its parity bit makes the
word even over all 64 bits, so an all-zero word is an invalid entry with good
parity.

Pipeline
--------

P1 to P12 are the registers from the descriptor pins to the result pins. The
top adds no register on either side. An operation loaded into P1 at edge k is
in Pj after edge k+j-1, so it is in P12 after edge k+11. A descriptor sampled
at edge k therefore gives result_valid = 1 with its result on the result pins
in the cycle after edge k+11, and the testbench sees it at edge k+12. The
latency is 12 cycles for all descriptors, without exception.

An operation is a packet (an accepted descriptor), a sweep or a bubble. The
init writes after reset do not travel the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Stage
     - Loaded at
     - Work
   * - P1
     - k
     - Intake register at the north edge, holding a descriptor, a sweep or a
       bubble.
   * - P2
     - k+1
     - CRC-32 into set and tag, TCP flag decode.
   * - P3
     - k+2
     - Read request beside the macros. Only bank set[6] of each way gets
       ren_in, with word set[5:0].
   * - P4
     - k+3
     - The macros sample the read at this edge. P4 is the output of the macros.
   * - P5
     - k+4
     - Depth-bank mux of each way (by the operation's set[6]), WAYS entries
       registered, parity checked. The parity flags travel with the operation.
   * - P6
     - k+5
     - Overlay of the three older write records, hit per way, expiry, victim
       ranking (best and second best), same-key flag, and the operation's
       epoch.
   * - P7
     - k+6
     - The same-flow loop. Overlay of the operation one ahead, hit or miss
       decided, saturating add, new entry with parity, sweep re-check. The
       register holds the write record, the result fields and the final size.
   * - P8
     - k+7
     - Queue from the seven active thresholds. The macros sample the write
       at this edge.
   * - P9 to P11
     - k+8 to k+10
     - Result stages toward the south edge. From release 2.2 the queue of a
       class 3 packet is forced to 0 on its way into P9.
   * - P12
     - k+11
     - Drives result_valid and result_data.

Reads, writes and overlays
--------------------------

An operation loaded into P1 at edge k reads at edge k+3 and writes one macro
at edge k+7 from the P7 register. A read at edge r sees the writes sampled
before r. A write sampled at r itself returns the old word. The four
operations ahead of an operation have not written when it reads, so the logic
in front of P6 and P7 replaces their words by their write records.

The write record held in P7 carries the way (one bit per way), the set and the
64-bit word, whose valid bit marks a valid entry. The wen_in of each macro is
decoded from the way and set[6] after the register, and the word address is
set[5:0]. Two history registers keep the records of the two operations before
it.

The logic in front of P6 works on the operation in P5 (loaded at k+4). It
overlays, by set and way, the records of operations k-4 and k-3 (the history
registers) and k-2 (the P7 register), oldest first, so the newest wins. On the
overlaid entries it computes:

* the parity-error flag of each way, cleared for a way that an overlay
  replaced,
* the hit flag of each way (valid, no parity error, same class and tag),
* the expired flag of each way,
* the best and second-best victim,
* the same-key flag, set when the operation one ahead (k-1, then in P6) is a
  packet with the same set, class and tag,
* the operation's epoch, which is the partition's current epoch as held in
  this cycle.

The logic in front of P7 works on the operation in P6 and overlays the record
of operation k-1, now in the P7 register. This loop from the P7 register
through the forwarding select and the adder back into P7 is the one
single-cycle loop of the design.

The table below shows, for a packet loaded at edge k, how the write of an
older operation reaches it.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Cycles between the two
     - Older operation
     - How it is seen
   * - 0 (back to back)
     - k-1
     - P7 overlay, or forwarding when the same-key flag is set
   * - 1
     - k-2
     - P6 overlay from the P7 register
   * - 2
     - k-3
     - P6 overlay from the first history register
   * - 3
     - k-4
     - P6 overlay from the second history register. Its write is sampled at
       k+3, the same edge as the read, which returns the old word.
   * - 4
     - k-5
     - Written at k+2, read from the macro at k+3
   * - 5 or more
     - k-6 or older
     - Read from the macro

Register file clock gates
-------------------------

From release 2.0 on, each sram_1r1w_64x64 holds two clock_gate cells,
u_read_gate in front of rclk and u_write_gate in front of wclk. A gate's
enable is the net that drives the port's own ren_in or wen_in, so a macro port
sees a rising edge exactly at the edges at which it reads or writes.

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 28

   * - Gate
     - Enable (bank b of way w)
     - Launched by
     - Opens for
   * - u_read_gate
     - read_enable[b]
     - the P3 read request register, with no logic after it
     - a packet or a sweep whose set[6] is b
   * - u_write_gate
     - write_all, or write_way[w] with write_set[6] = b
     - the P7 write register, through one AND-OR
     - a packet's write (hit or miss), a sweep that acts, an init write

Both enables leave a core_clk register and reach the gate within the same
cycle, so each is timed as an ordinary setup and hold path at the gate's clock
pin, which lies earlier than the macro's clock pin (see `Register file clock
gates in the tree`_), with no timing exception.

A read and a write of one bank at one edge open both of its gates, so a read
that meets a write to its word still returns the old word. The model gives the
old word because rclk and wclk rise in the same time step, as they do in the
testbench runs and in the project's netlist simulations, which run without
delays. In the layout the two pins are driven through two gates, as they were
through two leaf buffers in release 1.0, and the rule holds only while wclk
does not lead rclk by much (see `Register file clock gates in the tree`_).

A bank that is not read keeps its last word on rdata_out, as the macro model
does at an edge with ren_in low. The depth-bank mux selects on a copy of read_enable[1] loaded at
the read's edge, so for a packet or a sweep it picks the bank that was read. A
bubble reads neither bank and passes bank 0's older word to P5, where no stage
uses the word of a bubble.

The gates' reset_n input is tied high, so a core reset does not open them, as
for every gate in front of registers without a reset (see Modes). The macros
have no reset, so no edge needs to reach them in reset, and a gate that the
reset opened would add a path from the partition's reset to 4 x WAYS enable
pins. The partition takes a core reset one edge after the top (see Core
reset), so its first edge in reset is the second edge inside the core reset.
At that edge the gates pass what the enables from before it ask for, and a
macro still reads or writes as in release 1.0. The same edge clears the read
request register and the write register, so from the next edge on the gates
stay shut until the init writes. These set write_all, the write gates' enable,
so all 64 init words reach every macro.

The test enable of every gate is scan_en. In shift mode the gates are open and
the macros are clocked at every shift edge, as in release 1.0, while the
shifting flops drive random enables and words, so the table holds random
entries after shift. Functional use after shift starts with a core reset, whose
init writes clear the table.

A gate that passes an edge with its enable low changes no result, because the
macro does nothing at such an edge, so no testbench run can catch a gate held
open. The bank activity check (make bank-activity) covers it. From the workload
run it counts, for every bank of the four partitions, the edges at which its
read or write enable is 1 and the rising edges at its rclk and wclk, and it
fails wherever the two counts differ, so a register file clocked without a read
or write fails it. It also fails wherever a bank's reads or writes differ from
the reference model's counts for the run, so a read or write enable raised
where no operation asks for it fails too, although its gate then opens only at
enabled edges. A gate that misses an enabled edge loses a read or a write,
which the testbench runs catch (make gate-mutants). The bank activity check
runs on the RTL. The clock edge check (make check-clock-edges) counts the same
edges at every rclk and wclk of the routed netlists of both levels in the
workload run, against the reads and writes derived here, so a gate left open
by synthesis or layout fails it, and make check-clock-edges-held shows it
failing on a netlist with one gate held open. Both run in make checks.

Hit and miss
------------

The decision in front of P7 takes the first case that applies:

1. The same-key flag is set. The packet hits the way that k-1 wrote, and its
   old entry is the entry that k-1 wrote. This is the forwarding path.
2. P6 found a hit on way h and k-1 did not write way h of this set. The packet
   hits h with the overlaid entry.
3. Otherwise the packet misses. A hit way h that k-1 wrote (with another key,
   or an invalid word) counts as a miss.

A hit writes back the old entry with count = min(old count + length,
2^32 - 1), the stamp set to the operation's epoch, finished = old finished or
(TCP and (FIN or RST)), and tag, class and valid unchanged. new_flow is 0.

A miss writes the victim way with count = length, stamp = the operation's
epoch, finished = TCP and (FIN or RST), the packet's tag and class, and valid
1. new_flow is 1.

Parity is recomputed for each write.

Victim order
------------

P6 ranks the ways of the set on their overlaid entries. A lower rank is taken
first.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Rank
     - Way state
   * - 0
     - Parity error
   * - 1
     - Invalid
   * - 2
     - Finished (valid)
   * - 3
     - Expired (valid, not finished)
   * - 4
     - Any other valid way. Among these a larger age, (epoch - stamp) mod 64,
       is taken first.

Ties (the same rank, and for rank 4 the same age) go to the smallest rotated
index (way - start) mod WAYS. An operation loaded into P1 at edge k has start
index (k - e4) mod WAYS, where e4 is the partition's first non-reset edge, so
the start moves on by one way with each edge. The partition reads it from a
counter when the operation is in P5, and the counter therefore runs five steps
behind the rotation. The rotation keeps a full set whose ways all carry one
stamp from evicting the newest flow again and again.

The miss takes P6's best way, unless that way is the one that k-1 wrote with a
valid entry in the same set. It then takes P6's second best. A way that k-1
invalidated is not excluded, so a sweep's freed way is reused at once.

The victim's count and class are sent as a final size when its entry, after
the overlay of k-1's record, is valid and has no parity error.

An entry is expired when it is valid, has no parity error, and
(epoch - stamp) mod 64 >= idle, where idle is cfg_idle_epochs and 0 is taken
as 1.

Finished flows
--------------

A TCP packet with FIN or RST marks its entry finished. The entry stays valid,
so later packets of the flow (the last ACK of a close) still hit it and add
their bytes, and the flow does not restart as a one-packet flow. A FIN or RST
packet that misses allocates an entry that is already finished. A finished
entry leaves the table either as a preferred victim (rank 2) or by the sweep
once the epoch has moved past its stamp, and its final size is sent then.

Sweep
-----

A sweep visits the set at the sweep pointer, a 7-bit register that resets to
0. On the P6-overlaid entries, the candidates of the set are the ways with a
parity error and the valid ways that are expired, or finished with a stamp
other than the operation's epoch. The sweep picks the lowest-numbered
candidate c and notes whether another candidate exists ("more").

In front of P7 the sweep checks c again on its entry after k-1's record. It
acts when c is still a candidate and the final_hold input register is 0, or
when the hold override is on. Acting writes an all-zero word to way c, which
carries good parity. If c was valid with no parity error, its count and class
are sent as a final size. A way with a parity error is scrubbed without a
final size.

The pointer moves at the edge that loads the sweep into P7. It advances by 1
(modulo 128) when the sweep found no candidate, or when it acted and "more"
was 0. It stays when the sweep did nothing, or acted with "more" at 1, so the
pointer stays on a set until the set holds no candidate. stat_sweep_pass is
registered at the same edge and is 1 for one cycle when the pointer advances
from 127 to 0.

The hold override keeps a stopped top FIFO from freezing the sweep. A sweep
is stopped by final_hold when its way is still a candidate at the re-check and
final_hold is 1. A counter counts these sweeps. It clears when a sweep acts or
finds no candidate, and a sweep whose re-check fails leaves it unchanged. Once
the counter has reached 32, the following sweeps ignore final_hold until one
of them acts. A final size
sent under the override may find its FIFO full, and is then dropped and
counted.

Init and stat_ready
-------------------

After a core reset the partition writes word i (i = 0 to 63) of all 2 x WAYS
macros at once, with data 0 and all write enables on, from a write register
loaded at edge e4+i. The macros sample it at e5+i, so the last write lands at
e68. stat_ready is registered and loads 1 at e68. The first descriptor can be
accepted at e69, one edge after the last init write has landed, so a read of
words 61 to 63 already sees it.

Demote
------

Each partition holds an active and a shadow set of 4 x 7 thresholds of 32
bits, indexed class x 7 + i. Both sets reset to threshold i = 2^(10+2i) for
all classes (1,024, 4,096, 16,384, 65,536, 262,144, 1,048,576 and 4,194,304).
The threshold registers sit behind clock gates.

The queue is the number of the class's seven active thresholds t with
new count >= t. Queue 0 has the highest priority. The comparison uses the
active set as held while the operation is in P7, and the queue is registered
into P8.

From release 2.2, every packet of class 3 gets queue 0, whatever its count.
Class 3 carries the switch's network control traffic, which must never be
demoted, and no register setting can keep it in queue 0, because its thresholds
come from its own histogram. The queue is forced to 0 between P8 and P9, so
class 3's thresholds are still computed, broadcast and readable in THRESHOLD,
but they decide no queue. Releases up to 2.1 demote class 3 as any other class.

When the thr_valid input register is 1, thr_value is written into
shadow[thr_index] at the next edge. When the epoch_swap input register is 1,
the next edge copies the shadow set to the active set and loads the
partition's current epoch from the epoch_id input register. The current epoch
resets to 0. If the top's epoch_swap output register is 1 after edge B, the
partition's input register is 1 after B+1 and the active set and current epoch
change at B+2. A packet accepted at edge B-4 or later is demoted with the new
thresholds, and one accepted at B-2 or later is stamped with the new epoch.

Results
-------

The result carries the packet's handle, its queue, its class, new_flow, the
finished bit of the entry that the packet wrote, and the table error flag. The
table error flag is 1 when some way of the packet's set had a parity error in
the word read at P5 and no overlay at P6 or P7 replaced that way. From release
2.2 a class 3 result always carries queue 0 (`Demote`_).

Parity and injection
--------------------

An entry with a parity error counts as invalid. It does not hit, gives no final
size and is the first victim of a miss. stat_parity_error is a one-cycle pulse,
registered with the operation into P7, for each packet or sweep whose P5 read
found a parity error in a way that no overlay replaced.

To let the testbench reach this case, a pulse on cfg_inject_parity arms an
injection flag. The first packet (hit or miss, never a sweep) loaded into P7
at an edge before which the flag is set stores its parity bit inverted and
clears the flag. A pulse at that edge sets the flag again, and any other pulse
while the flag is set changes nothing. The injected word is seen as an error
only by operations that read it from the macro, which are those loaded into P1
five or more edges after the packet that wrote it.
The overlays and the forwarding path carry the written entry as a good one.

Top
===

Resets into the partitions
--------------------------

Both resets are released through a two-stage synchronizer (reset_sync, flops
with an asynchronous clear) in the top. The top registers the synchronized
core reset once for each partition (part_rst_n), so a partition sees its
core_rst_n as a synchronous input one edge after the top.

Histogram SRAMs and init
------------------------

Eight fakeram7_256x32 behind the wrapper sram_1p_256x32 hold the histograms,
one for each class and bank. The team's model of the macro is read-first. At a
rising edge with ce_in high it returns the old word of addr_in and writes
wd_in when we_in is high, and rd_out holds while ce_in is low.

After each core reset the top writes 0 to address a (a = 0 to 255) of all
eight SRAMs at once, sampled at e4+a, so the last write lands at e259.
top_ready is 1 from e260 on. The top initializes up to edge e260 included, so
final_hold loads 1 at every edge up to e260 and the first binner issue edge is
e261. While the top initializes, final_hold is 1 to all partitions and the
binner and scan are idle. The block is ready (STATUS
bit 0) when top_ready and the four captured stat_ready bits are all 1, which
is from e260 on. Scan shift writes the SRAMs at random, so functional use
after shift must start with a core reset.

Final sizes, FIFOs and final_hold
---------------------------------

A partition output other than the result is a partition register, and the
top registers it once more on arrival (the capture register). A capture
register loads final_valid, final_class and final_size at each edge. A
captured final size is pushed into that partition's FIFO of 16 entries at the
next edge. If the FIFO held 16 entries before that edge, the final size is
dropped and DROP_COUNT of the partition is incremented, even when the binner
pops the same FIFO at that edge.

final_hold to partition p is a top register. It loads 1 at an edge when the
FIFO count held before that edge is 8 or more, or the top is initializing, and
0 otherwise.

The hold loop has this length. A final size loaded into P7 at edge k is
captured at k+1 and pushed at k+2. The hold register sees the new count at
k+3 and the partition's input register at k+4, so the first sweep that it can
stop is the one loaded into P7 at k+5. Sweeps are at least 7 edges apart in a
partition, so a count of 8 that a sweep's final size reached always stops the
next sweep. Sweeps alone therefore never bring a FIFO above 8 entries, and the
other 8 entries take packet victims, which cannot wait. A sweep that acts
when loaded into P7 at edge S found a count below 8 held before S-2, and its
own final size is pushed at S+2. Only the four operations loaded into P7 from
S-4 to S-1, all of them packets, can push in between, so the sweep's size
finds at most 11 entries and is not dropped. Only packet victims, and sweeps
under the hold override, can meet a full FIFO.

The binner serves one final size every two cycles, so while all four FIFOs
hold entries each one is served at least once in 8 cycles. A FIFO that sweeps
alone brought to 8 falls below 8 within 8 cycles, which stops at most two
sweeps in a row, far from the 32 that start the hold override. With sweeps
alone no final size is dropped.

Binner
------

The binner takes two cycles per final size. At an issue edge E (the binner is
idle, the top is not initializing and some FIFO held an entry before E) it
pops the head of the next non-empty FIFO in round-robin order after the last
one served, starting with partition 0 after reset. It keeps the final size's
class and the bank that was active before E. The SRAM of that class and bank
samples the read of bin(size) at E+1 and the write of that word plus one,
saturating at 2^32 - 1, at E+2. The next issue edge is E+2 at the earliest.
BINNED[class][bank] counts the binned sizes (32 bits, saturating) and is
incremented at E.

The bin of a size s is:

* 0 when s is 0 or 1,
* otherwise 8L + m, where L = floor(log2 s) and m is formed from the three
  bits below the leading one, bits L-1 to L-3, with any bit below bit 0 taken
  as 0. For L >= 3 this is m = (s >> (L-3)) & 7, and for L < 3 it is
  m = (s << (3-L)) & 7.

The smallest size of bin b is bin_low(b) = (((8 + (b & 7)) << (b >> 3)) + 7)
>> 3, with the parentheses as shown. For example bin(2) = 8,
bin(3) = 12, bin(1500) = 83 and bin_low(83) = 1408. The largest size,
2^32 - 1, falls in bin 255.

Epochs
------

The epoch timer resets to 0 and counts up by one at each edge from e3 on. A
boundary occurs at edge B when the timer held L - 1 or more before B, where
L = max(EPOCH_LENGTH, 1024), and the top is not initializing. The timer loads
0 at B. The first boundary after a reset is at e(L+2), and the boundaries
follow every L cycles while EPOCH_LENGTH stays unchanged. Lowering
EPOCH_LENGTH below the timer's value gives a boundary at the next edge.

The timer alone starts each epoch. At a boundary edge B:

* the active histogram bank toggles (bank 0 after reset),
* EPOCH_COUNT is incremented,
* the top's epoch_swap output register is 1 for the one cycle after B,
* epoch_id (6 bits, reset 0) is incremented at B only when all four partitions
  have finished a sweep pass since the last increment. The epoch_id sent to
  the partitions with the swap is the value that epoch_id takes at B.

Four sticky flags record the passes. A flag is set by the captured
stat_sweep_pass of its partition. A pass counts for the boundary at B when it
was captured at an edge from the last increment of epoch_id (that edge
included) up to B-1, and a pass captured at B itself counts for the next
boundary. The flags are cleared at each increment of epoch_id and kept at a
boundary that does not increment it.

Because epoch_id waits for the passes, an entry's age never passes
idle + 1 and its 6-bit stamp never wraps while the entry lives. A flow that
reaches age idle at one increment is visited by a full pass before the second
increment after it, and the pointer stays on its set until the sweep acts. A
burst that starves the sweep therefore stretches epoch_id, while the
histograms and thresholds still change with the timer. With the sweep
disabled, epoch_id never moves, and flows leave the table only as victims.

Scan and broadcast
------------------

The scan reads the bank that was active before B, all four classes at once.
It starts at edge B+2, which is the latest edge at which a binner write to
that bank can land, so its first read comes after all such writes. It latches
at B+2 the quantiles QUANTILE[c][i] and the totals BINNED[c][finished bank].
For class c and threshold i the target is
target_i = ceil(q_i x total / 65536), with q_i in units of 1/65536.

A shift-and-add multiplier in each class, one quantile bit a cycle, forms the
class's seven targets one after the other in 7 x 16 cycles. The pass over the
bins follows and takes two cycles a bin, for bins 0 to 255. It reads the bin,
adds it to a 40-bit running sum and writes the bin back as 0. Threshold i of
class c becomes bin_low(b) for the first bin b at which sum >= target_i, and
the THRESHOLD register takes the new value at that compare. A class whose
total is 0 keeps its thresholds. The 40-bit sum holds 256 bins of 32 bits
without overflow.

When the last bin has been compared, BINNED[c][finished bank] is cleared for
all classes, and the 28 thresholds (index 0 to 27) are broadcast one per cycle
on thr_valid, thr_index and thr_value. They become active in the partitions at
the next boundary. In release 1.1 the threshold hold can stop the broadcast, as
the section Threshold hold describes. The scan keeps this timeline:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - B+2
     - Quantiles and totals latched. The multiply starts and scan busy
       (STATUS bit 16) rises.
   * - B+115
     - The read of bin 0 is loaded into the SRAM port registers. The SRAMs
       sample it at B+116.
   * - B+119 to B+629
     - Compares, one bin every two cycles. The THRESHOLD registers change
       here.
   * - B+629
     - BINNED[c][finished bank] cleared.
   * - B+630 to B+657
     - The broadcast output registers load thresholds 0 to 27, one per edge,
       or thr_valid = 0 throughout when the threshold hold stops the
       broadcast.
   * - B+657
     - Scan busy falls.

The whole scan and broadcast thus ends within 700 cycles of B, below the
1,024-cycle floor of an epoch, so a threshold write never meets an
epoch_swap. The edges of the table are part of the interface, and in release
1.1 so is the rule that the threshold hold is sampled once in each scan, at the
broadcast's first edge. A register read within 700 cycles of a boundary can
find STATUS, BINNED and THRESHOLD at any point of the timeline.

Threshold hold
--------------

Release 1.1 lets software stop the thresholds that the partitions use from
changing, for example while it measures a traffic pattern, without stopping
the histograms, the scans or the epoch timer. Release 1.0 has none of this
section, and its CONTROL bit 1 and STATUS bit 18 read 0. Releases 1.1 to 2.0
make the hold by an ECO on the routed block, and from release 2.1 it is part
of the RTL.

CONTROL bit 1 is the threshold hold, read and write, and a core reset clears
it. The scan samples it once in each scan, at the first edge of the broadcast
(B+630), taking the value that the bit held before that edge. When the sample
is 1, the broadcast is not made. The broadcast output registers then load
thr_valid = 0 at every edge from B+630 to B+657, so the partitions' shadow
sets keep their values. The scan itself runs exactly as without the hold. The
THRESHOLD registers still take the new thresholds from B+119 to B+629,
BINNED[c][finished bank] is still cleared at B+629 and scan busy keeps its
timeline. THRESHOLD therefore keeps its meaning, the last computed
thresholds, and the scans go on measuring the traffic while the hold is set.

STATUS bit 18 is set pending. It rises after the first edge of a broadcast
that is made (B+630) and falls after edge B'+2 of the next boundary B', which
is the edge at which the partitions copy the shadow set to the active set. It
is 0 at all other times, a broadcast that is not made leaves it at 0, and a
core reset clears it. Each boundary clears it at B'+2, before the scan of that
epoch can broadcast, so whenever set pending is 0 the partitions' shadow set
equals their active set.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Event
   * - B+2
     - The partitions copy the shadow set to the active set, and set pending
       falls if it was 1.
   * - B+630
     - The hold is sampled. Without it, the broadcast output registers load
       threshold 0 and set pending rises. With it, thr_valid stays 0 and set
       pending stays 0.
   * - B+631 to B+657
     - Thresholds 1 to 27 are broadcast, or thr_valid stays 0, as the sample
       at B+630 decided. A change of the hold in this span acts at the next
       scan.

You set the hold by a read-modify-write of CONTROL and then read STATUS and
CONTROL. If STATUS bit 18 reads 0, no set is pending, and from that read on
the partitions keep the set that they are using for as long as the hold stays
set. If it reads 1, the set broadcast last becomes active at the next boundary
and is kept from then on. A boundary that falls between the write and the
read activates the pending set and clears bit 18, so a 0 still means that the
set in use is kept. If CONTROL bit 1 reads 0, a core reset has cleared the
hold since the write, the partitions are back at the reset thresholds, and you
set the hold again. Clearing the hold sends nothing at once. The next scan
broadcasts its thresholds, and the boundary after that broadcast makes them
active.

The core edge at which the register file applies a write depends on the
crossing and is not seen at the ports. A hold written close to B+630 can
therefore stop that scan's broadcast or miss it, and either outcome is
correct. STATUS bit 18 read afterwards tells which one occurred, and the
results after the next boundary agree with it.

Two changes are visible to a release 1.0 driver. A driver that wrote 1 to
CONTROL bit 1, which release 1.0 ignores, now sets the hold, so drivers must
write CONTROL by read-modify-write and leave bit 1 at 0 unless they mean to
hold the thresholds. Set pending is 1 for most of each epoch whether or not
the hold is used, because every broadcast made sets it, so a driver that
compares whole STATUS words with fixed values, such as 0x0000003F, must mask
bit 18.

The register file keeps the hold with CONTROL's other fields. The scan keeps
two more registers, the sampled hold, loaded at the first edge of each
broadcast, and set pending. In the first cycle of the broadcast the scan
gates broadcast_valid with CONTROL bit 1 itself, and in the other 27 with the
sampled hold. The broadcast output registers and the clock gates of thr_index
and thr_value see only the gated valid. After a core reset the hold is 0, so
the first scan broadcasts as in release 1.0. A CONTROL write cut by the reset
has the outcome that the interface document gives for any register transfer
that a core reset meets.

Register file and register port
-------------------------------

The register port front end runs on mgmt_clk and nothing else does. It hands
each request to the register file on core_clk as a level (req) through a
two-stage synchronizer. The register file applies a write, or captures the
read data, at the core edge at which it first sees its synchronized req high,
and it does not do so while the core domain is in reset. It answers with a
level (ack) through a two-stage synchronizer on mgmt_clk, and holds the read
data in a core register while ack is high, so the data is stable when the
front end samples it. The held read data has no reset, because a core reset
that cuts a read must not turn the data already read into 0. reg_ack and
reg_rdata are mgmt_clk registers.

The CONTROL fields reach all four partitions as cfg_sweep_enable and
cfg_idle_epochs, and an INJECT write gives a one-cycle pulse on
cfg_inject_parity of the chosen partitions. A top output to a partition is
always a top register, and each partition input except desc and core_rst_n is
registered once inside the partition before use.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Clock
     - func
     - shift
     - Reaches
   * - core_clk
     - 952 ps (1.05 GHz)
     - 10 ns
     - every flop and macro except the register port front end
   * - mgmt_clk
     - 8 ns (125 MHz)
     - 10 ns
     - the register port front end

The two clocks are asynchronous in both modes. Only the register port crosses
between them, through two-stage synchronizers (sync_2ff). These data
synchronizers have no reset, so they keep sampling through a reset of either
domain.

Modes
-----

The block has two modes. In func, scan_en and scan_mode are 0. In shift, both
are 1. Other combinations are not used.

Each clock gate is an ICGx1_ASAP7_75t_R behind the wrapper clock_gate, and its
test enable takes scan_en. A gate in front of registers with a reset also
opens while its domain's reset is asserted, so that synchronous resets reach
them. Gates in front of registers without a reset do not open for it, among
them the register files' gates. In shift mode scan_mode holds all synchronized
resets and the internal reset of the partitions inactive.

The block has 40 scan chains. Chains 0 to 31 belong to the partitions
(partition p uses chains 8p to 8p+7), chains 32 to 38 hold the top's core_clk
flops and chain 39 the mgmt_clk flops. Chains are ordered by placement and
hold at most about 1,200 flops each, and no chain ends on the first stage of a
synchronizer. In the RTL all scan_out bits are tied low, and the block's
scan_out[31:0] pass the scan_out of the partitions through. The chains are
stitched after placement.

Core reset
----------

core_rst_n is active low. Its assertion clears the synchronizer at once, and
its release passes the two stages. Every other flop with a reset takes it
synchronously, because the ASAP7 scan flops have no asynchronous reset. The
data synchronizers, the held read data of the register file and data registers
that nothing reads before they are loaded have no reset. The release follows
this timeline, where e1 is the first rising edge at which core_rst_n is
sampled high after being low.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - e1
     - The synchronizer's first stage loads 1.
   * - e2
     - The synchronizer's output rises. The top still resets at e2.
   * - e3
     - The top's first non-reset edge. part_rst_n loads 1, the epoch timer
       starts and the top's init begins.
   * - e4
     - The partitions' first non-reset edge. The init write register loads
       word 0 and the rotation counter starts.
   * - e5 to e68
     - The macros sample init words 0 to 63.
   * - e68
     - stat_ready loads 1.
   * - e69
     - The first edge at which a descriptor is accepted. Its result is seen
       at e81.
   * - e4 to e259
     - The histogram SRAMs sample init addresses 0 to 255.
   * - e260
     - top_ready and STATUS bit 0 are 1 from here on.

A core reset alone returns the core domain to its reset state, the register
file included, while mgmt_clk and the register port front end
keep running. The top resets at the first edge inside the reset and the
partitions at the second. Each operation in flight is lost and gives no
result. A result that the partition loads into P12 at the first edge inside
the reset still appears for that one cycle, and result_valid is 0 from the
second edge inside the reset until the first result of a descriptor accepted
after it. Final sizes in flight and in the FIFOs are lost, and so are the
histograms, BINNED, the thresholds (back to 2^(10+2i)) and any scan under way.

A register transfer in flight when the core reset arrives is not lost. The
front end keeps its req high and the register file takes no action while in
reset or for 48 core_clk cycles after it (edges e3 to e50, so the register
file applies no request before e51), so the transfer completes after the
reset ends and its write lands in the freshly reset register file. The 48
cycles outlast the mgmt side's capture of read data on an acknowledge that the
reset cut short, so the held read data is never reloaded while it is taken. A transfer that the register file had
already applied can be applied a second time after the reset. A read cut in
this way returns the data read before the reset or the data read again after
it, never 0 unless that is the register's value. The interface
document tables the outcome for each point of a transfer at which either
reset can land.

The minimum low time of core_rst_n is 4 core_clk cycles. The chain of resets
needs two edges inside the reset, because the partitions take it one edge
after the top through part_rst_n. One edge clears the pipeline registers,
FIFOs, counters and handshake registers, since all of them reset synchronously,
and the release then keeps the top in reset through e2 and the partitions
through e3 in any case. The other two cycles are margin for an assertion that
lands just before an edge, where the cleared synchronizer output may come too
late for that edge to count as the first one inside the reset.

Management reset
----------------

mgmt_rst_n is active low and has its own synchronizer on mgmt_clk. It resets
only the register port front end. The core domain keeps running, so traffic
and results are unaffected. The front end does not raise reg_ack while the
synchronized mgmt reset is low.

Its release follows the same pattern as the core reset's. If m1 is the first
mgmt edge at which mgmt_rst_n is sampled high, the synchronizer's output
rises at m2 and m3 is the front end's first non-reset edge.

A transfer cut by a mgmt reset gets no acknowledge, and its write may or may
not have been applied, depending on whether its req had reached the register
file. After the reset the front end accepts no request until the core's ack,
seen through the synchronizer, is low, so the core has closed the cut
handshake before a new one starts.

The minimum low time of mgmt_rst_n is 4 mgmt_clk cycles. The front end resets
at the first mgmt edge inside the reset and drops its req. The register file
sees req low and drops ack within three core cycles, which is less than one
mgmt cycle, and the ack synchronizer, which runs through the reset, needs
two more mgmt edges to show it. At 4 cycles the fourth edge is spare, so ack
is seen low by m3. A request raised in the first mgmt cycle after the release
is held by the requester until reg_ack, and the front end takes it at m3
without further wait.

Both resets
-----------

When both resets are asserted together, each domain behaves as it does alone.
With both at their minimum lengths the core reset ends long before the mgmt
reset, so the first request after the mgmt reset finds the register file
running. If the core reset lasts longer, the request is held until the core
reset ends, and then completes.

Sizes
=====

The planned cell counts below are the estimate made before the first
synthesis, and 63,000 cells per partition remains the specification's planned
size. The first synthesis, at the slow corner and before scan insertion, gave
8,911 cells per partition at WAYS = 4, 11,531 at WAYS = 8 and 12,744 at
WAYS = 10 (recorded in runs/). The estimate was thus about five times too
high, and no legal value of WAYS comes near 63,000. WAYS is set to 10, which
comes nearest, and the macro, flow and outline figures follow from it. The
outline is fixed at RTL freeze. The other sections take their sizes from here.

The outline figures below come from the routed layouts of both levels
(runs/mlfq_partition_floorplan.rst, runs/mlfq_demoter_routing.rst), whose
floorplans start the partition at 63% and keep the block at 2:1.

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - Item
     - Value
     - Derivation
   * - Cells per partition
     - 63,000
     - planned
   * - Cells per partition, synthesized
     - 12,744
     - first synthesis at WAYS = 10
   * - Cells of the top's own
     - 28,000
     - planned
   * - Cells in the block
     - 280,000
     - 4 x 63,000 + 28,000, planned
   * - fakeregfile_64x64
     - 8.36 x 28 um, 234.1 um2
     - macro LEF
   * - fakeram7_256x32
     - 8.36 x 42 um, 351.1 um2
     - macro LEF
   * - Partition cell area at the floorplan
     - 2,247 um2
     - synthesized cells, each flop at the size of its scan twin
   * - Partition macro area
     - 4,682 um2
     - 20 x 234.1
   * - Partition core
     - 85.752 x 128.520 um, 10,997 um2
     - (2,247 + 4,682) / 0.63, with the height that keeps the block at 2:1
   * - Partition outline
     - 87.912 x 130.680 um
     - the core plus 1.08 um a side; five macro columns of four, 112.3 um tall
   * - Channels between partitions
     - 10.0 um
     - 10 um rounded up to the track pitch, at most 12 um allowed
   * - Top strip
     - 46 um tall
     - SRAM height 42 um plus rows, below a gap of 12 um
   * - Block outline
     - 385.1 x 197.6 um
     - 4 partitions, 3 channels, the 4.32 um band above them for the
       descriptor port buffers, the gap and the strip; aspect 1.95:1
   * - Flows
     - 1,280 per partition, 5,120 in the block
     - WAYS x 128
   * - Macros
     - 88
     - 80 fakeregfile_64x64 + 8 fakeram7_256x32
   * - Macro power
     - 24.0 mW per partition, 12.8 mW in the top
     - 1.2 mW per fakeregfile_64x64, 1.6 mW per fakeram7_256x32

RTL freeze
----------

Release 1.0's RTL is frozen at commit f7a2853, on which both levels were
routed and the partition was signed off. Every later RTL change must give its
reason from a report, a review finding or a failing test. The outlines fixed
at the freeze are the partition's die of 87.912 x 130.680 um (11,488 um2) and
the block's die of 385.128 x 197.640 um (76,117 um2), and the specification's
limits hold them as goals on die area (at most 11,500 um2 and 76,200 um2).

Release 1.1 adds the threshold hold, a function asked for after the freeze.
Its RTL change is a patch in eco/threshold_hold/ that make applies to a copy of
the sources, so release 1.0's RTL stays as it is, and the change reaches the
layout as a functional ECO on the routed block that the same run builds.

Release 2.0 gates the register files' clocks (`Register file clock gates`_) to
meet power targets set after the freeze, at most 85 mW a partition and 380 mW
for the block at the sign-off workload (`Register file clock power`_).
Release 1.0 meets every limit of the specification but misses these targets
with 145.6 and 621.2 mW. The partition's release 1.0 sign-off report gives
139.7 of its 145.6 mW to its 20 register files. Their clock pins draw 113.0 mW
of it at every edge whatever the enables do, while a cycle of the workload
reads at most 10 of the 20 macros and, outside the 64 init cycles, writes at
most one (9.59 reads and 1.16 writes a cycle on average). The change costs a
new build and sign-off of both levels, and it moves every macro clock pin
behind a gate, within the budgets of `Register file clock gates in the tree`_.

The change is made in the RTL itself, in the bank wrapper and the scan_en input
that the flow table passes to it, and release 2.0's RTL is frozen at commit
b0ec285, which makes it. The partition's ports and both outlines stay as they
are. From that commit on, make builds only the gated design, and release 1.0's
database is no longer built from this RTL. A checkout of commit ceff99a, whose
RTL is that of f7a2853, still builds it, and its make signoff rebuilds release
1.0 and applies release 1.1's ECO.

Release 2.0 contains the threshold hold. Its make signoff builds the partition
and the block from the release 2.0 RTL and then runs release 1.1's ECO on that
routed block. The ECO's patches apply to the new RTL unchanged, and the frozen
check of the ECO's sign-off compares its layout with the block database that
the same run builds. A release 2.0 block therefore sets the hold with CONTROL
bit 1 and reports set pending in STATUS bit 18, as `Threshold hold`_ gives.

Release 2.1 is a new base, for two reasons found in the review of release 2.0's
layouts (design review, M1 and M2). Neither level holds a spare cell, so any late
change needs new base layers, as release 1.1's did, and software cannot read which
base and metal revision it runs on. Release 2.1 therefore adds spare cell islands
(`Spare cells`_) and the read-only REVISION register at 0x0018 (interface,
register map), whose bits 15:8 give the base revision, 1, as a constant of the RTL and
whose bits 7:0 give the metal revision, 0, from eight pairs of TIEHI and TIELO cells in
the metal_revision wrapper. Release 1.1's ECO cannot be applied again to such a top,
because its sweep of unloaded gates would find the spares and the unused ties, so the
threshold hold joins the RTL, the model and the testbench from release 1.1's patches,
and the ECO leaves make signoff. Releases 1.1 to 2.0 are rebuilt from their own
commits. The outlines, the partition's pins and their order, the macro placement, the
grid and the clock plan stay as they are, and so do the power bounds of release 2.0.
Release 2.1's RTL is frozen at commit 00a08fe, which adds REVISION after the threshold
hold joined at e04f7f7.

Release 2.2 keeps class 3 in queue 0, a function asked for after release 2.1.
It changes metal and via layers alone (`Release 2.2`_), so release 2.1's RTL
stays frozen as it is. The RTL change, with those of the reference model and
the testbench, is held as patches in eco/control_class/, which make applies to
a copy of the sources in the build folder.

The strip is sparse because the SRAM height sets it.
The partition, too, is set by its macros rather than its cells. Each way adds
about 630 cells and two register files (468 um2). At WAYS = 4 a partition
would have 8,911 cells, 8 register files and 512 flows, while throughput and
latency stay as they are.

Floorplan
=========

Data flows from the north edge to the south edge. The descriptor pins of
descN stand on the block's north edge above u_partitionN, the result pins of
resultN on the south edge below it, and the clocks, resets, register port and
scan ports on the west edge. The four partitions stand side by side along the
north edge, u_partition0 at the west end to u_partition3 at the east end, with
channels of 10.0 um between them. A band of rows 4.3 um tall above them holds
the buffers of the descriptor ports, so that each buffer sits between its pin
and the partition pin. A 10 um gap separates the partitions from the top strip
along the south edge.

The strip holds the final-size intake, binner, scan, register file and the
eight histogram SRAMs. The SRAMs stand upright (8.36 x 42 um) in one row with
their pins facing the strip's logic. Their signal pins lie on one long edge on
M4 and their supply pins are M4 stripes, so upright SRAMs have vertical pins
and stripes that the horizontal M5 straps cross. The register port front end
and the clock and reset pins sit at the west end of the strip. The result nets
cross the strip to the south pins. Top-level nets cross the partitions only on
M7, which is vertical, so east-west top nets stay in the strip.

The strip's rows are mostly free. Its logic lies mostly between x = 66 um and
the last histogram SRAM, and east of x = 289.1 um the rows below y = 44.8 um
hold no cells in the placed layout. The outline is fixed, so nothing moves,
but the free area bounds a later derivative with a smaller outline, which can
give up no more of the strip than the free area tabled below. The figures are
measured by scripts/strip_free_area.py (make strip-free-area) on the placed
and the final layout of the release run at commit 5e7d983. The strip is taken
as the rows wholly below the partitions, x = 1.728 to 383.400 um and
y = 2.160 to 58.320 um (381.7 x 56.2 um, 21,435 um2). A site is free when
no standard cell or SRAM stands on it, so fill, tap and decap cells leave it
free. Fractions of a rectangle are of the whole strip, and those of a span are
of the span's own area.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Area
     - Placed layout
     - Final layout
   * - Free sites in the strip
     - 14,465 um2 (67.5%)
     - 14,098 um2 (65.8%)
   * - East span, x = 269.8 to 383.4 um
     - 95.3% free
     - 94.5% free
   * - Largest empty rectangle
     - x = 289.1 to 383.4 um, y = 2.2 to 44.8 um, 94.3 x 42.7 um,
       4,024 um2 (18.8%)
     - x = 269.9 to 343.9 um, y = 2.7 to 37.5 um, 74.0 x 34.8 um,
       2,577 um2 (12.0%)
   * - Second empty rectangle
     - x = 269.8 to 289.1 um, y = 2.2 to 37.5 um, 19.3 x 35.4 um,
       682 um2 (3.2%)
     - x = 357.7 to 383.4 um, y = 2.2 to 55.4 um, 25.7 x 53.2 um,
       1,367 um2 (6.4%)
   * - West span, x = 1.7 to 66.0 um
     - 98.5% free, 438 cells, largest empty rectangle 18.3 x 26.2 um
       (478 um2)
     - 97.7% free, 730 cells, largest empty rectangle 35.7 x 9.7 um
       (347 um2)

In the placed layout the two eastern rectangles join into one free region of
4,706 um2, 22.0% of the strip. The final layout adds hold and slew buffers on
the result3 nets at x = 344 to 358 um, beside the result3 pins, which split
that region in two. The west end is almost all free too, but a few hundred
cells, among them the register port front end and the west edge's port
buffers, are spread thinly over it, so it has no large empty rectangle.

Inside a partition the intake and hash sit along the north edge, with the
descriptor pins, and the demote and result stages along the south edge, with
all other pins. The clock pin stands at the middle of the south edge. The
2 x WAYS macros (8.36 x 28 um, all pins on one long edge on M4) stand between
them in five columns of four at WAYS = 10, 112.3 um tall. Columns 1 and 2 face
each other across logic channel A, columns 3 and 4 across channel B, and
column 5 faces west across channel C behind column 4, so the pins of each
macro face logic. The two banks of ways 0 to 7 sit in one row on either side
of channel A or B, which keeps the depth-bank mux short, and ways 8 and 9 hold
both banks in adjacent rows of column 5. Four columns of five would have set
the partition 166 um tall and left it at 42% utilization in a 2:1 block. The
macros block M1 to M4, so signals cross them on M5 and M6.

Spare cells
-----------

Both levels carry islands of spare cells, so that a later release can change
the logic with metal alone. Release 2.2 is such a change (`Release 2.2`_). An island
is a tight cluster of sixteen RVT cells, which are listed by role in
SPARE_ISLAND_CELLS of each level's config.mk:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Roles
     - Cells
   * - inv_a, inv_b
     - INVx2
   * - nand2, nor2
     - NAND2x1, NOR2x1
   * - and2_a, and2_b, or2
     - AND2x2, AND2x2, OR2x2
   * - ao22, aoi22, oai22, xor2
     - AO22x1, AOI22x1, OAI22x1, XOR2x1
   * - buf
     - BUFx4
   * - dff_a, dff_b
     - DFFHQNx1
   * - tiehi, tielo
     - TIEHIx1, TIELOx1

Release 2.2 needs one NAND2 and three AND-type gates from one island. The two
AND2 cells give two of them, and the AO22 gives the third with its B pair left
on TIELO. The AOI22 serves the same way as a NAND. Island k's cells are named
spare_island<k>_<role>, and its tie nets spare_island<k>_high and
spare_island<k>_low. Every spare input is tied to the island's own TIELO,
except the NOR2's, which go to its TIEHI, so every output is a constant and no
spare switches. The outputs are left open. The combinational spares and the
ties are dont_touch, so that timing repair leaves them alone. The flops are
not, because a dont_touch flop stops the tree builder. Their clock pins are
tied low, which keeps them off the clock tree and off the scan chains, and the
own clock check counts them apart.

The islands are placed right after global placement and the scan stitch. The
step bins the placed standard cells by 1 um, together with a point on the row
beside each signal pin, and takes the smaller of a greedy cover and a cover
swept from the south-west corner, in which every cell and point lies within
16.5 um (SPARE_ISLAND_REACH) of an island centre. It then drops islands that the
others cover whole. The 3.5 um left to the 20 um that a metal change may reach is
for the legalizer and the router. The pins are covered because the clock tree and
routing stages add hold and slew buffers at the ports after the islands stand. At
the top the step also covers a point every 2 um on every fourth row
(SPARE_ISLAND_ROW_PITCH), because the strip is mostly empty rows and the repair
stages put buffers on the result nets and other long wires across them, and a
second pass after the placement repair adds islands for any buffer that the
repair put beyond the reach. Distances are Manhattan, from a cell's centre to
the centre of the nearest island cell.

The figures below come from the build of commit 5377af5 (make final-mlfq_partition
and make final-mlfq_demoter), the placed figures from the island step's own report
and the routed ones from the own island check (make check-islands-LEVEL), which
measures from cell box to cell box.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - mlfq_partition
     - mlfq_demoter
   * - Islands
     - 28
     - 91
   * - Spare cells
     - 448
     - 1,456
   * - Farthest cell from an island, placed (centres)
     - 16.09 um
     - 15.79 um
   * - Farthest cell from an island, routed (boxes)
     - 19.06 um
     - 14.96 um
   * - Spare area
     - 53.9 um2, 2.1% of the function's 2,579 um2
     - 175.1 um2, 4.8% of the function's 3,623 um2
   * - Spare leakage at the typical corner
     - 55 nW
     - 177 nW

An island takes 1.92 um2. Its leakage is 1.95 nW, summed from the kit's RVT
Liberty leakage of each master in its tied input state at the typical corner
(the flops averaged over their stored value). That is under one part in a
million of either level's power.

The islands change the placement around them, and the partition's tree builder
first answered them with a deeper tree shaped for skew on purpose, which put the
intake registers 23 ps later and cost the flat descriptor setup a hold buffer.
The partition's tree is therefore built balanced (CTS_SKEW_ON_PURPOSE = 0), as
release 2.0's was.

The sixteen metal revision ties of u_regfile.u_metal_revision stand in two rows
of four TIEHI and TIELO pairs at the centre of the register file's read_data
flops of bits 7 to 0, the end of the read mux that the ties feed. They are
dont_touch from synthesis on, so the flow's tie repair and the scan stitch keep
both cells of every pair, and the placement step checks them by name. The own
island check holds each tie within 20 um of a read_data flop.

Release 2.2
-----------

Release 2.2 keeps class 3 in queue 0 (`Demote`_). Every class 3 packet gets
queue 0 in result bits [18:16] whatever its count, and every other class and
every other result field is as in release 2.1. The latency stays exactly 12
cycles, and the result pins still come straight from P12 registers. REVISION
reads 0x00000101 (base revision 1, metal revision 1), where release 2.1 reads
0x00000100. Nothing else that software sees changes, and no register setting
is involved.

The change is made in metal and via layers alone, on the routed partition and
block of release 2.1 that the same make signoff run rebuilds. No cell is added,
removed, moved or resized, and the fill stays as it is. Before it patches a
level, make writes the base digest of the rebuilt start and compares it with
the digest committed at release 2.1 in runs/base_digest/, and it stops at any
difference, so that the new metal is made for the base that was released and
not only for the one just built. Release 2.1's RTL stays frozen (`RTL
freeze`_).

In the partition a NAND2 of the two class bits, taken at the inputs of the P9
class registers (u_result.stage_data[19] and [20]), gives the net
eco_control_class_keep, which is low for class 3 alone. Three AND-type gates
combine each queue bit with it ahead of the P9 queue registers
(u_result.stage_data[16] to [18]), so a class 3 queue becomes 0 and every other
queue passes unchanged. All four cells come from one island, the one nearest
the queue registers and their drivers, which the ECO finds by query. The roles
are those of the table in `Spare cells`_:

.. list-table::
   :header-rows: 1
   :widths: 14 14 42 30

   * - Role
     - Cell
     - Inputs
     - Output
   * - nand2
     - NAND2x1
     - the class bits at the P9 class registers' inputs
     - eco_control_class_keep
   * - and2_a
     - AND2x2
     - queue bit 0 and keep
     - D of u_result.stage_data[16]
   * - and2_b
     - AND2x2
     - queue bit 1 and keep
     - D of u_result.stage_data[17]
   * - ao22
     - AO22x1
     - queue bit 2 and keep on the A pair, the B pair left on the island's
       TIELO
     - D of u_result.stage_data[18]

At the top, the read mux input of REVISION bit 0 moves from the TIELO of
u_regfile.u_metal_revision.g_bit[0] to its TIEHI. The other seven pairs keep
their TIELO, so the metal revision reads 1.

Only the changed nets are routed. Every other net is held as a special net
during detailed routing, so no neighbour and no clock net moves. One partition
GDS serves all four copies, and the block's GDS merges it.

In the development build of release 2.2, which ran the change on release 2.1's
release build, the ECO took island 19 of the partition, at about x = 52 to 54
um and y = 10 to 11 um and 0.77 um from the queue logic, and routed 10 nets in
the partition and 2 at the top. The timing of the paths through every
rerouted net in that build (make metal-timing-LEVEL) gave +254.1 ps of setup
at the slow corner, from p8_reached[5] to u_result.stage_data[17], and
+43.8 ps of hold at the fast corner, from p8_class[1] to
u_result.stage_data[20], whose class net now also runs to the island's NAND2.
The top's change is on tie
nets and carries no timed path. Its TIEHI net runs from the tie at about
(51.5, 18.4) um to the read mux gate at about (100.4, 47.3) um, because the
revision pairs stand at the read_data flops while synthesis put the bit's mux
gate elsewhere. The release run's figures are in runs/release_2_2.rst.

Each changed level has a sign-off configuration of its own,
mlfq_partition_metal and mlfq_demoter_metal in signoff/, which shares the
level's limits and common settings. Its frozen check keeps base layers, pins,
pin order and outline against the level's release 2.1 DEF of the same build,
and its goals allow no cell added, removed, moved or resized and at most 40
rerouted nets in the partition and 20 at the top. Equivalence is checked
against synthesis of the patched RTL, and the testbench runs its 12 runs on
the patched copy. The sign-off bench allows twelve, so control_class, the
directed class 3 case, also carries release 2.1's management reset case, and
flows and aging carry two cases that sign-off's mutation check of the changed
levels asked for (eco/control_class/). The block's configuration reads
the changed partition's GDS, hand-off Liberty views and sign-off report.

The own checks run again on both changed levels (make metal-checks): scan
shift, reset from X on the RTL and the routed netlists, the clock budgets and
flat timing, Vt share, the floorplan targets, the mask list, the changed
paths, the register file clock edges of the routed block and the bank activity
of the patched RTL in the patched workload run, and the island check. At the
partition the island check expects exactly one island with exactly its NAND2,
two AND2 and AO22 in use, and every other spare whole. make metal-mutants runs
24 mutants against the patched testbench, 16 of them in the change and 8 in the
logic that those two cases reach, and make metal-check-liberty checks the
changed levels' hand-off models.

Clock plan
==========

core_clk enters at the west edge. A short chain of delay cells at the port
feeds a trunk of inverters along a row just below the partitions, which splits
as an H into one tap for each partition clock pin. The tree builder makes the
register tree of the top's own registers and clock gates, fed from the port
through delay cells of its own, and each histogram SRAM gets a buffer beside
its clock pin from the nearest ungated leaf of that tree. mgmt_clk enters at
the west edge and clocks only the register port front end at the west end of
the strip. In shift mode both clocks run at 10 ns.

The limits are 650 ps of insertion from the block's clock pin to every flop
and macro clock pin, for core_clk and mgmt_clk alike, and 120 ps of skew
across the block.

The parser and the traffic manager clock their boundary flops 650 ps after
their clock pins. Every ps by which this block's mean register arrival M falls
short of 650 ps is taken from the descriptor input budget and added to the
time for which a result must hold (see Timing budgets), so the block's
registers are clocked as close to 650 ps as the limit allows, not as early as
possible. The latest sink must stay under 650 ps at the slow corner with the
5% late derate and with 10 ps left for the difference between the flow's
extraction and sign-off's, so every sink is held to (650 - 10) / 1.05 =
609 ps before derate.

The partition's own routed tree takes 182 to 239 ps from its clock pin at the
slow corner with the derates, read in a session of the partition alone. It is
held to 245 ps before derate, which the own clock check measures from each
partition pin in the block, and where the tree read 186 to 207 ps in the release
1.1 run. The latest partition clock pin may
therefore take 609 - 245 = 364 ps, rounded down to 360 ps, and the four pins
stand within 30 ps of each other (about 330 to 360 ps). The flow sets the
latest pin to 356 ps on its routed tree. The partition's registers then see
the clock at about 530 to 590 ps, and its port registers, which lie 201 to
219 ps behind the clock pin, at about 550 to 570 ps.

The top's registers and SRAMs follow the same figure. The register tree is
delayed until its mean arrival is the partition pins' mean plus the
partition's mean insertion (210 ps at the slow corner, 117 ps at the fast
corner), and at most 15 ps later than that at the slow corner on placement
estimates, which keeps the top's interface registers within 60 ps of the
partitions' port registers (review finding R9), the latest register under
609 ps and the whole block inside its 120 ps of skew. The register tree's
routes come out about 12 ps faster against the trunk than placement estimates
them, so the flow aims it that much later. M then comes to 565 to 580 ps, which
leaves 70 to 85 ps of descriptor offset.

The first plan split the insertion into at most 250 ps to the partition
clock pins and 360 ps inside a partition. It set M near 460 ps and left the
descriptors 170 ps short, and a partition pin late in its 30 ps spread with a
long partition tree could pass 650 ps with the derate (review findings S2, C1
and C2), so it is withdrawn.

Skew is at most 120 ps across the block, at most 60 ps inside a partition and
at most 30 ps of spread at the partition clock pins. The project's own clock
check measures every one of these figures on the routed layouts, for both
clocks.

Register file clock gates in the tree
-------------------------------------

From release 2.0 on, the 4 x WAYS macro clock pins of a partition (40 at
WAYS = 10, rclk and wclk of 20 register files) are each driven through a gate
of their own, so a partition holds 40 more clock gates. The partition's netlist
flattens the hierarchy into each instance's name, so the gate cells, whose
clock pin and delay the clock figures refer to, are named
u_table.g_way[w].g_bank[b].u_sram.u_read_gate.u_cell and
u_table.g_way[w].g_bank[b].u_sram.u_write_gate.u_cell, beside the macro
u_table.g_way[w].g_bank[b].u_sram.u_macro. In the block each name stands
behind its partition's instance, such as u_partition0/.

The macro clock pins stay the sinks of the partition's tree, and the budgets
above apply to them as before. A gate's clock pin is not a sink. The tree
reaches it earlier than its macro pin's target by the delay from the gate's
clock pin to the macro pin, and that path takes the place of a buffer stage of
the release 1.0 branch, so the branch keeps its latency. A gate added on top of
a release 1.0 branch would instead make its macro pin later by that whole delay
(review finding G1). The own clock check takes the arrival at every register
clock pin and at every rclk and wclk pin through any gate in front of it, and
does not count a gate's clock pin as a sink. In the release 1.1 run its arrival
list holds the threshold registers behind their gates and no ICG cell, so the
macro pins behind the new gates are measured in the same way.

The room for the gates comes from the own clock check of the release 1.1 run at
the slow corner, before derate. The macro pins lay 189.8 to 206.1 ps behind
their partition's clock pin, the latest at 564.2 ps in the block, and the skew
inside a partition was 24.9 ps. With every macro pin 35 ps later, the skew
inside a partition would reach its 60 ps limit, while the partition's tree and
the block's latest sink would stay under 245 ps and 609 ps until 38.9 ps and
44.8 ps later. The budget of a gate is therefore set at the slow corner
(SS, 0.63 V, 100 C). The path from the gate's clock pin to its macro pin may
take at most 35 ps more than the buffer stage that it replaces, and the
transition at the macro pin must stay within the 227 ps that the macro's view
allows. Any delay that a macro pin gains is also taken from the read data's
path to P5, which the partition's sign-off times with the gated clock.

Whether a gate meets this depends on its load. clock_gate places
ICGx1_ASAP7_75t_R for every gate of the design. In the release 1.0 layout each
macro clock pin has a leaf buffer of its own, an RVT BUFx10 or BUFx12, and a
macro clock pin is 25 fF in the macro's view. The slow Liberty tables give, at
20 ps of input transition and with about 2 fF of route:

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Cell
     - Load
     - Delay (ps)
     - Transition (ps)
   * - BUFx10, RVT
     - macro pin, 27 fF
     - 49.2
     - 48.3
   * - ICGx1, RVT
     - macro pin, 27 fF
     - 192.1
     - 384.8
   * - ICGx4, RVT
     - macro pin, 27 fF
     - 72.9
     - 102.0
   * - ICGx4, LVT
     - macro pin, 27 fF
     - 57.0
     - 83.2
   * - BUFx10, RVT
     - leaf buffer, 4 fF
     - 31.7
     - 15.3
   * - ICGx1, RVT
     - leaf buffer, 4 fF
     - 45.0
     - 61.3

An ICGx1 cannot drive a macro pin, because it would take about 143 ps more than
the leaf buffer and give the pin a 385 ps transition. Each gate therefore drives
the leaf buffer of its macro pin, which keeps driving the pin as in release
1.0, and the gate takes the place of the stage above that buffer. The gate is
then about 13 ps slower than a BUFx10 at the same load, and its 61 ps
transition makes the leaf buffer 6 to 14 ps slower than at 20 to 40 ps, so the
branch takes about 20 to 27 ps more, within the budget. A gate that drove its
macro pin alone would need ICGx4 or a stronger cell, which clock_gate does not
place.

These are table estimates. The figures that count come from the routed release
2.0 layout. The own clock check judges the limits in the table below, and the
delay of a gate is read from the same layout's timing as a figure for the
layout, which no check judges alone. The release 2.0 column comes from the own
clock check of the release run (runs/release_2_0.rst). Each gate's path from
its clock pin to its macro pin takes 75.4 to 83.7 ps at the slow corner, the
gate, the BUFx12f beside the pin and their wires, and the tree is built so
that the macro pins still land within the partition's spread. Against release
1.1 they lie 17.9 to 23.4 ps earlier behind the partition's pin, so no gate
costs more than the stage that it replaced. The lead of wclk in the release 1.1
column is the own check's figure, the larger of the late and early analysis.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure before derate, slow corner unless named
     - Limit
     - Release 1.1 run
     - Release 2.0
   * - Partition's tree from its clock pin
     - 245 ps
     - 186 to 207 ps
     - 163.9 to 191.7 ps
   * - Macro clock pins behind their partition's pin
     - 245 ps
     - 189.8 to 206.1 ps
     - 166.4 to 188.2 ps
   * - Latest macro clock pin of the block
     - 609 ps
     - 564.2 ps
     - 546.2 ps
   * - Latest core_clk sink of the block
     - 609 ps
     - 584.0 ps
     - 581.1 ps
   * - Skew inside a partition
     - 60 ps
     - 24.9 ps
     - 27.3 ps
   * - Gate's clock pin to its macro pin, over the stage it replaces
     - 35 ps
     - no gates
     - none: the macro pins come 17.9 to 23.4 ps earlier
   * - Lead of wclk over rclk of one macro, either corner
     - 10 ps
     - 6.1 ps (fast corner)
     - 0.9 ps (slow corner)

The old-word rule of a read that meets a write needs the two clock pins of one
macro to rise close together, because a write whose wclk leads rclk could
reach the word before the read samples it. The macro's view has no arc between
rclk and wclk, so the plan sets a bound of its own: at either corner, wclk must
not lead rclk of the same macro by more than 10 ps, a fifth of the 50 ps hold
that the macro's pins need. The 10 ps is a chosen figure. Both gates of a macro
stand beside each other at its pin edge, at the same level of the tree, so the
two pins differ only by their own gates, leaf buffers and routes. The own
clock check takes, for every macro at each corner, the rclk arrival less the
wclk arrival in the late and the early analysis, and fails above 10 ps or
where a macro lacks one of its pins. In release 1.0's layout wclk led by up to
4.4 ps at the slow corner and 6.1 ps at the fast corner (1.3 and 5.3 ps in the
late analysis alone), and in release 2.0's by at most 0.9 and 0.5 ps.

Power plan
==========

The partition grid is M1 and M2 rails with M5 and M6 straps, and the
partition's supply pins are on M6: 24 straps a rail, 0.288 um wide at a pitch
of 5.4 um, across the partition's width. The macros' supply pins are M4
stripes, fed by M5 straps in a grid over the macros. The static IR drop is
within 3% per rail, shared out as 1.0% inside a partition and 2.0% at the top,
because the two levels' drops add. The drop is computed with 1.2 mW per
fakeregfile_64x64 and 1.6 mW per fakeram7_256x32, added to the power that the
macros' Liberty views give.

The top adds M7 to M9 over the whole block. Each layer carries VSS and VDD
straps in pairs, and M9 carries the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 20 40

   * - Layer
     - Width (um)
     - Spacing in a pair (um)
     - Pitch of a rail (um)
     - Placement
   * - M7
     - 0.544
     - 0.48, over the partitions 0.072
     - 10.8
     - From the core edge. Over each partition the straps are placed from
       the partition's own edge, with a pair astride its centre line.
   * - M8
     - 1.6
     - 1.0
     - 5.4
     - A pair on each pair of the partitions' M6 pins
   * - M9
     - 1.6
     - 1.0
     - 24.48, a quarter of the partition pitch
     - A pair astride each partition's centre line

Every crossing of two straps of a rail has a via array: 28 cuts on V6 (M6 pin
under an M7 strap), 147 on V7 and 196 on V8. M7 keeps its pitch because it is
the top's only vertical signal layer over the partitions. M8 and M9 carry no
signals, so their density costs no routing.

Sizing
------

Each partition draws about 146 mW in the sign-off power, which is 0.21 A a
rail at 0.7 V. The top's 2.0% of 0.7 V is 14 mV, so the grid between the M9
straps and a partition may have at most 67 mOhm. It is sized for 1.5%
(50 mOhm) to leave margin. From release 2.0 on a partition draws about 63 mW
(see `Register file clock power`_), and the grid stays as it is.

The drop analysis takes a hardened block's current from the midpoint of each
of its supply pin shapes and joins these points inside the block. For the
partition that is 24 points a rail, all on its centre line. The top grid must
therefore bring the whole 0.21 A to that line, and the partition's own straps
do not spread it. A grid sized for a current spread evenly over the partition
falls short. With M8 every 10.8 um such a mesh estimate gives about 0.7%, but
the analysis gave 1.4% to 1.7%. The lumped current is the worse case: the
block's first grid, which drops 6.9% in the analysis, gave about 1.0% with the
partition's pins made ideal, so a grid that meets the limit here also meets
it for the partition's real spread.

The resistances are the kit's extraction values: 0.38 ohm/sq on M6, 0.40 on
M7, the M7 value on M8 and M9 (the kit gives them none), 8.2 ohm a V6 and V7
cut and 6.3 a V8 cut. Along a strap that is 1.32 ohm/um on a partition pin,
0.74 on an M7 strap and 0.25 on an M8 strap.

At each of the 24 pins of a rail the current rises through one stack:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part of the stack
     - Resistance (ohm)
   * - V6, 28 cuts
     - 0.29
   * - M7, about 0.3 um from the pin to the V7 array
     - 0.22
   * - V7, 147 cuts
     - 0.06
   * - V8, 196 cuts (the M7 strap reaches under the edge of the M9 strap)
     - 0.03
   * - Stack
     - 0.60

The 24 stacks in parallel give 25 mOhm, or 5.2 mV (0.75%) at 0.21 A. The
block's ir run in the run record of the block's power grid gives 0.85% on VDD and
0.96% on VSS, 6.7 mV at most.

Each placement rule in the table holds one term of this small. With the
centre line midway between two M7 straps, 5.4 um of M6 on each side would add
3.6 ohm to each stack, and an M9 strap 10.8 um from the centre line would add
2.7 ohm of M8 to each stack. The analysis merges nodes that lie closer than
its node pitch, so a shift of one M7 strap by 40 to 48 nm moved the figure of
its rail from 0.85% to as much as 1.47%. The margin is held against the larger
figure.

The figures rest on one integration assumption. The chip's grid feeds the block
along the whole length of every M9 strap of the block's grid, which carries
the block's supply pins, so that the block's own drop is measured from those
straps inward. The partition's drop is measured the same way from its M6
supply pins. If the chip feeds the block from fewer points (bumps far apart,
or only at the block's edge), the drop of the chip's own grid and of the M9
straps between the feed points adds to these figures and must be budgeted by
the chip.

Register file clock power
-------------------------

The partition's power at the workload is almost all in its register files. The
fakeregfile_64x64 Liberty view, the model's only one (typical, 0.7 V, 25 C),
charges 1.345 pJ of internal energy at each rising and each falling edge of
rclk and of wclk, at every slew, whatever ren_in and wen_in do. Sign-off takes
the power at the typical corner, since its configuration names no other, on
the workload run at 952 ps. An ungated pin therefore draws
2 x 1.345 pJ / 0.952 ns = 2.826 mW, and the 40 pins of a partition 113.0 mW.
The rest of the register files' 139.7 mW is the 1.2 mW a macro that the limits
add for the drop (24.0 mW), their leakage (0.129 mW each) and their signal
pins, which the gates do not change.

With the gates a pin is charged only at the edges at which its port reads or
writes. The counts below come from the RTL's workload run (``make
bank-activity``), and the reference model gives the same count for every bank. A partition's totals are the same in all four partitions.
Each partition is sent flows of its own, so the split of a way's reads between
its two banks and the writes of one bank differ from partition to partition.
The power terms below use the totals only.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item in the workload run
     - Count
   * - Core clock edges
     - 6,291
   * - Reads of each way
     - 6,031 (6,000 packets, 31 sweeps), in every partition
   * - Reads of a partition
     - 60,310
   * - Writes of a partition
     - 7,280 (6,000 packet writes, 1,280 init writes, no sweep write)
   * - Macro clock pins charged a cycle
     - 10.744 of 40, so 29.256 idle

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Partition
     - Reads of each way, bank 0 and bank 1
     - Writes of one bank
   * - 0
     - 3,200 and 2,831
     - 196 to 879
   * - 1
     - 3,615 and 2,416
     - 186 to 776
   * - 2
     - 2,758 and 3,273
     - 178 to 1,136
   * - 3
     - 3,109 and 2,922
     - 206 to 692

The partition's figure follows from release 1.0's sign-off report.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Term
     - Power
     - Derivation
   * - Partition, release 1.0
     - 145.6 mW
     - partition sign-off at the workload
   * - Idle clock pins
     - -82.7 mW
     - 29.256 x 2.826 mW
   * - Gates' own power
     - +0.1 mW
     - 40 ICGx1_ASAP7_75t_R, RVT as clock_gate places them, from their
       typical Liberty view: about 1.4 fJ a cycle open and 0.35 fJ shut,
       1.07 fJ for the 2.19 fF clock pin and 0.3 nW of leakage each, 0.07 mW
       in all
   * - Partition, release 2.0
     - 63.0 mW
     - the terms above
   * - Block, release 2.0
     - 290.8 mW
     - 4 x 63.0 mW and the top's 38.8 mW of release 1.0
       (621.2 - 4 x 145.6 mW)

Two small terms are left out, both on the safe side. The stage that each gate
replaces no longer draws its own power, and a shut gate no longer switches the
leaf buffer behind it and its macro pin's 25 fF, about 0.37 mW a partition for
the pins alone. The counts are those of the RTL, while sign-off measures the
activity of the routed netlist. The macro clock edges follow the registered
enables and come out the same, so the two differ only on signal pins.

Release 2.0's power targets are at most 85 mW a partition and 380 mW for the
block at the sign-off workload. They are held as goals on power_mw in the
sign-off configurations of the partition and of the block, so a release 2.0
partition at 86 mW fails its sign-off. The requirements set no power target,
and both bounds are chosen, not derived from a limit.

The partition's bound leaves 22.0 mW (35%) over the 63.0 mW expected, for the
terms that rest on estimates. Two of them can be sized. The register files'
57.0 mW rest on the macro's only view, a typical one, and 10% of them, the
share that the timing budgets allow for the macros' typical-only views, is
5.7 mW. The 5.9 mW outside the register files come from the release 1.0 layout
and are built anew, and allowing them to double takes another 5.9 mW. The
remaining 10 mW or so are margin with no term assigned. The bound still fails a
partition whose read gates all stay open (92.4 mW) or whose write gates all
stay open (116.2 mW). A bank with both gates open adds 3.8 to 4.3 mW, so up to
five such banks pass it, and they are left to the bank activity check.

The block's bound is derived from the partition's, 4 x 85 + 38.8 = 378.8 mW,
which is held as 380 mW (review finding G2). Its 1.2 mW over that sum is all the
margin that the top gets. The top's RTL does not change, and release 1.1's ECO
added less than 0.01 mW to it.

Timing budgets
==============

The slow corner is SS, 0.63 V, 100 C. Figures that rest on the macros' typical
views are estimates. The macros' read data arrives about 218 ps after the
clock and their pins need about 50 ps of hold at each corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - Period
     - core_clk 952 ps, mgmt_clk 8 ns, shift 10 ns
   * - Uncertainty
     - setup 30 ps, hold 8 ps, at the slow and fast corners
   * - Derates
     - 5% OCV, and 10% on the macros' typical-only views
   * - Descriptor input
     - 380 ps outside the block. With 40 ps of top wire the partition's own
       input budget is 420 ps.
   * - Result output
     - 475 ps outside the block, from M without the neighbours' offset. With
       50 ps of top wire the partition's own output budget is 525 ps.
   * - Partition to top
     - registered on both sides, 38% of the period (362 ps) on each side
   * - Interface register skew
     - at most 60 ps between the top's interface registers and the
       partitions' port registers
   * - Register port
     - 3.6 ns in and out on mgmt_clk
   * - Insertion
     - 650 ps at every flop and macro clock pin, for both clocks, with the 5%
       late derate and 10 ps for extraction (609 ps before derate at the slow
       corner). Partition clock pins at most 360 ps and within 30 ps of each
       other, at most 245 ps inside a partition
   * - Skew
     - 120 ps block-wide, 60 ps inside a partition, 30 ps at the partition
       clock pins
   * - Static IR drop
     - 3% per rail, 1.0% partition + 2.0% top
   * - Vt
     - SLVT at most 25% of cells. LVT is the first choice and gives the flops
       and clock buffers.
   * - Layers
     - partitions M1 to M6 (signals M2 to M6), top M1 to M7 (signals M2 to
       M7), power on M8 and M9

Port delays at both levels are set against the mean clock arrival at that
level's registers, so the insertion of each level is allowed for.

The partition-to-top interface gives 38% of the period to each side, 724 ps in
all, and leaves 228 ps for uncertainty, setup, derate and the skew between the
interface registers. At 45% a side only 95 ps would be left, and the flat
timing would fail although each level passes alone.

The neighbours clock their boundary flops 650 ps after their clock pins, while
this block's registers see the clock at its mean insertion M (below 650 ps).
The parser's descriptors therefore arrive 650 ps - M later than the 380 ps
budget assumes, and the traffic manager samples the results 650 ps - M later
than the block's edge. The block's constraints set:

* the descriptor input delay to 380 ps + (650 ps - M) for setup, with a
  minimum input delay of 0,
* the result output delay to 475 ps for setup, and the minimum output delay to
  -(650 ps - M), so the result must stay unchanged for 650 ps - M after the
  block's edge.

Both are tighter than the plain budgets. At M = 450 ps a result that changed
550 ps after the edge would reach the traffic manager before its 650 ps
sample, and a minimum output delay of 0 would hide that. The partition keeps
its own 420 ps and 525 ps budgets, and the block's sign-off, which times the
partitions through their timing views, checks the offset on the paths through
the partitions' P1 and P12.

Result setup does not take the offset. Timed to the traffic manager's 650 ps
sample, the results would need an output delay of 475 ps - (650 ps - M), which
is 381.1 ps at the release run's M of 556.1 ps at the slow corner. The
constraints keep 475 ps from M instead, so result setup is timed 650 ps - M
(93.9 ps in that run) tighter than the traffic manager needs. The reason is the
specification's limits. They give the results an output budget of 0 to 475 ps,
and the sign-off command requires the constraints' maximum output delay to be
at least the upper figure, so 381.1 ps would fail its sdc check. The result
hold budget and the descriptor setup budget do take the offset, because the
limits allow a minimum output delay below 0 and a maximum input delay above
380 ps. The slack that sign-off reports for result setup therefore understates
the margin at the traffic manager by 650 ps - M. This errs on the safe side,
and the release run meets the tighter figure with +109.5 ps at the slow
corner.

The flat timing check across the hierarchy reads the same constraints, but its
mean register arrival counts the partitions' registers too, so its M differs
from the block's (534.5 ps against 557.2 ps at the slow corner on the routed
block). Every port delay is an offset from M by 650 ps - M, so the absolute
times at the slow corner are the same in both analyses: a descriptor arrives
1,030 ps after the block's clock edge and a result must hold until 650 ps. At
the fast corner the neighbours' figure is 650 ps scaled by the session's own
ratio of fast to slow M, 0.606 in the flat session against 0.564 in the
block's, so the flat check holds the results about 28 ps longer at the fast
corner than the block's sign-off does. The flat check is therefore the
stricter of the two on every port budget.
