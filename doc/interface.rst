==================================
Kumara-MLFQ demoter interface
==================================

The block mlfq_demoter contains four partitions (mlfq_partition, instances
u_partition0 to u_partition3) and the top's own logic. Descriptor port N
drives u_partitionN directly and u_partitionN drives result port N directly,
with no top register on either path. The rules behind the ports and registers
are in the Kumara-MLFQ demoter specification, and edges are counted as that
document counts them (e1 to e260 after a reset, P1 to P12 in the pipeline).

Block ports
===========

Edges are the sides of the block outline. Descriptors and results are timed on
core_clk, and the register port on mgmt_clk.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 10 48

   * - Name
     - Dir
     - Width
     - Edge
     - Meaning
   * - core_clk
     - in
     - 1
     - west
     - Core clock, 952 ps in func and 10 ns in shift
   * - mgmt_clk
     - in
     - 1
     - west
     - Management clock, 8 ns in func and 10 ns in shift, asynchronous to
       core_clk
   * - core_rst_n
     - in
     - 1
     - west
     - Core reset, active low, asserted asynchronously, at least 4 core_clk
       cycles
   * - mgmt_rst_n
     - in
     - 1
     - west
     - Management reset, active low, asserted asynchronously, at least 4
       mgmt_clk cycles. Resets only the register port front end.
   * - desc0_valid to desc3_valid
     - in
     - 1
     - north
     - Descriptor valid for partition N, sampled at each core_clk edge
   * - desc0_data to desc3_data
     - in
     - 144
     - north
     - Descriptor for partition N (see Descriptor)
   * - result0_valid to result3_valid
     - out
     - 1
     - south
     - Result valid of partition N, one cycle per result
   * - result0_data to result3_data
     - out
     - 24
     - south
     - Result of partition N (see Result), meaningful only while valid
   * - reg_req
     - in
     - 1
     - west
     - Register request level
   * - reg_write
     - in
     - 1
     - west
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 16
     - west
     - Byte address of a 32-bit register
   * - reg_wdata
     - in
     - 32
     - west
     - Write data
   * - reg_ack
     - out
     - 1
     - west
     - Register acknowledge level, a mgmt_clk register
   * - reg_rdata
     - out
     - 32
     - west
     - Read data, valid while reg_ack is high after a read, a mgmt_clk
       register
   * - scan_en
     - in
     - 1
     - west
     - Scan shift enable, also the test enable of the clock gates
   * - scan_mode
     - in
     - 1
     - west
     - Holds the synchronized resets inactive while 1
   * - scan_in
     - in
     - 40
     - west
     - Scan chain inputs. Bits 8p to 8p+7 feed partition p, bits 32 to 38
       the top's core_clk chains and bit 39 the mgmt_clk chain.
   * - scan_out
     - out
     - 40
     - west
     - Scan chain outputs, in the same order. Tied low in the RTL except
       bits 31 to 0, which pass the partitions' scan_out through.

The block runs in func mode (scan_en = 0, scan_mode = 0) or in shift mode
(scan_en = 1, scan_mode = 1).

Partition ports
===============

