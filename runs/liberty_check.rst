Hand-off Liberty against the block's timing
===========================================

The block's slow and fast models were compared arc by arc with the block's own timing of
the release layout (commit 5e7d983), read from the release run's build folder without
writing into it. The setup and hold arcs agree within 1.4 ps. The clock-to-output arcs
leave out the 5% derate, as the integration guide says, and with it applied 332 of them
are still early by more than 2 ps, by up to 9.2 ps, so the check fails.

What was run
------------

The check ran from a checkout whose constraints and flow scripts are those of 5e7d983,
with ``RELEASE/build`` the release run's build folder and the results in the local build
folder::

    make check-liberty-mlfq_demoter BUILD=RELEASE/build CHECKS_BUILD=$PWD/build/checks

Each corner is one session of the layout tool on two threads, on the hand-off netlist
``mlfq_demoter.v`` and that corner's hand-off SPEF, with the level's ``SLOW_LIB_FILES`` or
``FAST_LIB_FILES`` (the partitions through their abstract views) and
``constraints/mlfq_demoter_func.sdc``. Both sessions found every loaded net in the SPEF,
took 4 s each and answered 3,052 path queries. The whole target took 21 s of wall time and at
most 336 MB. 96 port edges of each corner, the six unused bits of each descriptor, have
neither a path nor an arc.

Figures
-------

The worst bit of each group in ps, the clock-to-output arcs derated by 1.05 (late) and
0.95 (early). ``raw L-T`` is the largest difference before that derate, ``L-T`` the largest
after it, and ``over`` the number of arcs beyond 2 ps::

    liberty: group                                     arc                   corner bits  Liberty    timer  raw L-T     L-T over  worst bit
    liberty: desc*                                     hold                  fast    556    274.7    274.7     +0.0    +0.0    0  desc1_data[23] rise
    liberty: desc*                                     setup                 fast    556   -155.9   -155.9     +0.0    +0.0    0  desc3_data[76] fall
    liberty: desc*                                     hold                  slow    556    371.0    371.0     +0.1    +0.1    0  desc1_data[23] rise
    liberty: desc*                                     setup                 slow    556   -167.4   -167.4     -0.0    -0.0    0  desc1_data[30] rise
    liberty: reg_ack,reg_rdata*                        clock-to-output early fast     33    179.7    182.0    +11.7    -3.7   18  reg_rdata[15] rise
    liberty: reg_ack,reg_rdata*                        clock-to-output late  fast     33    282.8    284.2    -16.3    -3.9   18  reg_rdata[15] rise
    liberty: reg_ack,reg_rdata*                        clock-to-output early slow     33    338.0    342.1    +23.3    -8.9   55  reg_rdata[15] rise
    liberty: reg_ack,reg_rdata*                        clock-to-output late  slow     33    564.0    567.2    -33.7    -9.2   52  reg_rdata[15] rise
    liberty: reg_req,reg_write,reg_addr*,reg_wdata*    hold                  fast     50     82.0     81.4     +0.6    +0.6    0  reg_req rise
    liberty: reg_req,reg_write,reg_addr*,reg_wdata*    setup                 fast     50     68.3     68.7     -0.5    -0.5    0  reg_addr[6] rise
    liberty: reg_req,reg_write,reg_addr*,reg_wdata*    hold                  slow     50    146.1    144.8     +1.4    +1.4    0  reg_req rise
    liberty: reg_req,reg_write,reg_addr*,reg_wdata*    setup                 slow     50    158.7    159.7     -1.2    -1.2    0  reg_addr[9] rise
    liberty: result*                                   clock-to-output early fast    100    423.4    424.3    +24.1    -3.8   37  result1_data[15] rise
    liberty: result*                                   clock-to-output late  fast    100    557.4    557.9    -27.7    -3.7   29  result1_data[15] rise
    liberty: result*                                   clock-to-output early slow    100    726.0    726.7    +40.6    -8.4   64  result1_data[15] rise
    liberty: result*                                   clock-to-output late  slow    100    934.9    935.1    -50.7    -8.5   59  result1_data[15] rise

    liberty: FAIL, 332 misses, 332 of 5912 arcs beyond 2 ps of the timer

The largest misses::

    slow reg_rdata[15] clock-to-output late rise: Liberty 514.9 ps, timer 524.0 ps, -9.2 ps
    slow reg_rdata[15] clock-to-output early rise: Liberty 447.8 ps, timer 456.7 ps, -8.9 ps
    slow result1_data[15] clock-to-output late rise: Liberty 881.8 ps, timer 890.3 ps, -8.5 ps
    slow result1_data[15] clock-to-output early rise: Liberty 748.0 ps, timer 756.5 ps, -8.4 ps

The 332 misses fall on 64 outputs: 31 reg_rdata bits, result1_valid and 24 result1_data
bits, and 8 bits of the other results.

