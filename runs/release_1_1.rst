Release 1.1
===========

Release 1.1 is release 1.0's routed block with one functional change, the threshold hold
(Kumara-MLFQ demoter specification, Threshold hold), made by an ECO on the routed
database. Release 1.0's RTL, constraints, flow scripts and sign-off configurations are
unchanged, and ``make signoff`` rebuilds and signs off its database exactly before it
applies the ECO. The partition is not touched: its release 1.0 database and views serve
release 1.1.

The release run
---------------

Release 1.1 is built from commit ceff99a. A clean clone of the repository at that commit,
with a fresh ``build/`` link beside a copy of the locked limits and a fresh ``HOME``, ran::

    make signoff THREADS=6 SIGNOFF_FLAGS=--release
    make handoff THREADS=4

``make signoff`` built the partition and the block of release 1.0 at the fixed 8 threads
and signed both off with the release bars, ran the own checks, then applied release
1.1's patches to a copy of the sources, synthesized it, made the ECO on the block's final
database, signed the ECO's configuration off with the release bars and ran the own checks
on its layout. ``make handoff`` started once the ECO's final views existed and wrote the
views of the partition and of both releases of the block. No step was run by hand and no
database was copied in. ``make signoff`` took 138 minutes 15 seconds beside other work on the machine,
and both commands ended with exit code 0::

    SIGNOFF PASS mlfq_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mlfq_demoter: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS mlfq_demoter_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's netlist and DEF of this run are equal, byte for byte, to those of the ECO run
during the session on another build, so the ECO repeats exactly at the fixed thread
count, and ``record`` found every figure of the ECO's configuration within 2% of
``runs/signoff.csv``. Release 1.0's two levels passed with the release bars again, with
the figures of their release run. The own checks passed on both releases: on release
1.1's layout, the scan shift through all 40 chains (the longest now 686 flops), reset from
X at the patched RTL and at the ECO's routed netlist, the clock budgets, flat timing, the
SLVT share and the 22 floorplan targets. The ECO's DRC read sign-off's sample of 156 of
780 windows, with 143,606 markers in the 16 rules that stock blocks break left unjudged.
The hand-off LEF of release 1.1 is equal byte for byte to release
1.0's, as the ECO moves no pin or obstruction. The picture below shows the strip around
the 24 added cells, which are highlighted (``make eco-picture``, from this run's final
DEF).

.. image:: mlfq_demoter_eco_cells.png
   :alt: the block's strip between x = 10 and 160 um, with the ECO's cells highlighted
   :width: 640


The ECO
-------

``make eco-src`` applies the RTL, model and testbench patches of ``eco/threshold_hold/``
to a copy of the sources and writes the vectors of the three runs whose register reads
change (aging, drain and regport, which now also carries the hold scenario after a core
reset). ``make eco-synth`` synthesizes the patched RTL, which is the reference of the
ECO's equivalence (16,124 cells against release 1.0's 15,973, a different structure of
the same function, since synthesis runs afresh). ``make eco-layout`` runs
``flow/eco/threshold_hold.tcl`` on a copy of release 1.0's final database, and ``make
eco-final`` writes the final report, DEF, netlist and GDS.

The script adds 3 scan flops and 21 gates, connected by query to the nets that the
change joins (the CONTROL write enable and reset term of sweep_enable, write data bit 1,
the address register, the scan's phase decode, position and start registers, and the
read data registers of bits 1 and 18), and stops if the netlist around them is not as
expected. Every start cell is locked while the new cells are legalized on free sites
beside the logic they join. Each new flop is clocked by the nearest leaf buffer of
core_clk's register tree, where a leaf counts only if it clocks flops alone: the nearest
leaves to two of them drive the SRAMs' and branch buffers and run 70 to 170 ps early, and
a first attempt that used them missed hold on the new scan connection by 7.7 ps at the
fast corner. The three flops are stitched into the chains of sweep_enable and of the
scan's phase register. The 24 nets that the change creates and the 37 whose pins it
changes are routed again, and the router moved 12 neighbouring nets aside. No repair was
needed, so none was run.

