Extraction against sign-off's parasitics
========================================

The block's clock trunk was known to read about 3% slower on sign-off's parasitics than on
the flow's extraction, which is why ``CLOCK_PARTITION_LIMIT`` aims the routed partition
pins at 241 ps. The suspected cause was that the flow's extraction gives vias no
resistance, since the kit's technology LEF has none and sign-off sets each cut layer's
resistance itself before it extracts. This record measures the two extractions net by
net on the block's last sign-off layout (run Q, layout commit 7766b43) and finds that
the vias are not the cause.

What was compared
-----------------

Sign-off extracts run Q once, in OpenROAD, with the platform's ``rcx_patterns.rules`` and
the cut layers set to 17.2 ohm (V1 to V3), 11.8 (V4, V5), 8.2 (V6, V7) and 6.3 (V8, V9).
Its ``SS.spef``, ``FF.spef`` and ``TT.spef`` are the same file byte for byte, so each corner
gets one extraction, as in the flow. The flow's extraction was repeated outside the
flow on run Q's DEF, with the LEFs and slow libraries of the block's configuration, in the
layout tool::

    read_liberty ...; read_lef ...; read_def mlfq_demoter.def
    source $PLATFORM_DIR/setRC.tcl
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $PLATFORM_DIR/rcx_patterns.rules
    write_spef flow.spef

The same session was also run in OpenROAD, and in the layout tool with further settings.
``scripts/spef_compare.py`` compared each result with sign-off's ``SS.spef`` and gave the
ratio of the flow to sign-off for each net: total capacitance, total resistance, and for
each sink the resistance from the driver and the Elmore delay, with coupling capacitance
taken as grounded::

    python3 scripts/spef_compare.py SS.spef flow.spef \
        --group 'clock=core_clk,clock_*,clknet_*' \
        --group 'trunk=core_clk,clock_root_delay*,clock_trunk_*,clock_tap_partition*' \
        --group 'descriptor=desc*_data*,u_partition*:desc_data*' --detail 'clock_trunk_*'

The clock group holds every net of ``core_clk`` and ``mgmt_clk`` (745), the trunk group
the 19 nets from the port to the partition clock pins, and the descriptor group the 1,152
nets from the ``desc*_data`` ports to the partitions' ``desc_data`` pins. Both files hold
23,642 nets. The 88 nets that have no routed wire are in neither.

The partition clock pins were then timed with each SPEF at the slow corner, in OpenROAD on
run Q's DEF with the block's ``SLOW_LIB_FILES`` and ``constraints/mlfq_demoter_func.sdc``
read after ``set ::clock_tree_built 1``. The layout tool's timer gave the same arrivals to
within 0.1 ps.

Cause
-----

The vias already have the kit's resistance in every extraction of the flow. The lines
``set_layer_rc -via`` of the platform's ``setRC.tcl`` set the cut layers' resistance on the
technology, in the layout tool and in OpenROAD alike, and the flow sources that file
before each extraction (``route_load.tcl``, ``abstract.tcl``, and ``load_design`` ahead of
``report_timing.tcl`` and the final report). Setting the cut layers again to sign-off's
figures left the flow's SPEF unchanged byte for byte. Via resistance does matter: with the
cut layers at 0 the layout tool's resistance falls to 0.42 of sign-off's on the median
net. The rules file is the same file in both, and the corner is not a cause either.

The difference comes from the extraction engine. OpenROAD's extractor, run on the same
DEF with the flow's own session, reproduced sign-off's ``SS.spef`` byte for byte apart
from its date line. The layout tool has an extractor of its own, and with the same rules
and the same layer and via figures its result differs from OpenROAD's in three ways:

* It gives about 1.8% less resistance on nearly every net.
* It gives 15% more capacitance on the median net, most nets being short, and 8% to 11%
  less coupling between the long parallel wires of the trunk.
* It spreads a long wire's capacitance along the wire. In sign-off's file every long
  straight wire of the trunk is one resistor of 550 to 590 ohm, with all of its coupling on
  the node at its far end. On ``clock_trunk_feed2_net`` that is 3.77 fF behind 554 ohm,
  where the layout tool has 14 pieces with the coupling shared among them. The Elmore delay to the next stage is
  3.52 ps on sign-off's file and 2.32 ps on the flow's.

No option of ``extract_parasitics`` in the layout tool brought it closer. ``-max_res``,
``-cc_model 10 -context_depth 5`` and ``-coupling_threshold 0.1`` changed no ratio by
more than 0.02,
``-lef_res`` raised the resistance to 1.07 of sign-off's, and none of the layout tool's
older extraction engines matched either. The flow's settings therefore already agreed with
sign-off's, and no setting could close the gap.

Results
-------

Rising arrival at each partition clock pin in ps, slow corner, late, without the 5%
derates and, in brackets, with them:

====================================  =============  =============  =============  =============
Parasitics                            u_partition0   u_partition1   u_partition2   u_partition3
====================================  =============  =============  =============  =============
sign-off's ``SS.spef``                263.0 (276.2)  263.3 (276.5)  261.2 (274.2)  260.1 (273.1)
the flow's extraction                 255.2 (268.0)  255.2 (268.0)  253.6 (266.3)  253.0 (265.7)
the flow's, cut layers set again      255.2 (268.0)  255.2 (268.0)  253.6 (266.3)  253.0 (265.7)
OpenROAD's extractor, same session    263.0 (276.2)  263.3 (276.5)  261.2 (274.2)  260.1 (273.1)
====================================  =============  =============  =============  =============

