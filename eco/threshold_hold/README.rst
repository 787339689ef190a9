Threshold hold ECO
==================

Release 1.1 adds the threshold hold (Kumara-MLFQ demoter specification,
Threshold hold) to the routed block of release 1.0. The released RTL, model,
testbench, constraints and flow stay as they are. This folder holds the change
as patches, which ``make eco-src`` applies in this order to a copy of the
sources in ``build/mlfq_demoter_eco/src/``:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Patch
     - Change
   * - rtl.patch
     - The hold bit in the register file (CONTROL bit 1) and set pending in
       STATUS bit 18. The scan samples the hold at the broadcast's first edge
       into held_sample and gates broadcast_valid with it, and keeps
       set_pending.
   * - model.patch
     - The reference model's hold, sample and set pending.
   * - tb.patch
     - The hold in the second part of the register port run, after a core
       reset, and its vectors' generator. The testbench reads the vectors of
       the copy that holds it.

``runs.txt`` names the runs whose vectors the patched generator writes into the
copy. ``make eco-synth`` synthesizes the patched RTL, which is the reference of
the ECO's equivalence and the RTL that the ECO's sign-off reads
(``signoff/mlfq_demoter_eco.toml``).

The layout
----------

``flow/eco/threshold_hold.tcl`` makes the change on a copy of release 1.0's
final database (``make eco-layout``), and ``make eco-final`` writes the final
report, DEF, netlist and GDS into ``build/mlfq_demoter_eco/final/``. The script
finds every net that it joins by query and stops when the netlist around it is
not as expected. It adds these cells and changes no existing cell:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Cells
     - Masters
     - Function
   * - u_regfile.threshold_hold, u_epoch_scan.held_sample,
       u_epoch_scan.set_pending
     - SDFHx1 (LVT)
     - the three new registers, as scan flops
   * - eco_hold_next, eco_hold_out, eco_wdata_out
     - AO32x1 or AO22x1, 2 x INVx1
     - the hold, loaded from write data bit 1 on the CONTROL write enable
       that sweep_enable uses, and cleared in reset (AO22x1 where synthesis
       has already joined sweep_enable's keep terms, as in release 2.0)
   * - eco_position_decode, eco_first, eco_first_out
     - AND5x1, AND2x2, INVx1
     - the broadcast's first cycle: the broadcast phase at position 0
   * - eco_sent, eco_sample_next, eco_broadcast_gate
     - AO22x1, INVx1, AND2x2
     - the hold in the first cycle and its sample in the other 27, and the
       gate on the old broadcast_valid, whose three loads move behind it
   * - eco_pending_out, eco_pending_term, eco_pending_next
     - INVx1, AO22x1, AND2x2
     - set pending, set by a broadcast that is sent and cleared at the
       scan's start
   * - eco_address_high, eco_address_middle, eco_address_low,
       eco_address_2, eco_address_3, eco_control_decode, eco_status_decode
     - 2 x AND5x1, AND4x1, 2 x INVx1, 2 x AND5x1
     - the read addresses of CONTROL (0x0008) and STATUS (0x0004)
   * - eco_read_control, eco_read_status
     - 2 x AO21x1
     - CONTROL bit 1 and STATUS bit 18 into the held read data, which read 0
       there in release 1.0

The cells are placed at the mean place of the cells that they join, and only
they are legalized. Each new register is clocked by the nearest leaf buffer of
core_clk's register tree, and the three are stitched into the two scan chains
that hold sweep_enable and the scan's phase register. The nets that the change
creates or whose pins it changes are routed again, and the rows are filled
again.

While the router runs, every other net is marked special, so that the router
keeps its wiring as it is, and is released afterwards. The router otherwise
rips up and reroutes neighbouring nets to clear its own violations, which moved
80 of them on release 2.0's block. The nets whose M1, M2 or V1 wiring crosses a
new cell stay free, because the cell's pins need that room, and the router
moves only those that are in the way.