Edges are the sides of the partition outline. An input other than desc_valid,
desc_data and core_rst_n passes one input register inside the partition
before use. An output other than result_valid and result_data is a partition
register, and the top registers it once more on arrival. Each top output to a
partition is a top register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Name
     - Dir
     - Width
     - Edge
     - Meaning
   * - core_clk
     - in
     - 1
     - south
     - Core clock, pin at the middle of the south edge
   * - core_rst_n
     - in
     - 1
     - south
     - Synchronous reset, active low, from the top's part_rst_n register
   * - desc_valid
     - in
     - 1
     - north
     - Descriptor valid, straight into P1
   * - desc_data
     - in
     - 144
     - north
     - Descriptor, straight into P1
   * - result_valid
     - out
     - 1
     - south
     - Result valid, straight from P12
   * - result_data
     - out
     - 24
     - south
     - Result, straight from P12
   * - thr_valid
     - in
     - 1
     - south
     - Write thr_value into the shadow threshold thr_index
   * - thr_index
     - in
     - 5
     - south
     - Threshold index, class x 7 + i (0 to 27)
   * - thr_value
     - in
     - 32
     - south
     - Threshold value in bytes
   * - epoch_swap
     - in
     - 1
     - south
     - One-cycle pulse that copies the shadow thresholds to the active set
       and loads the current epoch from epoch_id
   * - epoch_id
     - in
     - 6
     - south
     - Epoch number taken at the swap
   * - cfg_idle_epochs
     - in
     - 5
     - south
     - Idle epochs before a flow expires (0 behaves as 1)
   * - cfg_sweep_enable
     - in
     - 1
     - south
     - Lets sweeps use the cycles without a descriptor
   * - cfg_inject_parity
     - in
     - 1
     - south
     - One-cycle pulse that arms a parity injection
   * - final_hold
     - in
     - 1
     - south
     - Stops sweeps from acting (packet victims are never held)
   * - final_valid
     - out
     - 1
     - south
     - A final size leaves the table, from the P7 register
   * - final_class
     - out
     - 2
     - south
     - Class of the final size
   * - final_size
     - out
     - 32
     - south
     - Count of the flow in bytes
   * - stat_ready
     - out
     - 1
     - south
     - 1 from e68 on, after the table init has landed
   * - stat_parity_error
     - out
     - 1
     - south
     - One-cycle pulse for each operation that found an unreplaced parity
       error
   * - stat_sweep_pass
     - out
     - 1
     - south
     - One-cycle pulse when the sweep pointer wraps from 127 to 0
   * - scan_en
     - in
     - 1
     - south
     - Scan shift enable
   * - scan_mode
     - in
     - 1
     - south
     - Holds the partition's reset inactive while 1
   * - scan_in
     - in
     - 8
     - south
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     - south
     - Scan chain outputs, tied low in the RTL

Formats
=======

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - Packet handle, returned in the result
   * - [47:16]
     - Source IPv4
   * - [79:48]
     - Destination IPv4
   * - [95:80]
     - Source port
   * - [111:96]
     - Destination port
   * - [119:112]
     - Protocol (6 is TCP)
   * - [133:120]
     - Length in bytes
   * - [135:134]
     - Class
   * - [143:136]
     - TCP flags (bit 136 FIN, bit 138 RST)

Result
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - Packet handle of the descriptor
   * - [18:16]
     - Queue, 0 (highest priority) to 7
   * - [20:19]
     - Class of the packet
   * - [21]
     - New flow, 1 when the packet allocated an entry (a miss)
   * - [22]
     - Flow finished, the finished bit of the entry that the packet wrote
   * - [23]
     - Table error, 1 when a way of the packet's set had a parity error that
       no overlay replaced

The result of a descriptor sampled at edge k is on the result pins in the
cycle after edge k+11 and is seen at edge k+12.

The queue is the number of its class's seven active thresholds that the flow's
new count has reached. From release 2.2 a result of class 3 (bits [20:19] = 3)
always carries queue 0, whatever the count, while classes 0 to 2 are demoted
as before. Releases up to 2.1 demote class 3 as any other class. The
specification gives the rule under Demote.

Flow table entry
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [31:0]
     - Count in bytes, saturating at 2^32 - 1
   * - [52:32]
     - Tag, crc[27:7]
   * - [54:53]
     - Class
   * - [60:55]
     - Epoch stamp
   * - [61]
     - Finished
   * - [62]
     - Parity, the XOR of bits [61:0] and bit 63, which makes the word even
   * - [63]
     - Valid

An all-zero word is an invalid entry with good parity.

Final size
----------

A final size is the count and class of a flow leaving the table
(final_size, final_class with final_valid). A partition sends at most one a
cycle.

