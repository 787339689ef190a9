Demoter block: clock tree and routing
=====================================

These runs take the placed block top through its clock tree (``make cts-mlfq_demoter``),
routing with the timing ECO (``make route-mlfq_demoter``) and the final files (``make
final-mlfq_demoter``). The routed timing report, a corner a session, and the ECO round on
sign-off's parasitics stand in ``flow/mlfq_demoter/level.mk``, which the Makefile does not
include::

    make -f Makefile -f flow/mlfq_demoter/level.mk timing-route-mlfq_demoter
    signoff run signoff/mlfq_demoter.toml --only slack --out build/signoff/top_check
    make -f Makefile -f flow/mlfq_demoter/level.mk eco-signoff-mlfq_demoter SIGNOFF_RUN=build/signoff/top_check

Run H used the partition views of the old floorplan (103.6 x 166.3 um). Every later run
used the views of the 63% floorplan (87.9 x 130.7 um), first those written from its clock
tree database at 11:58, then from run K on those written from its routed database at 12:12.
Run Q is the final one. Timing after route rests on extracted parasitics, read in one
session for each corner, as sign-off reads them. The runs used 6 to 8 threads.

The clock tree
--------------

``core_clk`` enters on the west edge at y = 27.9 um. It passes a few delay cells at the
port and then splits into two trees:

* The trunk, built by ``cts_trunk.tcl``: INVx13 stages along a row 5 um under the
  partitions, a feed of five stages to the middle of the four partition clock pins
  (x = 192.6 um), then an H of two middle stages, two pair stages and one tap under each
  partition's clock pin. Every pin is eight inverters from the port, along wires of the
  same length, so that the four pins lie within 3 ps of each other.
* The register tree, built by the tree builder (``-max_skew 30``) for the top's registers
  and clock gates alone, behind delay cells of its own. ``cts_prepare.tcl`` takes the
  partition and SRAM clock pins off ``core_clk`` first, since the builder would put every
  macro on a tree of its own.

Each SRAM gets a BUFx6f beside its clock pin, fed from the net above the nearest ungated
leaf buffer, so that it is clocked with that leaf's registers. The delay cells are set by
two targets. The delay at the port brings the latest partition pin close to the
specification's 250 ps. The timing ECO sets it again on the routed tree, to 241 ps on the
flow's extraction (``CLOCK_PARTITION_LIMIT``), and the round after sign-off to 250 ps on
sign-off's own parasitics, which read the trunk about 3% slower. Each delay cell is sized in
turn, since one cell more adds about 20 ps. The delay ahead of the register tree puts the top's
registers a partition insertion (``PARTITION_INSERTION``, 210 ps slow and 117 ps fast from
the routed partition) behind the partition pins, at most 40 ps later at the slow corner
(``CLOCK_REGISTER_LAG``), and the last of those cells is sized for the latest fast-corner
registers within that lag.

Trunk cells
~~~~~~~~~~~

Run H tried the trunk on the old views with placement parasitics and no delay at the port:

================  ===========  ==================  ==================
Trunk cell        Stage step   Partition pins,     Partition pins,
                  (um)         slow (ps)           fast (ps)
================  ===========  ==================  ==================
BUFx16f           57           265 to 266          171 to 172
BUFx24            75           278 to 280          186 to 187
BUFx16f           75           252 to 253          164 to 165
BUFx12f           75           242 to 243          154 to 154
INVx13            57           219 to 220          157 to 157
================  ===========  ==================  ==================

The inverter trunk is 30 ps faster than the best buffer trunk, which leaves the delay at
the port free to set the partition pins. The routed tree comes out about 6% faster than the
placement estimate, so the tree step aims at 262 ps (``CLOCK_PARTITION_TARGET``).

SRAM clock pins
~~~~~~~~~~~~~~~

The first tree hung each SRAM clock pin straight on the nearest leaf. A leaf that also
drove a clock gate was the wrong level, and an SRAM's clock pin (25 fF) slowed every
register on its leaf::

    top registers and SRAMs 333 to 547 ps at the slow corner (SRAM clk pins at both ends)

With a buffer of its own on the net above an ungated leaf, the top's registers and SRAMs
lay within 445 to 474 ps in the same run.

Scan order
~~~~~~~~~~

The top's core chains were stitched by location at placement, so a flop's scan input came
from a flop on another leaf. ``cts_scan.tcl`` orders the seven core chains again by clock
leaf once the tree is built (517 changes of leaf left in 4,784 flops). The hold buffers of
the whole flow fell from 3,305 to 2,025, and the chains of them that end on a scan input
from 1,317 to 124.

The neighbours' clock
---------------------

