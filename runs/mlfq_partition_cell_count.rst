Partition cell count
====================

The partition was synthesized at the slow corner with LVT, RVT and SLVT cells, every
register of the RTL kept, and the functional constraints, at three values of ``WAYS``. The
values 4 and 10 were built from a copy of the package in the build folder, from the RTL of
commit 7c2bf5e at medium effort.

=====  ======  =========  ============================  ========================
WAYS   Cells   Registers  Cell area with macros (um2)   Clock by the estimate
=====  ======  =========  ============================  ========================
4      8,911   3,033      3,398                         not read
8      11,531  3,245      5,595                         missed by 119 ps
10     12,744  3,351      6,684                         not read
=====  ======  =========  ============================  ========================

Each way adds about 630 cells (655 from 4 to 8 ways, 607 from 8 to 10), mostly the read
data registers, the overlay and the victim rank. The specification planned about 63,000
cells per partition, which no value from 4 to 10 comes near. ``WAYS = 10`` comes nearest,
and the package was set to it after this run. The design was not padded.

At ``WAYS = 8`` the registers split as follows (from the register names of the netlist):

=============  ==========  =====================================
Unit           Registers   Content
=============  ==========  =====================================
u_thresholds   1,792       active and shadow thresholds
u_intake       410         P1 descriptor, P2 hash and operation
u_table        368         read requests and P5 entries
u_update       268         P7 write record and result fields
u_overlay      211         P6 ranks and history records
u_result       125         P8 to P12
u_control      71          input registers, epoch, init, sweep
=============  ==========  =====================================

At ``WAYS = 10``, after the hash was rewritten as one XOR tree per bit (commit 042657a),
synthesis at high effort gives 11,661 cells and 3,369 registers, and meets the clock by
its estimate with 1 ps to spare. The partition RTL as of commit f7a2853 gives 12,128 cells
and 3,399 registers, about a fifth of the planned count.

Because the cell area is far below the plan's 7,600 um2, the twenty macros (4,682 um2) and
their five-high columns set the partition's height, and the floorplan keeps the block at
2:1 with the core only 41% full (see ``mlfq_partition_placement.rst``).