Register port
=============

Protocol
--------

A transfer is a four-phase handshake on mgmt_clk:

1. You drive reg_write, reg_addr and reg_wdata and raise reg_req. They must
   stay stable while reg_req is high.
2. The block raises reg_ack. After a read, reg_rdata is valid while reg_ack
   is high.
3. You lower reg_req once you have seen reg_ack high.
4. The block lowers reg_ack once it has seen reg_req low.
5. You may raise reg_req again only after you have seen reg_ack low.

All accesses are acknowledged, unmapped ones included. The inputs are sampled
and the outputs launched at rising edges of mgmt_clk, with 3.6 ns of the 8 ns
period outside the block in each direction. The request crosses into the core
domain and the acknowledge back through two-stage synchronizers. While
neither domain is in reset, reg_ack rises within 6 mgmt_clk cycles of the
first edge that samples reg_req high. A request that meets a core reset is
acknowledged within 6 mgmt_clk cycles of edge e51. While the core domain is
in reset no transfer is acknowledged, and a pending transfer completes after
the core reset ends.

Register map
------------

Addresses are byte addresses of 32-bit registers. Reads of unmapped addresses
return 0, and writes to unmapped or read-only addresses are ignored. An
address whose bits [1:0] are not 0 is unmapped. Bits that no field names read
as 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 16 18 10 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x4D4C4651
     - Block identifier ("MLFQ")
   * - 0x0004
     - STATUS
     - RO
     - see below
     - [0] block ready, [1] top init done, [5:2] partition ready (bit 2 is
       partition 0), [13:8] epoch_id, [16] scan busy, [17] active histogram
       bank, [18] set pending (release 1.1)
   * - 0x0008
     - CONTROL
     - RW
     - 0x00000401
     - [0] sweep enable, [1] threshold hold (release 1.1), [12:8] idle
       epochs (0 behaves as 1)
   * - 0x000C
     - INJECT
     - WO, reads 0
     - 0
     - [3:0] write 1 to bit p to arm one parity injection in partition p
   * - 0x0010
     - EPOCH_LENGTH
     - RW
     - 0x00010000
     - [31:0] epoch length in core cycles. Values below 1024 behave as
       1024.
   * - 0x0014
     - EPOCH_COUNT
     - RO
     - 0
     - [31:0] epoch boundaries since reset, saturating
   * - 0x0018
     - REVISION
     - RO
     - fixed, see below
     - [15:8] base revision, [7:0] metal revision (release 2.1)
   * - 0x0020 + 4p
     - DROP_COUNT[p]
     - RO
     - 0
     - [31:0] final sizes of partition p dropped at a full FIFO, saturating
   * - 0x0030 + 4p
     - PARITY_COUNT[p]
     - RO
     - 0
     - [31:0] stat_parity_error pulses of partition p, saturating
   * - 0x0040 + 4(2c + b)
     - BINNED[c][b]
     - RO
     - 0
     - [31:0] final sizes binned for class c in bank b, saturating
   * - 0x0100 + 4(7c + i)
     - QUANTILE[c][i]
     - RW
     - (i + 1) x 8192
     - [15:0] quantile i of class c, in units of 1/65536
   * - 0x0200 + 4(7c + i)
     - THRESHOLD[c][i]
     - RO
     - 2^(10 + 2i)
     - [31:0] last computed threshold i of class c

Here p is 0 to 3, c is 0 to 3, b is 0 or 1 and i is 0 to 6. So DROP_COUNT
takes 0x0020 to 0x002C, PARITY_COUNT 0x0030 to 0x003C, BINNED 0x0040 to
0x005C, QUANTILE 0x0100 to 0x016C and THRESHOLD 0x0200 to 0x026C. 0x001C is
unmapped.

