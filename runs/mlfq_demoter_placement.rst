Demoter block: floorplan and placement
======================================

These runs place the block top (``make place-mlfq_demoter``) with the partition as a
hardened block, read from its LEF and Liberty views. Timing is at the slow corner with
placement parasitics and ideal clocks. Hold is read at the fast corner before any hold
repair, so it says little until the clock tree is built.

Runs A and B came before the partition had views. They used a placeholder abstract of the
plan's first estimate (105.1 x 172.3 um, descriptor pins on the north edge, every other pin
on the south edge, supply pins on M6) with invented timing arcs: 450 ps of setup on the
descriptor pins and 420 ps from the clock to the result pins. Their slacks on partition pins
mean nothing, and they are kept for what they showed about the floorplan. Runs C to F used
the partition's own views, written from its placed database.

A: port buffers in the strip
----------------------------

The first floorplan had the partitions flush with the north edge of the core, with no rows
above them. The flow puts a buffer on every port, and the descriptor buffers could only go
into the south strip. Each descriptor net then ran from the north pin down to the strip and
back up to the partition pin, some 350 um, and the slew limit failed at every one of them::

    [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 580 driver(s)
    or their loads, such as desc0_data[0].

A buffer at each port is a sign-off rule, so the port buffers stay. The fix is a band of rows
4.32 um tall above the partitions (``NORTH_BAND``, 2 um of it halo), so that each descriptor
buffer sits between its pin and the partition pin below it. The same change added setup
repair after detailed placement (``place_repair.tcl``), since the stock placement step only
repairs slew and capacitance.

B: placeholder with the band
----------------------------

The slew warnings were gone, and the descriptor nets were a few um long. The only failing
endpoints were result ports, on the placeholder's 420 ps arc, and the top's own worst path
(a binner counter) had 36 ps to spare.

C and D: the partition's views
------------------------------

With the partition's views the block is 449.2 x 231.1 um (1.94:1), with channels of
10.42 um. The outline, partition positions and pins followed the new LEF (103.6 x 166.3 um)
without any change to the scripts::

    outline: 4 partitions of 103.626 x 166.32 um
    outline: die 449.226 x 231.120 um (1.94:1), channels 10.422 um, partitions from y 58.176 um
    pins: 145 descriptor pins above and 25 result pins below u_partition0

In both runs only four endpoints fail, one result bit of each partition, and the cause lies
in the partition's slow view. Run C used the views written at 10:23 and failed on
``result*_data[21]``, run D the views written at 10:32 and failed on ``result*_data[15]``.
The view gives those pins a second clock-to-output arc that is far slower than the first
(381 to 499 ps against 170 to 208 ps for bit 21), while the partition's own placed database
times the same pin at 239 ps (bit 15, the P12 register, an inverter and the port buffer)::

    Startpoint: u_partition1 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: result1_data[15] (output port clocked by core_clk)
      425.3  425.3 v u_partition1/result_data[15] (mlfq_partition)
       30.2  455.7 v rebuffer2806/Y (BUFx6f_ASAP7_75t_L)
       31.3  498.8 v output743/Y (BUFx12f_ASAP7_75t_L)
              447.0   data required time
              -54.6   slack (VIOLATED)

The top's own share of that path is 76 ps (two buffers and 58 um of wire across the strip),
against the 50 ps of top wire that the budget allows. With the partition's own 239 ps the
path would have 131 ps of slack. Everything else meets in run D. The descriptor paths have
256 ps of slack, the partition interface into the top's capture registers 231 ps, the SRAM
write data 140 ps, and the crossing from the register port into the register file 146 ps of
its 952 ps bound. The worst path inside the top is the epoch scan's 40-bit running sum
(55.7 ps).

No SLVT cell is used. Hold is -5.9 ps at the fast corner on an SRAM chip enable, which the
hold repair after the clock tree is meant to take.

E: a first clock tree
---------------------

Run E took run D's placement through the stock clock tree step, outside make, to try the
constraints' second reading. The hook read them again on the built tree and took the
neighbours' offset from the measured insertion, as intended::

    constraints: core_clk mean insertion 835.9 475.4 ps, input offset 0.0 ps, output offset 174.6 ps

The tree itself is not usable. Its latency is 750 to 856 ps, over the block's 650 ps, and the
four leaf nets that end on the partitions' clock pins have a slew of 1,198 ps against a limit
of 320 ps. The partition's views are written from its placed database, before its own tree,
so their ``core_clk`` pin carries every flop of the partition (1,775 fF in the slow view).
The top's tree has to wait for views written from the partition's built tree. That is
probably also why the views' slow second arcs exist, but it was not shown. Hold repair
inserted 4,378 buffers and still left -199.6 ps on the result ports at the fast corner.

F: result buffers under the partition pins
------------------------------------------

In run D the top's share of the failing result path was 76 ps, against 50 ps in the budget:
the port buffer sat at the south pin, and repair added a second buffer at the partition pin
to drive the wire across the strip. Run F moves each result port's buffer right under its
partition pin before the setup repair (``place_repair.tcl``), so that the partition drives a
short stub and one buffer drives the 58 um to the pin. The share fell to 55 ps::

      425.0  425.0 v u_partition3/result_data[15] (mlfq_partition)
       30.8  455.9 v output793/Y (BUFx6f_ASAP7_75t_L)
       23.8  479.7 v result3_data[15] (out)
              -32.7   slack (VIOLATED)

The four failing endpoints are still the view's slow arc on ``result*_data[15]``. The worst
paths inside the top are the epoch scan's 40-bit running sum (``u_epoch_scan.bin_count`` to
``u_epoch_scan.running_sum[159]``, +30.7 ps, a carry chain of 17 cells), the epoch timer's
limit compare (``u_epoch_timer.at_limit``, +51.0 ps) and the 32-bit saturating counters of the
binner and the drop counts (+63.1 ps and more).

