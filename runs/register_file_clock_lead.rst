Register file clock lead on the routed layouts
==============================================

The own clock check now takes, for every register file, the lead of ``wclk`` over
``rclk`` (the ``rclk`` arrival minus the ``wclk`` arrival, the larger of the late and the
early analysis) and fails above 10 ps. It also reports the delay from each pin's clock
gate to the pin. This record runs it on two routed blocks without rebuilding them:
release 2.0's block on the gated partition (record Block on the gated partition) and
release 1.0's block, whose partition has no gates. The check extracted each level's final
DEF into its own build folder and read the final netlists, with the partition's views of
the same build. Its figures are arrivals of the rising edge before derate.

The partition alone was timed as well, with its functional constraints from its own
clock port, in a session of the same arrival script (``clock_arrivals.tcl``) at each
corner. Its leads equal those of the partition copies in the block within 0.1 ps, because
the lead depends only on the partition's own tree below the common clock pin.

Leads
-----

======================  ======  =============================  =============  ==============
Layout                  Corner  Worst lead, ps (late / early)  Macro          All macros, ps
======================  ======  =============================  =============  ==============
Release 2.0, block      slow    0.9 (0.8 / 0.9)                way 6, bank 0  -3.1 to 0.9
Release 2.0, block      fast    0.5 (0.5 / 0.5)                way 6, bank 0  -1.7 to 0.5
Release 2.0, partition  slow    0.9 (0.8 / 0.9)                way 6, bank 0  -3.1 to 0.9
Release 2.0, partition  fast    0.5 (0.5 / 0.5)                way 6, bank 0  -1.7 to 0.5
Release 1.0, block      slow    4.4 (1.0 / 4.4)                way 2, bank 0  -14.0 to 4.4
Release 1.0, block      fast    6.1 (5.3 / 6.1)                way 2, bank 0  -8.6 to 6.1
Release 1.0, partition  slow    4.3 (0.9 / 4.3)                way 2, bank 0  -14.0 to 4.3
Release 1.0, partition  fast    6.1 (5.3 / 6.1)                way 2, bank 0  -8.6 to 6.1
======================  ======  =============================  =============  ==============

A macro is ``u_table.g_way[W].g_bank[B].u_sram.u_macro``, and in the block the same macro
is the worst in all four partition copies. The functional and the shift mode give the same
figures. Release 2.0 passes at both corners with more than 9 ps to spare, and ``wclk``
leads by less than 1 ps anywhere. In release 1.0's layout, the late analysis alone gives
1.3 ps at the slow corner (way 2, bank 1) and 5.3 ps at the fast corner, the figures that
the specification quotes. The early analysis reads more at way 2, bank 0, so the check's
figure for that layout is 4.4 and 6.1 ps.

Check output at the slow corner of release 2.0::

    clocks: func slow: wclk over rclk: 80 register files, -3.1 to 0.9 ps, worst by block u_partition0 0.9, u_partition1 0.9, u_partition2 0.9, u_partition3 0.9
    clocks: func slow: wclk over rclk            0.9 ps, limit 10  ok (u_partition2/u_table.g_way[6].g_bank[0].u_sram.u_macro, late 0.8, early 0.9)

With ``--write-lead 0.5`` on the same layout the check failed, with 12 register files over
the limit at the slow corner and none at the fast corner.

Gate to macro pin
-----------------

The delay is the arrival at the macro pin minus the arrival at the clock pin (``CLK``) of
the gate that the timer session found in front of it. It covers the gate, the
``BUFx12f`` beside the pin and their wires. Every one of the 160 pins of the block was
traced to its own ``u_read_gate.u_cell`` or ``u_write_gate.u_cell``. The partition alone
gives the same figures within 0.1 ps.

====  ======  ============================================  ==================
Pins  Corner  Late analysis, ps                             Early analysis, ps
====  ======  ============================================  ==================
rclk  slow    75.4 (way 3, bank 1) to 82.0 (way 1, bank 0)  68.9 to 74.6
wclk  slow    76.5 (way 3, bank 1) to 83.7 (way 1, bank 1)  70.1 to 76.3
rclk  fast    38.5 to 41.9                                  36.1 to 39.3
wclk  fast    39.0 to 42.8                                  36.7 to 40.3
====  ======  ============================================  ==================

These are the figures of the partition's record (75.4 to 83.7 ps at the slow corner). They
are the whole delay from the gate, not the delay over the buffer stage that the gate
replaced, which the specification budgets at 35 ps. That difference needs the release 1.0
stage above each macro's leaf buffer, which this record did not measure.

Not checked
-----------

Neither layout was rebuilt, and no sign-off ran. The ECO's layout of release 1.1 was not
run with the new rule.