After a core reset STATUS reads 0x00000000 until the partitions are ready,
0x0000003C from e69 while the top initializes, and 0x0000003F from e260 until
the first epoch boundary. After a boundary at edge B, scan busy is 1 from
edge B+2 to edge B+657, when the broadcast has ended.

In release 1.1, set pending (bit 18) is 1 from the first edge of a broadcast
that is made (B+630) until edge B'+2 of the next boundary B', when the
partitions make that set active, and 0 otherwise. It is therefore 1 for most
of each epoch in normal operation. A broadcast stopped by the threshold hold (CONTROL bit 1) leaves it at 0. The
specification's section Threshold hold gives the rules of the hold and the
procedure for software. Release 1.0 reads 0 in STATUS bit 18 and CONTROL
bit 1.

REVISION tells software which layout it runs on. Its value is fixed by the
layout, not by a reset.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Bits
     - Field
     - Meaning
   * - [31:16]
     - Unused
     - Read 0
   * - [15:8]
     - Base revision
     - A release with new base layers has a new value.
   * - [7:0]
     - Metal revision
     - A change made in metal and via layers alone sets a new value, because
       each bit is taken from one of a pair of tie cells.

Each release reads REVISION as below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Release
     - REVISION
     - Layout
   * - 1.0 to 2.0
     - 0x00000000
     - 0x0018 was unmapped, so the revision cannot be read from the block
   * - 2.1
     - 0x00000100
     - base revision 1, metal revision 0
   * - 2.2
     - 0x00000101
     - base revision 1, metal revision 1 (class 3 kept in queue 0)

CONTROL's fields go to all partitions as cfg_sweep_enable and
cfg_idle_epochs. A write to INJECT gives a one-cycle pulse on
cfg_inject_parity of each partition whose bit is 1. Reset thresholds are
1,024, 4,096, 16,384, 65,536, 262,144, 1,048,576 and 4,194,304 for i = 0 to
6, and reset quantiles 8,192 to 57,344 in steps of 8,192.

Requests that meet
==================

The tables below give the outcome wherever two requests can meet on one
address or resource. Where the order is free, the table says so, and a
testbench must accept each outcome listed.

