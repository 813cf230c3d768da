..
   ===========================================================================
   r12_signoff.rst : full sign-off run on the balanced clock tree
   ===========================================================================

==========================================
Run r12: sign-off on the balanced tree
==========================================

Run r12 is ``make signoff`` (``THREADS=8``, ``SIGNOFF_JOBS=8``) from a
clean checkout of commit ``98dd816`` into an empty build folder: the RTL of
run r08, the mirrored register files of run r09, the ECO stage with
``repair_design`` and the balanced tree of run r11. The layout took 86
minutes from synthesis to GDS. Timing is read as in run r07: propagated
clocks after the tree, the functional constraints read again once the tree
is built, 5% derates and the uncertainty.

Layout stages
=============

=============================  ===========================================
Stage                          Result
=============================  ===========================================
synthesis                      85,494 cells, 10,485 flops, SLVT 19.2%
placement (ideal clocks)       83,655 cells without taps; setup WNS −27.6 ps
                               (TNS −342.0 ps) at SS, hold WNS −6.8 ps at FF
clock tree and repair          balance pass as in run r11 (one buffer, five
                               bypasses); 510 hold buffers; setup met
global routing                 0 overflow, 607,790 um; after repair setup
                               WNS −4.2 ps (TNS −6.5 ps) at SS, hold 7.9 ps
                               at FF; 1,040 cells resized, 75 hold buffers
detailed routing               22,683, 3,085, 2,279, 69, 2, 2 and 0 markers
                               in seven iterations, 25 minutes
ECO on the routed database     setup −3.7 to +3.4 ps at SS, hold 3.5 to
                               4.3 ps at FF; 3 cells to a faster flavour,
                               one hold buffer, 24 markers rerouted to 0
=============================  ===========================================

The ECO stage logged:

.. code-block:: text

   before: setup WNS at SS -3.7 ps, TNS -3.7 ps, hold WNS at FF 3.5 ps
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   after: setup WNS at SS 3.4 ps, TNS 0.0 ps, hold WNS at FF 4.3 ps

Sign-off
========

