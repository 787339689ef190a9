Block power grid
================

The block's whole sign-off (Block sign-off) failed static IR drop with 6.91% (48.4 mV) on
VDD at u_partition0 and 6.50% (45.5 mV) on VSS at u_partition3, against the top's 2.0% of
0.7 V. Each partition draws 145.6 mW in its own sign-off run, 0.21 A a rail. This record
finds where that drop arose and replaces the top grid over the partitions.

Cause
-----

The drop analysis takes a hardened block's current from the midpoint of each of its supply
pin shapes, and joins those points inside the block. The partition's pins are 24 M6 straps
a rail across its width, so its whole current enters the top grid on its centre line, and
the partition's own straps do not spread it. The failing run's current file shows this. In
u_partition3 the V6 arrays under the M7 strap beside the centre line carried 17 mA each at
the six pins that lie under an M8 strap, against 1.1 mA on the average of the partition's
192 arrays, and M8 segments over the partitions carried up to 18 mA. M9 carried no current
along its length, because sign-off feeds it over the whole of it.

The layout tool's drop analysis of the failing layout, with the kit's extraction
resistances and M7's value on M8 and M9, gave the same 6.91% and 6.50%. Making one layer
ideal at a time in that analysis shows what binds:

=========================================  ===========  ===========
Layout tool's analysis, first grid         VDD worst    VSS worst
=========================================  ===========  ===========
as drawn                                   6.91%        6.50%
V6, V7 and V8 without resistance           6.38%        5.96%
M8 without resistance                      5.24%        4.85%
M7 without resistance                      4.77%        3.86%
partition M6 pins without resistance       0.99%        1.07%
=========================================  ===========  ===========

With ideal pins the current spreads over the partition's width and the first grid would
pass, so the drop lies in bringing the current from the grid's straps to the centre line.

The first grid was drawn from the core edge. The nearest M7 strap lay up to 2.3 um from a
partition's centre line, which adds that much M6 pin (1.32 ohm/um) to each of its 24
paths, M8 lay every 21.6 um, and an M9 strap up to 10.8 um from the centre line along M8.
Changing one part of the grid at a time on the floorplan, in the same analysis with the
partitions' and SRAMs' sign-off power, gave the share of each part:

=============================================  ===========  ===========
Grid over the partitions                       VDD worst    VSS worst
=============================================  ===========  ===========
first grid                                     6.91%        6.50%
M7 pair on the centre line                     4.90%        6.49%
M7 and M9 pairs on it, M8 every 10.8 um        1.42%        1.65%
M7 as the core grid, M9 pair, M8 every 5.4 um  3.58%        2.90%
M7 pair, M9 as before, M8 every 5.4 um         1.82%        1.99%
M7 and M9 pairs on it, M8 every 5.4 um         0.85%        0.96%
=============================================  ===========  ===========

Every part counts. With M8 every 10.8 um, as Kumara-MLFQ demoter architecture (Floorplan)
proposed, even M7 and M9 on the centre line left VSS at 1.65%, above the 1.5% aimed at.
Adding M8 straps to the partitions' macro grid, interleaved with the core grid's, does not
give that pitch: the macro grid took the core grid's M8 off the partitions, the pitch
stayed at 21.6 um, and VDD rose to 7.53%.

Fix
---

The block's power grid script now draws the grid over the partitions from the partitions
themselves. A macro grid puts the M7 straps at the core grid's 10.8 um pitch from each
partition's own edge, with a VSS and VDD pair (0.072 um apart) astride its centre line.
M8 straps of 1.6 um, 1.0 um apart, run at 5.4 um, a pair on each pair of the partitions' M6
pins. M9 straps of 1.6 um repeat at a quarter of the partition pitch (24.48 um), with a
pair astride each centre line. The script reads the pitch and centre line from the placed
partitions. Each pin's current then rises through V6 (28 cuts), about 0.3 um of M7, V7
(147 cuts) and V8 (196 cuts), about 0.6 ohm, or 25 mOhm for the 24 pins of a rail. The
sizing is derived in the specification (Power plan). M7 keeps its pitch and its number of
straps over the partitions, and M8 and M9 carry no signals.

