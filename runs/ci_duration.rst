CI duration
===========

CI runs ``.ci/run`` on a clean checkout: it installs its packages and runs ``make ci``,
which runs ``scripts/ci_steps.sh``. Both runs below were made on a clean clone of the
repository beside a copy of the locked limits, with an empty ``HOME`` and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT``, ``PDK`` and ``PYTHON_EXE`` in the environment.

Before, at the landing of the first pass (commit c4e608a), the steps ran one after the
other and CI took 2,158 s (36 min). The block's layout checks alone took 891 s, most of it
the ``constrained`` check, and the block's ECO round on sign-off's parasitics another
194 s.

The steps now run side by side wherever one does not need another's result. The model
tests, the vectors and the function sign-off of both levels start beside the partition's
flow. Once the partition is routed, its layout, constraint, early, equivalence and
floorplan checks start beside the block's flow, and once the block is routed, its own
checks start. The block's constraint checks (``constrained``, ``sdc``, ``exceptions``)
run apart from its other layout checks, since they are the longest. The ECO round on
sign-off's parasitics is gone, because the flow now extracts as sign-off does
(``runs/extraction_correlation.rst``). No check was dropped.

===================================  =======================  =======================
Step                                 Before (c4e608a), s      After (7089fda), s
===================================  =======================  =======================
flow of the partition                134                      247
flow of the block                    186                      450
block's ECO round                    194                      gone
block's layout checks                891                      296 and 1,075 (apart)
whole CI, wall clock                 2,158                    1,781 (29 min 41 s)
===================================  =======================  =======================

The flows take longer than before because they now run beside the sign-off runs and,
for the block, include synthesis from a clean cache and the OpenROAD extraction. The
critical path is the partition's flow, the block's flow and the block's constraint checks.
The figures of the run at 7089fda for each step came from the step's start to the report,
which the script then gave wrongly for steps that ran side by side (each was reported at
the time the script reached it); the script now writes each step's own duration.

That run failed three steps, the partition's equivalence and floorplan checks and the
block's floorplan check, all on one fault of the flow and none of the design: two make runs
side by side checked the kit's content key at once, and one renamed the other's new key
away::

    mv: cannot stat '.../build/keys/platform.key.new': No such file or directory

Each key now writes its new content under a name of its own (commit d0cc8df). The block's
equivalence step passed in that run, on a clean rebuild of the block.

A last run on a clean clone at commit f8596a4, after the fix, passed every one of its 16
steps in 26 min 12 s (1,572 s) with no open item, the block's equivalence among them. Its
steps took: the partition's flow 238 s, the block's flow 300 s, the block's constraint
checks 1,029 s and its other layout checks 303 s, the function sign-off 145 s (partition)
and 292 s (block), beside the flows.

Release 1.1's ECO in CI
-----------------------

CI now builds release 1.1's ECO on the routed block (``make eco-final``: the patched copy
of the sources with its vectors, the patched synthesis, the ECO and the final views) and
runs sign-off's lock, design, bench, frozen and equiv checks on it, as one step beside the
block's layout checks. A run on a clean clone at commit 72eaa47 passed all 17 steps in 45
min 20 s (2,720 s), on a machine that was running two sign-off runs and a DRC run beside
it, so the figures are longer than CI's own. The steps took:

==========================================  =============
Step                                        Seconds
==========================================  =============
flow of the partition                       556
flow of the block                           722
block's constraint checks                   1,430
block's other layout checks                 522
release 1.1's ECO and its sign-off checks   438
function sign-off, partition and block      361 and 620
==========================================  =============

The critical path is still the partition's flow, the block's flow and the block's
constraint checks (2,708 s). The ECO step starts with the block's layout checks and ends
well before the constraint checks, so it adds nothing to the wall clock. After that run
the ECO step also took sign-off's placement, routing and slack checks, as for the two
levels, which took 5 to 7 minutes at the block in the runs above and keep the step
inside the constraint checks' time. That change was not run in CI before landing. CI
leaves the ECO's coverage, mutants, gate simulation, constraint checks, power, IR drop,
DRC and LVS to ``make signoff``, because CI already runs past its 30 minutes on the
block's constraint checks alone.

A quiet run with the ECO step
-----------------------------

A clean clone at commit c4de61f, with the ECO step and its placement, routing and slack
checks, passed all 17 steps in 32 min 34 s (1,954 s), with no open item. Nothing else ran on
the machine but short timer sessions on one thread and, for about two minutes in the
partition's flow, one hand-off session on eight threads. The landing CI of the same commit
had taken 1,928 s. The steps took:

==========================================  =============
Step                                        Seconds
==========================================  =============
flow of the partition                       328
flow of the block                           367
block's constraint checks                   1,250
block's other layout checks                 351
block's early (placed) checks               156
release 1.1's ECO and its sign-off checks   637
partition's constraint checks               329
partition's layout checks                   222
partition's early checks                    126
function sign-off, partition and block      169 and 368
vectors, model and script tests             86 and 15
equivalence, partition and block            14 and 28
==========================================  =============

