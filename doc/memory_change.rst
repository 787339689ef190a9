=========================
Flow table memory change
=========================

The ASAP7 memory release withdraws fakeregfile_128x64 (128 words by 64 bits,
one read and one write port on separate clocks), from which the flow table was
first drawn with one macro per way. Each way now uses two fakeregfile_64x64
(64 words by 64 bits, the same ports) as depth banks. Bit 6 of the set picks
the bank and bits 5 to 0 the word, so a way still holds 128 sets, and the
capacity, the entry format and the 12-cycle latency do not change. The
histogram SRAMs (fakeram7_256x32) are not affected.

Macros
======

The sizes are the SIZE lines of the kit's LEF files. The withdrawn macro's is
read from the installed kit, since the flow's copy no longer holds it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 22 16 16

   * - Macro
     - Words x bits
     - Size (um)
     - Area (um2)
     - Release
   * - fakeregfile_128x64
     - 128 x 64
     - 8.36 x 33.60
     - 280.9
     - withdrawn
   * - fakeregfile_64x64
     - 64 x 64
     - 8.36 x 28.00
     - 234.1
     - used
   * - fakeram7_256x32
     - 256 x 32
     - 8.36 x 42.00
     - 351.1
     - used

The lists are for WAYS = 10. A way takes 468.2 um2 of macros, against
280.9 um2 before.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - Old
     - New
   * - Partition
     - 10 fakeregfile_128x64, 2,809 um2
     - 20 fakeregfile_64x64, 4,682 um2
   * - Top
     - 8 fakeram7_256x32, 2,809 um2
     - 8 fakeram7_256x32, 2,809 um2
   * - Block
     - 40 + 8 = 48 macros, 14,045 um2
     - 80 + 8 = 88 macros, 21,535 um2

A partition's macro area grows by 1,873 um2 (67%), which adds about
3,000 um2 to its core at 63% utilization.

Effect on the design
====================

A lookup reads one bank of each way, with ren_in only on the bank that set[6]
selects, and the write from P7 drives wen_in of one macro. A depth-bank mux on
the operation's set[6] sits between the macro outputs and P5, inside the
unchanged 12 cycles. The macros' typical-only views give read data about
218 ps after the clock, so the timing of this stage is an estimate. The 20
macros stand in five columns of four, 112.3 um tall, which sets the
partition's height, and the two banks of each of ways 0 to 7 sit in one row on
either side of a logic channel to keep the mux short. Each fakeregfile_64x64
is taken at 1.2 mW, 24 mW a partition.

Kit
===

``make setup`` makes the run-time copy of the ASAP7 platform that the flow
uses, outside the installed kit. It removes every view of fakeregfile_128x64
(LEF, Liberty, Verilog, and GDS where present) and every line that names it,
and fails if a trace is left. A netlist or script that still names the
withdrawn macro therefore fails at its first use.