``signoff run signoff/eepp.toml --record`` gave SIGNOFF FAIL on four
checks, and each of the four failed only on a pending row under which
nothing failed any more:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 440 s
           fail pending/*: nothing fails under the pending row eepp:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 442 s
           fail pending/*: nothing fails under the pending row eepp:slack: remove the row
   FAIL  routing      6 of 7 items passed, 1026 s
           fail pending/*: nothing fails under the pending row eepp:routing: remove the row
   FAIL  faults       5 of 6 items passed, 564 s
           fail pending/late_port_clock: nothing fails under the pending row eepp:faults:late_port_clock: remove the row
   SIGNOFF FAIL eepp (not signed off): 24 passed; failed: routing, slack, electrical, faults; not applicable: lock, frozen, antenna, rebuilt, levels, record

The checkout lay outside the project's usual folder, so the ``lock``
check found no locked limits to compare and read N/A. The five rows that
the run met were removed from ``signoff/pending`` (the four above and the
final check's insertion delay), and ``make signoff`` was run again from
the project folder on the same build folder, whose stages all matched
their inputs, so only the checks ran (section below).

The project's own checks passed: floorplan and scan (32 of 32),
``check-final`` (10 of 10), the scan shift through all nine chains of the
final netlist, and the four-state reset simulation.

=======================================  ==================================
Figure (sign-off run, final database)    Run r12
=======================================  ==================================
setup WNS at SS / TT / FF (ps)           3.4 / 81.8 / 121.1
hold WNS at SS / TT / FF (ps)            26.9 / 14.1 / 4.3
setup TNS, all corners (ps)              0.0
worst slew, SS (ps)                      287.2, limit 320
router markers, opens, shorts            0 / 0 / 0
DRC, LVS                                 0 judged markers; LVS pass
static IR drop, VDD / VSS                0.79% / 0.86%, limit 2%
power, workload                          56.8 mW
latest clock arrival, SS / TT / FF (ps)  297.0 / 237.4 / 209.4, limit 350
clock skew, SS / TT / FF (ps)            41.5 / 37.7 / 37.7, limit 80
port-register window, SS / TT / FF (ps)  23.2 / 22.3 / 22.6, limit 40
SLVT share                               18.5% (15,892 of 85,894 cells)
placed cells, final database             85,894
wire length                              462,549 um
utilization, final                       59.2% of the core
=======================================  ==================================

The clock figures come from ``scripts/check_final.tcl`` on the extracted
parasitics, latest late arrival and spread of the midway arrivals. Routing
and extraction added 14.1 ps to the latest arrival at SS and moved the
spread from 45.9 to 41.5 ps.

Pair timing
===========

``make views pair-timing`` on the final database compares two abutted
copies timed with the Liberty models against the two routed netlists with
their parasitics. With the model as ``write_timing_model`` writes it, hold
at SS missed:

.. code-block:: text

   FAIL  ss  hold_match    41 of 41 paths apart by more than 15 ps, largest  +19.0 ps at feed[10] (model minus flat, per path)
   PASS  tt  hold_match    0 of 41 paths apart by more than 15 ps, largest  +13.8 ps at feed[11] (model minus flat, per path)
   PASS  ff  hold_match    0 of 41 paths apart by more than 15 ps, largest  +10.8 ps at feed[11] (model minus flat, per path)
   17 passed, 1 failed

Setup agreed within 5.3 ps at every corner. The model writer gives each
clocked output one arc per transition and takes it from the late arrival
(``MakeTimingModel::findClkedOutputPaths`` reads the arrival for the
maximum only), while the hold checks that it writes for the inputs come
from the early paths. A script that timed ``feed_out[0]`` at SS without
derates, on the database of global routing, read a late arrival 14.6 ps
after the early one: the early analysis uses the smaller pin capacitances
of the Liberty ranges, and so smaller slews, along the clock tree and the
output path. The model then reads hold at the feed from the late arrival
of the west copy.

``flow/scripts/views_early.tcl`` now writes an early view beside each
model: the same Liberty, with each clock-to-output delay table moved by
the early arrival less the late one, measured in the same session under
the model writer's conditions. The pair check reads the model with
``read_liberty -max`` and the early view with ``read_liberty -min``.
On the same final database, with the early views:

.. code-block:: text

   PASS  ss  setup_match   0 of 41 paths apart by more than 15 ps, largest   -5.3 ps at feed[10] (model minus flat, per path)
   PASS  ss  hold_match    0 of 41 paths apart by more than 15 ps, largest   +4.5 ps at feed[10] (model minus flat, per path)
   PASS  tt  setup_match   0 of 41 paths apart by more than 15 ps, largest   -3.5 ps at feed[10] (model minus flat, per path)
   PASS  tt  hold_match    0 of 41 paths apart by more than 15 ps, largest   +3.0 ps at feed[10] (model minus flat, per path)
   PASS  ff  setup_match   0 of 41 paths apart by more than 15 ps, largest   -2.4 ps at feed[10] (model minus flat, per path)
   PASS  ff  hold_match    0 of 41 paths apart by more than 15 ps, largest   +2.2 ps at feed[10] (model minus flat, per path)
   18 passed, 0 failed

The early views moved the clock-to-output tables by −23.9 to −7.1 ps at
SS. Every boundary path meets setup and hold both ways, with 5% OCV on
the flat netlists (worst hold 123.8 ps at SS, 48.6 ps at FF).
``make pair-timing-fault`` was run on these views and failed as it must
on both of its planted faults, a typical model with the arc to
``feed_out[0]`` 40 ps late and an early view with that arc 40 ps late:

.. code-block:: text

   FAIL  tt  setup_match   1 of 41 paths apart by more than 15 ps, largest  -42.4 ps at feed[0] (model minus flat, per path)
   FAIL  tt  hold_match    1 of 41 paths apart by more than 15 ps, largest  +42.1 ps at feed[0] (model minus flat, per path)

Second sign-off run
===================

With ``signoff/pending`` cut to the pair-timing row, ``make signoff`` ran
again from the project folder on the build folder of run r12. Every stage
matched its inputs, so no layout stage ran, and the checks gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 490 s
   PASS  faults       5 of 5 items passed, 536 s
   SIGNOFF PASS eepp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``runs/signoff.csv`` holds the figures that this run recorded. The
pair-timing row was then removed as well, and ``signoff/pending`` holds
one project row, the placed cell count against the plan, which the
sign-off command does not judge (its size check bounds the count at 1.5
times the locked ``cells`` figure).
