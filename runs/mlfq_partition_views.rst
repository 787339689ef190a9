Partition views
===============

The top reads the partition through ``build/mlfq_partition/abstract/``: the LEF and one
Liberty view a corner (slow, fast, typical), each written by ``make abstract-mlfq_partition``
in a session of its own from the functional constraints without ``set_driving_cell``. Once
the partition is routed the views come from ``6_final`` with extracted parasitics, and
before that from ``4_cts``. ``ABSTRACT_SOURCE`` names another step.

A second arc on one result bit
------------------------------

Every set of views so far gave one bit of ``result_data`` a second arc from ``core_clk``
far slower than the first (bits 21, 15 and 19 in turn), while the partition's own database
timed the pin well within its budget. The first views of the 63% floorplan, from its clock
tree, showed it on three bits::

    result_data[23]  cell_rise 351.34 (first arc)   619.67 (second arc)
    result_data[15]  cell_rise 375.12               602.52
    result_data[4]   cell_rise 371.44               591.37

All other outputs had two arcs about 20 ps apart. In the database, in the views' own
session, the register behind ``result_data[23]`` was slow to rise::

    u_result.stage_data[95]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   slew 214.5   179.5 ^
    Net _01141_: loads _13812_/A (INVx1) and scan_out[6] (output port, 10.00 fF)

The flop was the last of scan chain 6. The stitch runs after the flow has buffered the
ports, so it joined the chain's last QN straight to ``scan_out[6]``. That net carried both
the result output's inverter and the scan port with its 10 fF load, and a weak SDFHx1 drove
it. The timing model cannot express a delay to one output that depends on the load of
another, and it gave the result bit an arc for the slow case. Which bits were hit changed
with every placement, because the chains end wherever the last flop of a strip lies.

``flow/common/scan_stitch.tcl`` now puts a BUFx2 between each scan port and the chain
(``scan_in_buffer_N`` and ``scan_out_buffer_N``), placed at the port's foot, and
``flow/common/scan_order.tcl`` keeps those buffers when it orders the chains again. No
register's QN reaches a port any more.

============================  ==========================  ==========================
Slow view                     Before (first 4_cts views)  After (6_final)
============================  ==========================  ==========================
result_data[23] arcs          351.3 and 619.7 ps          326.0 and 349.4 ps
Widest gap between arcs       268 ps (result_data[23])    32.6 ps (stat_ready)
Scan ports buffered           none by the stitch          all 16
============================  ==========================  ==========================

The fast view's widest gap is 16.2 ps and the typical view's 22.9 ps, both on
``stat_ready``.

Not checked
-----------

The second arc of each output was not traced to its cause inside the timing model; it
stays within 35 ps of the first on every pin. The top was not timed on these views here.