=====================================  ===================  =========================
Frozen figure (sign-off ``frozen``)    Bound (goal)         ECO
=====================================  ===================  =========================
cells added                            at most 24           24
cells removed                          0                    0
cells moved                            0                    0
cells resized                          0                    0
nets rerouted                          at most 85           73
=====================================  ===================  =========================

The bound on nets is the patch's 61 nets and one neighbour for each new cell, since the
router may move a neighbour aside where a new pin or wire needs its track. The frozen
check keeps the ports, pins, pin order, outline, placement and clock tree, with the three
new flops as the clock tree's only exceptions.

The new flops are clocked at 575.1 to 577.5 ps at the slow corner (the flow's own timing
of the ECO), within the clock plan's 609 ps, and the own clock check on the ECO's layout
passes every budget: the latest sink, the partition pins (353.8 to 358.4 ps), the
partition tree and the interface registers.

Before and after
----------------

Sign-off figures of release 1.0's block and of release 1.1's, both from the release run
at ceff99a, and own checks from the same run:

==============================================  =====================  =====================
Figure                                          Release 1.0            Release 1.1
==============================================  =====================  =====================
setup slack, worst mode and corner              +4.9 ps                +7.5 ps
hold slack, worst mode and corner (fast)        +9.6 ps                +9.9 ps
register port crossing bound, slow corner       +87.6 ps               +36.0 ps
static IR drop, worst rail                      0.955%                 0.955%
power at the workload                           621.2 mW               621.2 mW
cell area of the top                            3,637.5 um2            3,640.4 um2
wire length                                     239,622 um             241,210 um
flat setup and hold (own check)                 +2.7 ps, +10.2 ps      +3.5 ps, +10.2 ps
latest register clock, slow (own check)         584.0 ps of 609        584.0 ps of 609
partition clock pins, slow (own check)          353.8 to 358.1 ps      354.1 to 358.4 ps
interface register skew (own check)             53.3 ps of 60          53.0 ps of 60
scan chains (own check)                         40, longest 684        40, longest 686
SLVT share of the block (own check)             1.6%                   1.6%
==============================================  =====================  =====================


The descriptor path that sets the block's setup slack is unchanged by the ECO. The
constraints take the descriptors' input delay against a reference register near the mean
register arrival M, and the three new sinks moved M by 0.05 ps, enough to pick a reference
register 2.4 ps earlier, which gave the path 2.4 ps more slack. The register port's
crossing bound (0.952 ns from the address register to the held read data) lost 51.6 ps,
from +87.6 ps to +36.0 ps at the slow corner, because the new address decode loads the
address register's output, whose slew rose to 219 ps. It is still met, and no repair was
made, since repairs are kept to what the change broke.

What was and was not run
------------------------

* The testbench runs of release 1.1 are release 1.0's twelve, with the hold scenario in
  the regport run after a core reset, because the bench may have at most twelve runs. Its
  writes near the broadcast's first edge are edge-exact at the nominal clocks only, and
  the bench relies on the register crossing taking two synchronizer stages, which the
  interface leaves open. A single threshold wrongly broadcast within a class may go unseen.
* Sign-off's draw of mutants over the whole design did not reach the change, so
  ``make eco-mutants`` runs 12 mutants of the change itself against the runs that release
  1.1 changes. All 12 were caught, on this session's build of the same patched sources
  (the release run's commit predates the target). An equivalent mutant made it fail.
* The DRC deck read sign-off's sample of 156 of the block's 780 windows. No other draw was
  run on release 1.1's layout.
* The register port's crossing bound lost 51.6 ps to the new address decode and was not
  repaired, since nothing failed.
* The ECO's hand-off Liberty has release 1.0's clock-to-output shortfall (333 of 5,912
  arcs beyond the Liberty check's 2 ps, checked on this session's build), listed in the
  integration guide.
* Macro views are typical only, so figures on paths through the macros are estimates.