The parser and the traffic manager clock their boundary flops 650 ps after their clock
pins, so the constraints add 650 ps minus the block's mean insertion m to the descriptor
input delay and take it off the result hold. Taken at every corner, the rule asked the
results to hold 381 ps past the mean at the fast corner (650 - 268.6 ps in run I), where the
neighbours' own tree is as fast as this block's. Even with the slow corner's offset
(180.5 ps) at the fast corner, the tree step's hold repair stopped short in that run::

    [INFO RSZ-0032] Inserted 1321 hold buffers.
    [WARNING RSZ-9487] That is taken back: setup repair did not win the slack back.
    result3_data[2] (output)  hold slack -78.5 ps at the fast corner

The constraints now scale 650 ps by the block's own ratio of insertion at that corner to
the slow one. The final tree gives::

    constraints: core_clk mean insertion slow 478.6 ps, input offset 171.4 ps, output offset 171.4 ps
    constraints: core_clk mean insertion fast 271.7 ps, input offset 97.3 ps, output offset 97.3 ps
    constraints: core_clk mean insertion typical 347.1 ps, input offset 124.3 ps, output offset 124.3 ps

A session without the slow corner, as sign-off runs the fast and typical corners, takes
the ratio recorded in the constraints (0.568 fast, 0.725 typical, measured on run Q with
sign-off's parasitics). The flow passes the measured slow insertion instead, and a session
with the slow corner prints a line wherever the recorded ratio is off by more than 0.01.
Sign-off's own sessions of run Q give offsets within 0.2 ps of the measured ones, and its
sdc check passes all 23 items.

Delay at the root
~~~~~~~~~~~~~~~~~

A mean insertion near 650 ps would make the offsets vanish, but it needs the partition pins
near 400 ps, against their 250 ps. The numbers decide the rest. Every ps of delay at the
port moves the partition pins and the top's registers together, so it gains a ps of
descriptor setup at the slow corner and about 0.6 ps of result hold at the fast corner, and
costs the paths inside the block nothing. The delay at the port therefore goes up to the
250 ps of the partition pins and no further: five cells (three BUFx12f, two BUFx6f), with
the latest pin at 250.0 ps on sign-off's parasitics and the mean insertion at 478.6 ps.

Routing
-------

Signals route on M2 to M7 and the supplies on M8 and M9. The first routes left overflow in
the strip just above the SRAM row, where every east-west net of the strip crosses the
SRAMs' M1 to M4 obstructions on the few tracks between their tops and the partitions::

    [INFO GRT-9011] Tightest area (196.1, 45.6) (198.4, 47.9) um: 104% of what detailed routing can fill

=======================================  =====================  ===
Setting                                  Overflow (edges)       DRC
=======================================  =====================  ===
25% reserve, strip gap 10 um             32                     0
15% reserve, strip gap 10 um             1                      0
10% reserve, strip gap 10 um             0, and 1 on a rebuild  0
10% reserve, strip gap 12 um             0 (two builds)         0
=======================================  =====================  ===

``route_layers.tcl`` sets the 10% reserve before global routing, and ``STRIP_GAP`` is
12 um. The die grows to 385.1 x 197.6 um (1.95:1), and ``make check-floorplan-mlfq_demoter``
still passes all 22 items. ASAP7 has no antenna rules, so the repair finds nothing.

Timing ECO
----------

``route_eco.tcl`` runs in a session of its own once the filler cells are placed
(``route_fill_eco.tcl``, the route stage's last hook). It reads the routed database with
extracted parasitics, sets the delay at the port again, repairs hold and then setup in one
session of both corners, legalizes, takes the wires off every net whose cells are new,
moved or changed, and routes them again. It repairs true hold misses alone
(``ECO_HOLD_MARGIN = 0``), and lets a hold repair take setup slack, because a hold buffer on
a descriptor costs about 40 ps of its setup at the slow corner.

Sign-off's timing of run N disagreed with the flow's by 5 to 8 ps, in both directions
(setup -4.1 ps against -9.8 ps, and fast-corner hold -2.7 ps on three ``desc*_valid``
inputs against +3.1 ps), since sign-off extracts with its own settings. The round after
sign-off (``eco-signoff-mlfq_demoter``) therefore runs the same script on sign-off's
parasitics of each corner. Its first try (run O, on run N) found the partition pins at
about 256 ps there, over their budget, and took a delay cell out, which left them at 233 ps.
So the flow now aims at 241 ps on its own extraction (run P), and the round holds the pins
to 250 ps on sign-off's parasitics (run Q). A sign-off snapshot taken before the trunk's
nets were named apart from their buffers read the trunk with no wires at all (the SPEF
reader took ``clock_trunk_feed1:22`` for a pin of the buffer), 77 ps early at the partition
pins.

Results of the final run
------------------------

Sign-off's slack check of run Q (``signoff run signoff/mlfq_demoter.toml --only slack``):

=======  ==================  ==================  =================  =================
Corner   Setup WNS (ps)      Result setup (ps)   Hold WNS (ps)      Result hold (ps)
=======  ==================  ==================  =================  =================
SS       -4.5 (82 ends,      +55.9               +26.5              +103.5
         -86.5 in all)
FF       +293.4              +200.0              +0.1               +59.5
TT       +188.5              +148.8              +13.0              +73.7
=======  ==================  ==================  =================  =================

Shift mode passes at every corner. Sign-off's placement, routing (no marker, open or
short), parasitics, clocks and electrical checks pass on the same layout::

    PASS  routing      6 of 6 items passed, 208 s
    PASS  clocks       13 of 13 items passed, 871 s

Clock latency on sign-off's parasitics, midway between early and late, with the 5% derates
(``route_timing.tcl``):

=======  ==================  ==================  =====================  ==============
Corner   Partition pins      Top registers       Interface registers    SRAM clock
         (ps)                (ps)                (ps)                   pins (ps)
=======  ==================  ==================  =====================  ==============
slow     246.9 to 250.0      470.7 to 489.5      472.2 to 486.0         483.7 to 491.6
fast     168.9 to 171.9      261.9 to 283.0      270.2 to 280.7         273.7 to 282.8
typical  196.7 to 199.7      338.5 to 357.8      344.4 to 355.1         350.2 to 357.6
=======  ==================  ==================  =====================  ==============

The spread at the partition pins is 3.2 ps at the slow corner (limit 30 ps), and the top's
registers spread over 18.8 ps. The routed partition clocks its own registers 181.7 to
239.0 ps behind its pin at the slow corner and 98.4 to 135.5 ps at the fast one, and its
port registers 201.3 to 219.0 ps and 107.4 to 125.3 ps (read from its routed database in
a session of its own). So at the slow corner every register and macro clock pin of the
block lies within 428.6 to 491.6 ps: 63.0 ps of skew against 120 ps, and 491.6 ps of
insertion against 650 ps. The fast corner gives 261.9 to 307.4 ps. The top's interface
registers lie at most 37.8 ps (slow) and 27.0 ps (fast) from the partitions' port
registers, against 60 ps. Run L, with a lag of 60 ps, had them up to 75 ps apart at the slow
corner, which is why the lag is 40 ps.

Global routing ends with no overflow, and detailed routing and both ECO rounds with no
violations. The layout has 22,269 cells without taps and fillers (3,700 um2), with 1,568
hold buffers from the tree and route steps and 26 from the ECO. The floorplan check passes
all 22 items. The picture is ``mlfq_demoter_routed.png`` (``make picture-routed-mlfq_demoter
PICTURE_ROUTED_RESOLUTION=0.22``), and ``mlfq_demoter_small.png`` is drawn at 0.52 um a pixel.

=============================================  ==========================================
File                                           Content
=============================================  ==========================================
``build/mlfq_demoter/final/mlfq_demoter.def``  written before parasitics are extracted
``build/mlfq_demoter/final/mlfq_demoter.gds``  with the partition's GDS of 12:11 merged in
``build/mlfq_demoter/final/mlfq_demoter.v``    without taps and fillers
=============================================  ==========================================

The SRAMs have no layout in the kit, so the merge leaves them empty
(``GDS_ALLOW_EMPTY = fake.*``).

Descriptor setup
----------------

The setup misses all lie on descriptor inputs at the slow corner, 82 of them by up to 4.5 ps
in run Q. In run N, on the flow's extraction, the path read (sign-off's reads within a few
ps of it)::

      524.6  524.6   clock network delay (propagated)     reference register, late
      544.2 1068.8 v input external delay                 380 + 650 - 485.8
       13.4 1082.2 v desc3_data[91] (in)
       24.6 1106.7 v input585/Y (BUFx6f_ASAP7_75t_L)
      217.0 1169.0   clock network delay (propagated)     partition pin, early
      -41.9 1097.1   library setup time
                      -9.8   slack (VIOLATED)