The critical path is the two flows (695 s) and then the block's constraint checks, which
end 1,250 s later and take 64% of the wall clock. Inside that step sign-off spends about 5
minutes on the layout export, the parasitics and the timing of each mode and corner, and
then about 16 minutes in one audit session of the functional mode at the slow corner,
beside a 15-minute one of the shift mode. Every other step ends well inside that time.

Two things would cut CI under 30 minutes without dropping a check. The audit could start
about 5 minutes earlier on the block's database after the clock tree, with the routed run
kept in ``make signoff``. Or the audit of each mode could run as a step of its own with more
threads, if sign-off can split it by mode, which was not tried. Neither was made.

Since that run, CI also writes the partition's hand-off models and runs its Liberty check
(step ``views-partition``, beside the block's flow), and the block's layout checks wait for
it, because the block's sign-off now reads those models. A run on a clean clone at commit 8d1eff7
passed all 18 steps in 44 min 4 s (2,644 s), beside the release run of release 1.2 and a
layout run on the machine, so its times are longer than CI's own. Its ``views-partition``
step took 190 s and ended well inside the block's flow (729 s there), so it did not lengthen
the critical path, and the block's constraint checks (1,521 s) still set the wall clock.

A run on a clean clone at commit 7e45673, which adds release 2.0's gated register file
clocks, passed all 18 steps in 31 min 9 s (1,869 s), beside a layout check run in its first minutes
and a two-thread sign-off run in its middle. Its flows took 304 s (partition) and 394 s (block), the
partition's views step 116 s and the block's constraint checks 1,162 s, so the critical
path is the same.

A run on a clean clone at commit a38de16, which adds the ECO's held routing and the clock
check's wclk lead rule, passed all 18 steps in 36 min 44 s (2,204 s), beside the release run
of release 2.0, whose block sign-off shared the machine with it. Its ECO step, which now
routes with the other nets held, took 636 s, and the block's constraint checks (1,276 s)
again set the wall clock.

A run on a clean clone at commit d37085b, which records release 2.0 and changes no check
since a38de16, passed all 18 steps in 27 min 44 s (1,664 s) with nothing else running on the
machine.

Release 2.1 retires release 1.1's ECO, so CI has 17 steps. A run on a clean clone at
commit 9606a50, during release 2.1's recording run, passed all 17 in 26 min 17 s
(1,577 s). A run on a clean clone at commit 1e39afb, which records release 2.1, passed
all 17 steps in 25 min 11 s (1,511 s) with nothing else running on the machine. Its flows
took 260 s (partition) and the block's constraint checks 876 s, which still set the wall
clock. The island checks, the base digest and the bank activity check run in
``make signoff`` and not in CI, and their unit tests run in CI's model test step.

Release 2.2's metal ECO in CI
-----------------------------

Release 2.2 adds two steps. ``metal-partition`` starts beside the partition's layout
checks: it writes the patched copy of the sources with its vectors, runs the patched
model's tests, makes the partition's metal ECO with its final and hand-off views, and runs
sign-off's lock, design, bench, frozen and equiv checks on the changed partition.
``metal-demoter`` starts once the block is routed and the changed partition is written,
and runs the same checks on the changed block. A run on a clean clone at commit 5037d60
passed all 19 steps in 36 min 49 s (2,209 s), beside release 2.2's release run, whose
block sign-off shared the machine with it for its first half hour. Its steps took:

==========================================  =============
Step                                        Seconds
==========================================  =============
flow of the partition                       327
flow of the block                           548
block's constraint checks                   1,328
block's other layout checks                 378
partition's metal ECO and its checks        474
block's metal ECO and its checks            258
function sign-off, partition and block      205 and 394
==========================================  =============

Both metal steps end inside the block's constraint checks, which still set the wall
clock, so they add nothing to it. The metal configurations' coverage, mutants, gate
simulation, layout, timing, power, IR drop, DRC and LVS checks run in ``make signoff``.

A run on a clean clone at commit c478fe1, the record of release 2.2's release run, passed
all 19 steps in 32 min 41 s (1,961 s) with no open item and nothing else running on the
machine. Its flows took 304 s (partition) and 507 s (block), the partition's metal step
434 s and the block's 178 s, and the block's constraint checks 1,142 s, which set the wall
clock as before. The metal steps stay in CI, since they end inside that step and CI stays
near 30 minutes with them.

A run on a clean clone at commit 9727cd7, the record of release 2.2's clean release run
at 2a99b40, passed all 19 steps in 32 min 13 s (1,933 s) with nothing else running on the
machine. Its flows took 391 s (partition) and 504 s (block), the partition's metal step
448 s and the block's 166 s, and the block's constraint checks 1,029 s. The model tests
ran 210 tests with 2 skipped, the new tests of the island check's ``--in-use`` among them.
