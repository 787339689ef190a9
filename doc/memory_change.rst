=========================
Flow table memory change
=========================

The new ASAP7 memory release withdraws fakeregfile_128x64, the 128-word by
64-bit register file with one read and one write port on separate clocks,
around which the flow table was first drawn with one macro per way. Each way
now uses two fakeregfile_64x64 (64 words by 64 bits, the same read and write
ports) as depth banks. Bit 6 of the set picks the bank and bits 5 to 0 the
word, so each way still holds 128 sets. The capacity, the entry format and
the 12-cycle latency do not change. The histogram SRAMs (fakeram7_256x32) are
not affected.

Macro sizes
===========

The sizes are read from the kit's LEF files::

   $ cd $FLOW_HOME/platforms/asap7/lef
   $ grep -H SIZE fakeregfile_128x64.lef fakeregfile_64x64.lef fakeram7_256x32.lef
   fakeregfile_128x64.lef:  SIZE 8.360 BY 33.600 ;
   fakeregfile_64x64.lef:  SIZE 8.360 BY 28.000 ;
   fakeram7_256x32.lef:  SIZE 8.360 BY 42.000 ;

.. list-table::
   :header-rows: 1
   :widths: 28 16 22 16 18

   * - Macro
     - Words x bits
     - Size (um)
     - Area (um2)
     - In the release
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

Macro lists
===========

The figures are for WAYS = 10, the value set after the first synthesis. In
general the old partition had WAYS macros of 280.9 um2 and the new one has 2 x
WAYS macros of 234.1 um2, which is 468.2 um2 a way.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - Old
     - New
   * - Partition macros
     - 10 fakeregfile_128x64
     - 20 fakeregfile_64x64
   * - Partition macro area
     - 2,809 um2
     - 4,682 um2
   * - Top macros
     - 8 fakeram7_256x32
     - 8 fakeram7_256x32
   * - Top macro area
     - 2,809 um2
     - 2,809 um2
   * - Block macros
     - 40 fakeregfile_128x64 + 8 fakeram7_256x32 = 48
     - 80 fakeregfile_64x64 + 8 fakeram7_256x32 = 88
   * - Block macro area
     - 14,045 um2
     - 21,535 um2

The macro area of a partition grows by 1,873 um2 (67%), because two small
macros cost more than one large one. At 63% utilization that adds about
3,000 um2 to each partition's core. The macro count in the block goes from 48
to 88, which the 650 ps insertion limit has to cover.

Effect on the design
====================

The lookup now reads one bank of each way. The read request drives ren_in
only on the bank that set[6] selects, and the write from P7 drives wen_in of
one macro. Read data from the two banks of a way passes a depth-bank mux,
selected by the operation's set[6], before it is registered in P5. The tag
compare, expiry and victim ranking at P6 see the same WAYS entries as before,
so the extra mux sits between the macro outputs and P5, inside the unchanged
12 cycles. The macros' read data comes about 218 ps after the clock in their
typical-only views, so the timing of this stage is an estimate until the
macros have slow-corner views.

In the floorplan the 20 macros stand in five columns of four, with the two
banks of ways 0 to 7 in one row on either side of a logic channel, which keeps
the mux inputs short. The columns of four, 112.3 um of macros, set the
partition's height. The macro power is 1.2 mW per fakeregfile_64x64, 24 mW per
partition.

Kit
===

The build's set-up step (make setup) makes the run-time copy of the ASAP7
platform that the flow uses, outside the installed kit. It removes every view
of fakeregfile_128x64 from that copy (LEF, Liberty and Verilog, and GDS where
present) and every line that names it, and fails if any trace is left. Nothing
else in the kit changes. A netlist or script that still names the withdrawn
macro therefore fails at its first use rather than building a table from it.