Descriptors and the flow table
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two packets of one flow back to back
     - The second hits the entry that the first wrote, through the forwarding
       path. Its count includes both lengths and new_flow is 0, even when the
       first packet allocated the flow.
   * - Two packets of one flow 1 to 5 cycles apart
     - The same as back to back, when no packet between them evicts the
       flow. At 1 to 3 cycles the second sees the first
       through the P6 overlays, at 3 the read returns the old word and the
       overlay replaces it, and at 4 or more the write has landed in the
       macro.
   * - A burst of one flow (2 to 16 packets back to back)
     - Each packet sees the bytes of all packets before it. Only the first
       can have new_flow = 1.
   * - Packets of different flows in one set
     - Each is decided on its own entry. A miss never takes the way that the
       packet one ahead filled with a valid entry in the same set, and ways
       written 2 to 4 operations ahead are ranked on their new entries.
       Up to WAYS back-to-back misses in a full set whose ways all tie take
       ways in rotated order, starting at way (k - e4) mod WAYS for the packet
       loaded at k, so they evict different flows and none evicts another's
       new flow.
   * - A miss in a set whose way was invalidated by the operation one ahead
     - The freed way is not excluded. The miss takes P6's best way, ranked
       before the invalidation, and if that is the freed way no final size is
       sent for it.
   * - A victim taken while the next packet wants the evicted flow
     - The evicted flow's size is sent once, by the packet that evicted it.
       The next packet of that flow misses and allocates again with
       new_flow = 1 and its own length as the count. This holds at any gap,
       through the P7 check back to back and through the overlays at 1 to 3
       cycles.
   * - A packet one cycle ahead of a sweep, hitting the sweep's chosen way
     - The hit refreshes the stamp, so the sweep does nothing and the pointer
       stays on the set. No final size is sent.
   * - A FIN or RST one cycle ahead of a sweep, on the sweep's chosen way
     - The entry becomes finished with the current stamp, which is no
       candidate, so the sweep does nothing. The flow leaves once the
       partition's epoch has moved past its stamp, or as a victim, with all
       its bytes.
   * - A miss one cycle ahead of a sweep, taking the sweep's expired way
     - The miss sends the expired flow's size once and writes the new flow.
       The sweep does nothing, so the new flow is kept and no size is sent
       twice.
   * - A packet one cycle ahead of a sweep, writing another way of the set
     - The sweep acts on its chosen way.
   * - A sweep one cycle ahead of a packet of the swept flow
     - The sweep sends the size and frees the way. The packet misses with
       new_flow = 1 and takes P6's best way, ranked before the sweep's write.
       If that is the freed way, no final size is sent for it, so the flow's
       size is sent once.
   * - A packet and a sweep 1 to 3 cycles apart on one set, either order
     - The later one sees the earlier write through the overlays, as if it
       had landed.
   * - A descriptor in a cycle in which a sweep could start
     - The descriptor is taken and the sweep waits for a cycle without one.
   * - Two sweeps
     - They never meet, because at most one sweep is in flight in a
       partition.
   * - A read and a write of one table word at one edge
     - The read returns the old word. This is the case of the operation four
       ahead, which the P6 overlay replaces.
   * - A descriptor one edge before ready (e68)
     - Ignored, no result. The descriptor at e69 is accepted.
   * - A packet whose own entry has a parity error
     - The entry does not hit. The packet misses with table error = 1 and
       takes a parity-error way (rank 0), with no final size for it.
   * - A parity injection armed twice before the next packet write
     - One write stores the inverted parity.
   * - A threshold write (thr_valid) and an epoch_swap in one partition
       cycle
     - They never meet, because the broadcast ends within 700 cycles of a
       boundary and epochs are at least 1,024 cycles long.

Final sizes and histograms
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A final size meeting a full FIFO
     - Dropped, and DROP_COUNT of the partition is incremented. A FIFO that
       held 16 entries before the push edge drops it even when the binner
       pops at that edge. Only packet victims can meet a full FIFO, or sweeps
       under the hold override.
   * - A push and a pop of one FIFO at one edge (not full)
     - Both happen and the count is unchanged.
   * - Several FIFOs waiting for the binner
     - Served round robin after the last one served, partition 0 first after
       reset.
   * - A binner operation at an epoch boundary
     - An operation issued at the boundary edge B or earlier keeps the bank
       that was active before its issue edge, for its count, its read and its
       write. One issued after B uses the new bank. The scan of the old bank
       starts at B+2, after the last such write.
   * - The binner and the scan on one SRAM
     - They never meet, because the binner uses the active bank and the scan
       the finished one.
   * - A read and a write of one histogram word
     - Never meet at one edge. Each binner operation reads at E+1 and writes
       at E+2, and the next issues at E+2 at the earliest, so its read comes
       after the write.
   * - A sweep pass captured at a boundary edge
     - Counts for the next boundary. A pass captured from the edge of the
       last increment of epoch_id up to B-1 counts for B.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A write to QUANTILE during a scan
     - Takes effect at the next scan, because a scan latches the quantiles
       and totals at its start (B+2). A write that the register file applies
       before B+2 is used by that scan.
   * - A write to EPOCH_LENGTH below the timer's count
     - A boundary at the next edge, then epochs of the new length.
   * - A write to CONTROL or INJECT while traffic runs
     - The partitions' input registers take a CONTROL write at the second
       core edge after the register file applies it, and an INJECT pulse at
       the first, so the change has reached them before reg_ack rises.
   * - A CONTROL write that changes the threshold hold, applied at edge
       B+629 or earlier in the scan (release 1.1). The apply edge is not
       seen at the ports, so near B+630 a testbench accepts each outcome of
       these three rows and checks that STATUS bit 18 and the results after
       the next boundary agree with the one that occurred.
     - The broadcast at B+630 uses the new value. A hold of 1 stops it, and
       bit 18 stays 0. A hold of 0 lets it go out, and bit 18 is 1 after
       B+630.
   * - The same write applied at the broadcast's first edge B+630
     - The broadcast uses the value from before the write, because the
       sample at B+630 takes the value held before that edge. The new value
       acts at the next scan.
   * - The same write applied at B+631, or at any edge up to B+657
     - The broadcast under way goes on as the sample at B+630 decided. A
       broadcast that was made sends all 28 thresholds and one that was held
       sends none. The new value acts at the next scan.
   * - The same write applied at a boundary edge B, or up to B+2
     - The hold does not act at a boundary. The swap at B+2 copies the
       shadow set as always and clears bit 18, and the new value is sampled
       at B+630 of the scan that started at B+2.
   * - A core reset while the hold is set
     - The reset clears the hold, set pending and both threshold sets. The
       first scan after the reset broadcasts as in release 1.0. A CONTROL
       write that the reset meets has the outcome that the resets table below
       gives for any register transfer, so software reads CONTROL after a
       core reset and sets the hold again if bit 1 reads 0.
   * - A read of THRESHOLD while the hold is set
     - Returns the last computed thresholds, which change during each scan's
       pass over the bins as without the hold. They need not be the
       thresholds in use in the partitions.
   * - A read of a counter, BINNED, THRESHOLD or STATUS as it changes
     - The read returns the value held before the core edge at which the
       register file captures it. Which edge that is depends on the
       crossing, so the value from before or after the change is correct.
       The THRESHOLD registers change during the scan's pass over the bins,
       from B+119 to B+629, not during the broadcast, so a read in that span
       can find some thresholds new and others old.