The analysis merges nodes that lie closer than its node pitch, so the result moves with
small shifts of the straps. In the layout tool's analysis on the floorplan, with the VDD
strap 40 nm to the right of its place, VDD rose to 1.36%, and with the VSS strap 48 nm to
the left, VSS rose to 1.47%. Both stay below 1.5%.

The block was built again from the floorplan with the new grid (``make THREADS=4
final-mlfq_demoter``). Sign-off judged its final files with ``--only ir`` and with
``--only grid,routing``, each on four threads:

::

    FAIL  ir           2 of 4 items passed, 427 s
            fail pending/drop/VDD: nothing fails under the pending row mlfq_demoter:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row mlfq_demoter:ir:drop/VSS: remove the row
    PASS  grid         7 of 7 items passed, 128 s
    PASS  routing      6 of 6 items passed, 232 s

The items of the ir and routing checks in their reports:

::

    drop/VDD  pass  0.85414 % (at most 2), 5.98 mV at u_partition2 (241.524, 124.557)
    drop/VSS  pass  0.95529 % (at most 2), 6.69 mV at u_partition2 (241.524, 124.173)
    opens     pass  0 of 23604 signal nets open
    rules     pass  0 violations
    shorts    pass  0 shorts

The ir run counted 621 mW in all, as the first grid's did.

=======================================================  ==============  ==============
Run                                                      VDD             VSS
=======================================================  ==============  ==============
the block's whole sign-off (first grid)                  6.91%, 48.4 mV  6.50%, 45.5 mV
                                                         u_partition0    u_partition3
the block's ir run on the grid of this record            0.85%, 5.98 mV  0.96%, 6.69 mV
                                                         u_partition2    u_partition2
=======================================================  ==============  ==============

All four partitions lie within 0.1 mV of each other on each rail. With the partition's own
0.61%, the block's drop is about 1.6% of the 3% per rail.

Global routing of the rebuilt block had no overflow on any layer (M7 at 1.8% of its
capacity), as with the first grid (Demoter block: clock tree and routing, run Q), and the
router's checker found no violation in sign-off's routing check.

==========================================  ==============  ==============
Routing figure                              first grid      this record
==========================================  ==============  ==============
signal wire on M7                           8,014 um        7,386 um
signal wire, all layers                     224,208 um      223,904 um
signal vias                                 237,893         236,963
router violations                           0               0
==========================================  ==============  ==============

The first grid's figures are those of the block's whole sign-off. This block was built
again from the floorplan, so placement, the clock tree and routing differ as well as the
grid, and the change on M7 is not the grid's alone.

Sign-off's ``--only drc`` on the same final files, on four threads, passed:

::

    PASS  drc          3 of 3 items passed, 2931 s
            note: the deck ran on 156 of the die's 780 windows; --seed draws others
            note: 141855 markers lie in 16 rules that stock blocks break too, and are not judged

The markers that are not judged rose from 85,354 with the first grid. 75,267 of them are
V7.M8.AUX.2, a rule on V7 arrays under M8 straps, and M8 now has four times as
many straps.

Not checked
-----------

The ir run failed on its two ``signoff/pending`` rows for the drop, since nothing fails
under them any more; they must be removed. The ir check takes each partition's power from
the partition's own sign-off report. Without that report beside the layout it gave the
partitions no power and passed at 0.65% with no note, so the run above had the partition's
sign-off report in place (145.6 mW a partition, 621 mW in all). The deck ran on a fifth
of the die's windows only. The rebuilt block was not judged on timing, equivalence, LVS or
the other checks, and the whole sign-off was not run. The partition's own grid and drop
are unchanged.