The descriptors leave the parser at 1,030 ps, and the partition takes them 952 ps after
its clock pin, less 30 ps of uncertainty, its 41.9 ps setup arc and the derates (39 ps on
the reference register, 31 ps on the partition pin). Meeting it needs the partition pins at
about 258 ps. On run J's database, an ECO that set them to 252.5 ps, over their budget,
left -6.7 ps, and no size of the port buffer did better than BUFx6f (-11.6 ps, against
-13.0 to -23.6 ps for BUFx2 to BUFx8). Run M took run L's placement through the tree and
routing again with a fourth delay cell at the port, which puts the partition pins at 270.0
to 272.7 ps on the flow's extraction, over their budget::

    timing: slow setup WNS -0.2 ps TNS -0.6 ps, hold WNS 28.7 ps TNS 0.0 ps
    timing: fast setup WNS 177.0 ps TNS 0.0 ps, hold WNS 8.6 ps TNS 0.0 ps
    clock: slow top registers 526.2 to 546.6 ps, mean 535.1 (skew 20.4)

Block-wide, that run stays within 452 to 547 ps at the slow corner (95 ps of skew). It is
not kept, because the partition pins break their budget. So the descriptor inputs meet only
if the partition's setup arc on ``desc_data`` falls by about 5 ps, as sign-off reads run Q,
or the top's share of the insertion grows by as much (the block-wide 650 ps would still
hold, with the partition's 239 ps). Runs L and N also missed setup on four result outputs,
by up to 5.9 ps, through the hold buffers that the fast corner asks for on the same outputs
(in run L, ``result2_data[2]`` passed five BUFx2 ahead of its port buffer and one after it,
265 ps in all). In run Q the results meet setup by 55.9 ps.