Resets and the register port
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A descriptor at the first edge inside a core reset, or later
     - Lost, no result. A result loaded into P12 at that first edge still
       appears for one cycle.
   * - A core reset while the request crosses to the core, not yet applied
     - The register file waits for the reset to end and 48 core_clk cycles
       more (edges e3 to e50, so the register file applies no request before
       e51), and then applies it.
       A write lands in the reset register file and a read returns the
       post-reset value. You see one reg_ack.
   * - A core reset after the register file applied the request, while the
       acknowledge crosses back
     - You see one reg_ack. The register file may apply the request a second
       time after the reset, and the reset may have cleared the first
       application, so a written register holds either its reset value or the
       written value. A read returns the register's value as read before the
       reset, or as read again after it, which for a register that the reset
       clears is its reset value. The held read data has no reset, so the cut
       itself never returns 0. The register file takes no request for 48
       core_clk cycles after the reset ends (about six mgmt_clk cycles), so a
       second read cannot reload the held data while the front end, acting on
       the first acknowledge, takes it.
   * - A mgmt reset while the request crosses to the core
     - No reg_ack. The write may or may not have been applied. The core
       domain closes its side of the handshake by itself.
   * - A mgmt reset while the acknowledge crosses back
     - No reg_ack. The write has been applied.
   * - Both resets during a transfer
     - No reg_ack. A written register holds its reset value or the written
       value.
   * - A request after a reset ends
     - A request raised in the first mgmt cycle after either reset, or both,
       completes normally. A reg_req that is high at the front end's first
       non-reset edge starts a transfer, whether it was raised before or after
       the reset, so you must lower reg_req during a mgmt reset unless you
       want the transfer made again.
   * - A request while the core domain is in reset
     - Not acknowledged until the core reset ends, then completed.
   * - A mgmt reset in mid-traffic
     - Descriptors and results are not affected.
   * - A core reset during a scan
     - The scan stops. The histograms are cleared again by the init, and
       BINNED, THRESHOLD and the partitions' thresholds return to their reset
       values.
