Block clock centred on the neighbours' 650 ps
=============================================

The block's first pass clocked the partition pins at 246.9 to 250.0 ps, inside the 250 ps
that the first plan gave the top, and the top's registers at a mean M of 478.6 ps (run Q,
``runs/mlfq_demoter_routing.rst``). Because the parser launches descriptors at 650 ps +
380 ps, 82 descriptor inputs missed setup by up to 4.5 ps in sign-off. The clock plan of the
specification now centres the block's registers on 650 ps (Clock plan, and review findings
S2, C1 and C2): every sink at most 609 ps before derate, the latest partition pin at most
360 ps, the partition's own tree at most 245 ps.

The runs below rebuilt the block from the clock tree (or from synthesis where the
constraints or the partition's views changed) with the routed partition of the first pass,
at 8 threads. Each was judged by the flow's routed timing, a session a corner
(``make timing-route-mlfq_demoter``), and by ``signoff run signoff/mlfq_demoter.toml --only
slack,electrical`` on its final files.

Runs
----

Run 1 moved the partition pins to 365 ps on placement estimates with the delay chain at the
port common to the trunk and the register tree. The register tree, 430 ps long from the
port, then sat at 608.7 ps on average on placement, so its latest registers would pass
609 ps. From run 2 on, the register tree taps the chain earlier where the whole chain would
make it late, and its lag behind the partitions' own registers is at most 15 ps instead of
40 ps.

Run 3 routed with the pins tuned to 350 ps by the routed ECO. The flow read setup +5.2 ps
and hold +8.8 ps with M at 562.5 ps. Sign-off passed slack (+13.0 ps, +7.9 ps) but failed
``electrical``: 109 scan-enable pins behind one placement-repair buffer had a slew of 341 ps
against 320 ps::

    fail slew/func/SS: 109 pins over; worst g_partition[2].u_intake.u_parity_counter.count[4]$_SDFF_PP0_/SE 0.3411 ns (at most 0.32)

Runs 4 to 7 added ``repair_design`` to the routed ECO. It found nothing until the scan
controls were freed during the repair, because the functional constraints hold
``scan_en`` at 0 and hide the slew of its tree (run 7: 5 slew misses found, 35 buffers).
Run 5 was the first with the flow's extraction in OpenROAD, which sign-off uses
(``runs/extraction_correlation.rst``). Sign-off then passed ``electrical`` and slack
(+1.6 ps, +4.6 ps), with the worst setup on a descriptor that carried two hold buffers::

    1.0736 v input external delay
    1.1308 v input134/Y (BUFx4_ASAP7_75t_R)
    1.1606 v hold8351/Y (BUFx2_ASAP7_75t_R)
    1.2004 v hold5216/Y (BUFx4_ASAP7_75t_R)
    1.2005 v u_partition0/desc_data[77] (mlfq_partition)
    ...
    0.0016   slack (MET)

A descriptor's arrival does not depend on M, so every ps of the partition pins is a ps of
descriptor setup. Run 8 set the latest pin to 356 ps. The routed ECO then padded 367
endpoints that met hold narrowly with 146 buffers, most on descriptor inputs, and the
results lost the 6 ps that M did not follow: sign-off read -4.3 ps on 48 descriptor
endpoints and the flow -4.9 ps. Run 9 sets the ECO's hold margin just under 0, which
repairs true hold misses only, and aims the register tree 12 ps later, because its routes
come out that much faster against the trunk than placement estimates them.

==========  =============  =======  ==============  ===============  ===============
Run         Partition      M (ps)   Latest top      Setup / hold,    Setup / hold,
            pins (ps)               register (ps)   flow (ps)        sign-off (ps)
==========  =============  =======  ==============  ===============  ===============
Q (before)  246.9 - 250.0  478.6    not read        not read         -4.5 / +0.1
3           348.3 - 350.3  562.5    574.0           +5.2 / +8.8      +13.0 / +7.9
7           347.7 - 350.1  551.1    565.9           +3.7 / +4.7      +1.6 / +4.6
8           352.6 - 355.8  552.8    567.2           -4.9 / +5.4      -4.3 / +5.4
9           350.5 - 355.3  577.5    590.3           +20.3 / +8.2     +22.4 / +9.6
12          351.5 - 355.1  557.2    587.8 (late)    +5.9 / +7.4      +5.1 / +7.0
13          352.3 - 356.6  556.1    584.0 (late)    +5.9 / +9.0      +4.9 / +9.6
==========  =============  =======  ==============  ===============  ===============

Figures are at the slow corner for the clock and setup and at the fast corner for hold, by
the flow's timer midway between the early and late arrival without derates. Runs 3 and
earlier were timed on the layout tool's own extraction. In run 9 the fast and typical
corners give M of 327.5 ps and 418.7 ps, ratios of 0.567 and 0.725 against the slow one,
within 0.01 of the 0.572 and 0.727 recorded in the constraints, so their offsets hold. The
top's interface registers lie 574.4 to 588.2 ps and the partitions' port registers about
552 to 574 ps (the pins plus 201 to 219 ps), well within the 60 ps of review finding R9.

The own clock check then read run 9 against the plan's figures by the late arrival before
derate, as the plan counts them, and missed twice: the partition pins at 372.0 ps against
360 ps (the flow had read 355 ps midway between early and late), and the top's interface
registers 61.2 ps from the partitions' port registers against 60 ps::

    clocks: func slow: block pins latest       372.0 ps, limit 360  MISS
    clocks: func slow: interface skew           61.2 ps, limit 60  MISS (late 49.3, early 61.2)

From run 10 on the flow holds its partition pins and register tree to the late arrival
before derate (the derated late arrival divided by the constraints' 1.05), and the routed
ECO sets the register tree again by size, 204 ps behind the pins' mean. Run 10 read the
derated arrival by mistake and put the pins 17 ps early. Run 11 left the results 3.3 ps of
setup and the interface registers 59.5 ps apart, so run 12 gives the ECO's setup repair a
margin of 10 ps and sets the register tree 4 ps earlier and the pins at 356 ps. On run 12
the own clock check passes (latest sink 587.8 ps, partition pins 356.5 ps, interface
registers 57.2 ps), and so does the own flat timing check, with 2.9 ps of setup on the
descriptors and 7.4 ps of hold. Run 13 is run 12's flow with the new power grid
(``runs/mlfq_demoter_power_grid.rst``); its own clock check reads 584.0 ps, 358.1 ps and
53.3 ps.

Runs 12 and 13 are timed on the flow's extraction in OpenROAD, which equals sign-off's, so
the flow and sign-off read the same worst paths within a few ps. The results bind setup at
the slow corner and the descriptors next, and the two trade against each other through M
and the pins, so the margins of both stay small.

Not checked by these runs: the whole sign-off, which the release run of the closure makes.