Where they differ and why
-------------------------

Further sessions of the layout tool on the same layout, outside the check, looked for the
causes. They are not part of the repository.

* The derate. The model was written again from the routed database in the layout tool,
  with the hand-off's constraints and SPEF, and came out identical to the hand-off model
  but for its name. Written once more with ``unset_timing_derate`` before
  ``write_timing_model``, its 692 clock-to-output tables were unchanged and all of its
  2,506 setup and hold tables moved. The model therefore carries the derate in its checks
  and leaves it out of its clock-to-output arcs.
* The register port's 1.4 ps. The driving cell of the constraints gives mgmt_clk 51 to
  53 ps at the slow corner and the register inputs about 68 ps, between the tables' 40 ps
  and 80 ps points. With the driving cells removed and every input at 40 ps, the register
  port agreed within 0.3 ps and the descriptors within 0.05 ps. The rest is the error of
  reading between the points.
* The driver and the port delays. The check counts every arc from the pins, so the
  constraints' driving cell in front of core_clk (4.3 to 5.6 ps at the slow corner) and of
  mgmt_clk (17.9 to 20.5 ps), the port budgets and the uncertainty stay out of both sides.
  No input path had a reconvergence credit.
* The clock-to-output shortfall. On result1_data[15] at the slow corner, without derates
  and driving cells, with core_clk at 0 ps and the output at two of the table's load
  points, the timer and the model gave:

  ===========  ===================  ====================  ==============
  Load (fF)    Late, timer / model  Early, timer / model  Short by (ps)
  ===========  ===================  ====================  ==============
  2.4644       817.6 / 810.4        766.4 / 757.6         7.2, 8.8
  46.08        963.3 / 956.7        912.1 / 903.9         6.7, 8.2
  ===========  ===================  ====================  ==============

  The shortfall is about the same at both loads and in both analyses, so it is neither
  the interpolation nor the derate. Across the 532 clock-to-output arcs of the slow
  corner it follows the wire delay along the output's path, summed from the timer's input
  pin rows with the derates on (correlation -0.75):

  ===============  ====  ================  ========
  Wire delay (ps)  Arcs  Median L-T (ps)   Worst
  ===============  ====  ================  ========
  under 5          61    -0.8              -1.4
  5 to 8           241   -0.7              -4.3
  8 to 11          114   -4.1              -8.4
  11 to 14         93    -4.2              -8.9
  14 to 20         23    -4.5              -9.2
  ===============  ====  ================  ========

  The layout tool's model writer thus appears to count the wires of these paths
  differently from its timer. Its help says nothing about it, and the cause was not
  found.

The failing inputs
------------------

Copies of the release models were altered at run time: every value of the slow
``desc0_valid`` setup ``rise_constraint`` moved by +50 ps, and the fast ``reg_req``
``hold_rising`` group removed. The check on these copies::

    make check-liberty-mlfq_demoter BUILD=RELEASE/build CHECKS_BUILD=$PWD/build/checks_altered \
        CHECK_LIBERTY_SLOW=$PWD/build/altered/mlfq_demoter_slow.lib \
        CHECK_LIBERTY_FAST=$PWD/build/altered/mlfq_demoter_fast.lib

    liberty: desc*                                     setup                 slow    556   -163.8   -167.4    +50.0   +50.0    1  desc0_valid rise
    liberty: miss: fast reg_req hold fall: the timer finds a path but the Liberty has no mgmt_clk arc for it
    liberty: miss: fast reg_req hold rise: the timer finds a path but the Liberty has no mgmt_clk arc for it
    liberty: miss: slow desc0_valid setup rise: Liberty -163.8 ps, timer -213.8 ps, +50.0 ps
    liberty: FAIL, 335 misses, 333 of 5910 arcs beyond 2 ps of the timer

Its ``misses.txt`` holds exactly these three lines more than that of the real models.
``scripts/tests/test_liberty_check.py`` makes the same copies and asserts the same three
lines. With ``LAYOUT_BUILD`` set to the release build, the test file passed in 42 s. The
whole ``scripts/tests`` folder, run without it in a build folder that holds no hand-off
views, gave 48 passed and this test skipped.

What failed or was not checked
------------------------------

* The check fails on the release layout, on the 332 clock-to-output arcs above. The
  model's late arcs are optimistic there, and the integration guide lists the figures.
* 2 ps was chosen from the method's own error (1.4 ps) and the thinnest port slack of the
  release run's flat timing (+2.7 ps), not from the misses. The largest remaining miss of
  a setup or hold arc is 1.4 ps.
* The typical model, the partition's models, the scan and reset arcs, the minimum period
  and pulse width, the clock tree delays and the pin capacitances were not compared.
* The layout test is skipped in continuous integration, whose test step runs before the
  flow has made any hand-off views.