The last two rows were not timed again, because their SPEF files are those of the rows
above them byte for byte. Sign-off reads the pins 7.1 to 8.1 ps (2.8% to 3.2%) later. On
``u_partition0`` the whole difference lies on the seven inverter stages of the trunk from
``clock_trunk_feed1`` to ``clock_tap_partition0``, 0.2 to 1.9 ps each, and the delay cells
at the port differ by less than 0.1 ps.

Ratio of the flow's extraction to sign-off's, median and range over the nets (over the
sinks for the Elmore delay). Setting the cut layers again gave the same figures, and
OpenROAD's extractor gave 1.000 in every cell.

==================  ======  =======================  =======================  =======================
Nets                Count   Capacitance              Resistance               Elmore delay
==================  ======  =======================  =======================  =======================
trunk               19      1.013 (0.888 to 1.290)   0.988 (0.975 to 0.994)   0.931 (0.626 to 1.297)
all clock           745     1.130 (0.888 to 1.709)   0.982 (0.956 to 0.996)   1.107 (0.626 to 1.758)
descriptor          1,152   1.019 (0.911 to 1.214)   0.986 (0.975 to 0.997)   1.023 (0.889 to 1.190)
all                 23,642  1.147 (0.749 to 2.592)   0.982 (0.926 to 1.002)   not computed
==================  ======  =======================  =======================  =======================

On the trunk, 18 of the 19 nets differ by more than 1% in capacitance or resistance, and
so do 1,025 of the 1,152 descriptor nets. The largest trunk nets read 8% to 11% less
capacitance in the flow (``clock_trunk_feed3_net`` 6.87 against 7.63 fF,
``clock_trunk_pair0_net`` 11.64 against 13.10 fF) and a third less Elmore delay.

Differences well above 1% remained on the clock and descriptor nets, so the flow needed
either an ECO round on sign-off's own parasitics after every routed layout, or an
extraction that matches sign-off's.

Fix
---

Every extraction of a routed layout in the flow now runs in OpenROAD
(``flow/common/extract.tcl``, from ``flow/common/extract_load.tcl``). The layout tool's
session writes its database as DEF, the extractor reads the DEF with the platform's
``setRC.tcl`` and rules file, and the session reads the SPEF back at every corner. This
serves the block's routed ECO and route timing, the timing reports of both levels, the
partition's views for the block and the hand-off views. The ECO round on sign-off's
parasitics, with its slack-only sign-off run in the middle of ``make signoff`` and CI, is
gone. The project's own checks extract the final DEF the same way.

After the fix, the block's first routed layout of the centred clock plan (routing run 8 of
the closure, commit 30f4b16 with the clock limit at 356 ps) was extracted by the flow's
final report and by a sign-off run (``--only slack,electrical``), and the two files were
compared with the same script. The layout tool's own extraction of that layout, which
the flow's final step still writes, is shown for comparison.

==================  ======  =======================  =======================  =======================
Nets                Count   Flow (OpenROAD) / sign-off, median (range), C, R and Elmore delay
==================  ======  =======================================================================
trunk               25      1.0000 (1.0000 to 1.0000) for C, R, driver-to-sink R and Elmore delay
all clock           710     1.0000 (1.0000 to 1.0000)
descriptor          1,152   1.0000 (1.0000 to 1.0000)
==================  ======  =======================================================================

==================  ======  =======================  =======================  =======================
Nets                Count   Capacitance              Resistance               Elmore delay
==================  ======  =======================  =======================  =======================
trunk, own          25      1.092 (0.887 to 1.265)   0.988 (0.974 to 0.994)   1.000 (0.595 to 1.534)
clock, own          710     1.125 (0.887 to 1.540)   0.983 (0.923 to 0.996)   1.099 (0.595 to 1.621)
descriptor, own     1,152   1.033 (0.910 to 1.195)   0.982 (0.978 to 0.996)   1.044 (0.885 to 1.215)
==================  ======  =======================  =======================  =======================

The second table is the layout tool's own extractor against sign-off's on the same layout
(25 of 25 trunk nets and 1,147 of 1,152 descriptor nets beyond 1%). With the flow's
extraction equal to sign-off's, the flow's routed timing and sign-off's agree: on that
layout the flow's route timing read setup -4.9 ps and hold +5.4 ps, and sign-off -4.3 ps
and +5.4 ps, on the same descriptor and hold paths.

The own checks' extraction
--------------------------

``scripts/layout_views.tcl`` extracted the final DEF without sourcing ``setRC.tcl``. The
cut layers then had no figure from the platform, and the same session gave resistance
1.35 times the flow's on the median net (1.01 to 1.60), with the same capacitance, and
put the partition pins at 261.4 to 263.7 ps. The earlier comparison of that extraction
with the flow's, on the partition, named only the total capacitance. The script now sources
``setRC.tcl`` and runs in OpenROAD, as the flow's extraction does.

Not checked
-----------

* Timing at the fast and typical corners, and hold. Only the slow corner's clock arrivals
  were taken.
* The partition's own extraction. Only the block's DEF was extracted.
* The flow's extraction from its own database. The DEF was extracted here.
* The records' 246.9 to 250.0 ps at the partition pins by the flow's timer against the
  253.0 to 255.2 ps here with the flow's extraction of run Q were not traced here. The own
  clock check's record (Own checks on the routed layouts, Clocks) shows that the flow's
  figure is the midpoint of the early and late arrivals, about 14 ps under the late one.
* The partition's extraction was not compared file against file. It takes the same
  script as the block's.