G: a lower placement density
----------------------------

A global route of run F's placement (not through make) left 33 gcell edges over capacity,
one or two tracks each, on M2, M4 and M6. They lay in the strip just above and beside the
SRAM pairs, where the placer had packed the binner and scan logic around the SRAM pins at a
density of 0.60. A strip gap of 14 um in place of 10 left the count at 33, so the gap went
back to 10 um. ``PLACE_DENSITY`` 0.45 spread that logic and halved the overflow, to 16 edges,
for 5.6 ps on the worst path inside the top (the running sum, now +25.1 ps)::

    [INFO GRT-9038] Overflow: 16 tracks on 16 gcell edges, 0 edges short of tracks.

The partition's views were written again at 10:43 for this run, and this time
``result_data[19]`` had the slow second arc (460 ps beside 172 ps), where the partition's own
database gives 295 ps. Its P12 flop also starts a long scan hop (16.8 fF on its output).
The four ``result*_data[19]`` ports fail by 105 ps, and every other endpoint meets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Partition views
     - Setup WNS (ps)
     - TNS (ps)
     - Failing endpoints
     - Hold WNS (ps)
     - Overflow
     - Cells
   * - A
     - placeholder
     - -229.4
     - -136,612
     - not kept
     - -11.5
     - not kept
     - not kept
   * - B
     - placeholder
     - -45.9
     - -3,958
     - 100 (result ports)
     - -11.2
     - 0.099
     - 18,419, 2,869 um2
   * - C
     - 10:23
     - -107.0
     - -426.6
     - 4 (``result*_data[21]``)
     - -5.6
     - 0.100
     - 17,949, 3,238 um2
   * - D
     - 10:32
     - -54.6
     - -203.2
     - 4 (``result*_data[15]``)
     - -5.9
     - 0.099
     - 17,994, 3,243 um2
   * - E (tree)
     - 10:32
     - -54.9
     - -246.4
     - 6
     - -199.6 (after repair)
     - not kept
     - 22,973, 3,684 um2
   * - F
     - 10:32
     - -32.7
     - -130.6
     - 4 (``result*_data[15]``)
     - -5.9
     - 0.099
     - 17,985, 3,240 um2
   * - G
     - 10:43
     - -105.4
     - -420.9
     - 4 (``result*_data[19]``)
     - -4.5
     - 0.099
     - 17,934, 3,240 um2

Cell counts leave out the taps. Run A had no setup repair at placement, so its figures
show the floorplan fault and the missing repair together.

Not checked
-----------

No clock tree has been built on views that come from the partition's own tree, so the port
budgets with the insertion offset and hold are not judged yet. The partition's fast view was
not read arc by arc. Global routing was tried outside make (runs F and G), and detailed
routing, DRC and IR drop are not run yet.