Run R let the flow's repairs use SLVT (8.5% of the cells, synthesis kept off it). The
descriptor port buffers became BUFx6f in SLVT, 4.2 ps faster, but the ``desc*_valid``
inputs then missed hold at the fast corner by 7.2 ps, and the round's hold buffers on them
cost 24 ps of their setup::

    fail setup/func/SS: -0.02404 ns (at least 0), desc3_valid to u_partition3/desc_valid; 19 of 10997 endpoints miss

Run R is not kept, and run Q was built again from the same inputs, with the same result.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Partition views
     - Stage reached
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cause and change
   * - H
     - old, 11:00
     - tree (trials)
     - not timed
     - not timed
     - not routed
     - not routed
     - trunk cells, table above
   * - I
     - 11:58 (tree)
     - routed
     - -128.6 slow
     - -36.6 slow
     - 32 edges, first route
     - 0
     - pins at 203 ps, hold buffers on descriptors; delay at the port and a register lag
   * - J
     - 11:58 (tree)
     - routed
     - -11.6 slow
     - +7.7 fast
     - not kept
     - 0
     - pins at 246 to 248 ps; chains ordered by leaf next
   * - K
     - 12:12 (routed)
     - routed, ECO
     - -80.9 slow
     - +11.6 fast
     - 1 edge
     - 0
     - a fast-only ECO put hold buffers on descriptors; ECO in one session of both corners
   * - L
     - 12:12 (routed)
     - final files
     - -11.3 slow
     - +8.0 fast
     - 0
     - 0
     - strip gap 12 um; interface registers up to 75 ps apart, lag to 40 ps
   * - M
     - 12:12 (routed)
     - routed, ECO (trial)
     - -0.2 slow
     - +8.6 fast
     - 0
     - 0
     - partition pins at 273 ps, over budget; not kept
   * - N
     - 12:12 (routed)
     - final files
     - -9.8 slow (sign-off -4.1)
     - +3.1 fast (sign-off -2.7)
     - 0
     - 0
     - sign-off's extraction reads 5 to 8 ps apart from the flow's; an ECO round on it
   * - O
     - 12:12 (routed)
     - ECO on sign-off's parasitics
     - -14.0 slow, before repair
     - -0.8 fast, before repair
     - 0
     - 0
     - pins at 256 ps there, a delay cell taken out; not kept
   * - P
     - 12:12 (routed)
     - final files
     - sign-off -3.5
     - sign-off -1.0
     - 0
     - 0
     - flow aims at 241 ps, 247 to 250 ps on sign-off's parasitics
   * - Q
     - 12:12 (routed)
     - final files after the round
     - sign-off -4.5
     - sign-off +0.1
     - 0
     - 0
     - final; descriptor setup open, the budget conflict above
   * - R
     - 12:12 (routed)
     - final files after the round (trial)
     - sign-off -24.0
     - sign-off +6.6
     - 0
     - 0
     - SLVT in the repairs; valid inputs trade hold for setup; not kept

Not checked
-----------

Sign-off ran its slack check on run Q, and its clock, electrical, routing, placement and
parasitics checks on the same layout; the whole sign-off has not run on these files. Flat
timing across the hierarchy, IR drop and the GDS against the database were not run. The partition's LEF of 12:12 and its GDS of 12:11 come from the same routed run, but
were not compared. Run I's overflow and hold are from the tree of that run before the
scan order and the ECO, and run J's overflow was not kept.
