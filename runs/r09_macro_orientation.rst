..
   ===========================================================================
   r09_macro_orientation.rst : register files turned to face east
   ===========================================================================

================================================
Run r09: register files with their pins on M4
================================================

Detailed routing of run r07 stopped converging at about 3,600 markers. This
run finds where they lie, turns the register files so that M4 tracks enter
their pins, and routes the result for four iterations. Timing is read as in
run r07. Figures that involve the register files rest on their typical-only
model and are estimates.

Cause
=====

The last iteration of run r07 (the seventh) left 3,587 markers, 3,585 of
them on M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 3587.
   Viol/Layer          M4     V4     M6
   CutSpcTbl            0      1      0
   EOL                712      0      0
   Metal Spacing      712      0      1
   Min Area            21      0      0
   Recheck              1      0      0
   eolKeepOut        2139      0      0

Each marker of ``5_route_drc.rpt`` was measured against the signal pins of
the five register files, taken from the database. All 3,587 lie within
0.1 um of a register file pin (3,585 within 0.05 um), between 694 and 732
at each macro. None lies near the feed pins on the west and east edges or anywhere
else. The register files' pins are 24 nm M4 squares, 96 nm apart, on one
edge of the view. Run r07 turned them MXR90, so that this edge faced south
and every pin had to be reached by a via from M5. The via landings on M4,
96 nm apart across its preferred direction, break its end-of-line and
spacing rules. The router also warned
(DRT-0418) that none of the 208 signal pins of the delay buffer lay on the
routing grid.

Fix
===

Every register file is now mirrored (MY), so that its pin edge faces east
and horizontal M4 tracks run straight into the pins. Each macro drops less
than one M4 pitch below the core top, which puts its pins on M4 tracks. A
channel 5.4 um wide east of each macro has no rows and no core grid. The
macro grid has M5 straps across the macros' M4 supply strips and M6 and M7
straps up to the M8 straps. The floorplan check requires the mirrored
orientation, pins on the east edge and on M4 tracks, and clear channels. It
fails every macro of run r07's layout, and 32 of 32 checks pass on this run.

Placement, clock tree and global routing
========================================

The table below compares this run with the same netlist placed with run
r07's floorplan, built from commit ``67a8ade``. Both used ``make THREADS=4
place cts grt``. The figures come from ``3_place.rpt`` (ideal clocks),
``4_cts.rpt`` and ``logs/5_grt.log``.

====================================  ===============  ===============
Figure                                MXR90            MY, channels
====================================  ===============  ===============
placed cells (no taps)                83,779           83,655
utilization after placement (%)       57.3             57.2
setup WNS / TNS at SS, placed (ps)    −4.3 / −9.7      −27.6 / −342.0
hold WNS at FF, placed (ps)           −2.7             −6.8
setup WNS / TNS at SS, tree (ps)      −5.8 / −12.0     −18.4 / −63.3
hold WNS at FF, tree (ps)             7.9              7.4
arrival spread of clk at SS (ps)      58.2             69.8
feed window at SS (ps)                11.5             17.3
setup WNS / TNS at SS, global (ps)    −10.6 / −32.4    −17.7 / −72.8
hold WNS at FF, global (ps)           8.0              8.0
global routing overflow               0                0
global routing wire length (um)       627,186          608,098
====================================  ===============  ===============

After placement the worst setup paths are in the correlator bank (``target_product01``) and
the whitening unit, away from the register files, and the worst placed hold
path ends at the delay buffer's write address.

Detailed routing
================

``DETAILED_ROUTE_END_ITER=3 make THREADS=4 route`` ran four iterations (0
to 3). The table below gives the markers after each, against run r07 after
the same iteration. Run r07 had the RTL before the whitening change of
commit ``67a8ade``.

=========  ===============  ===============  ===============  ===============
Iteration  All, r07         All, r09         M4, r07          M4, r09
=========  ===============  ===============  ===============  ===============
0          27,375           22,913           5,611            1,589
1          7,001            2,895            4,002            304
2          6,061            2,290            3,900            255
3          3,688            74               3,638            8
=========  ===============  ===============  ===============  ===============

The last iteration gave these markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 74.
   Viol/Layer          M2     M3     M4
   EOL                  1      0      0
   Metal Spacing        1     11      3
   Recheck             19     19      3
   Short                0      0      1
   eolKeepOut          15      0      1

None of the 74 markers lies within 1 um of a register file, its pins or a
feed pin. Most lie in the logic of the south third of the die. Antenna
checks found no violation. Detailed routing took 94 minutes on four threads
(pin access 15, iterations 32, 32, 20 and 9), with a peak of 13.9 GB.

Not checked
===========

The route was stopped after four iterations with 74 markers, so no run has
yet reached a clean routed database, and the stages after routing were not
run. The static IR drop was not judged. The flow's grid analysis, with the
specified macro power and no cell current, gives the supply terminal of a
register file a drop that does not depend on the current. It reads 0.20 V
at each lane table and 3 mV at the delay buffer with the macros at zero
power as at full power, and run r07's grid shows the same. The part that
the current adds is 1.5 mV at a lane table and 1.2 mV at the delay buffer.
Sign-off's drop check uses the same solver and was not run. Timing after
detailed routing was not read.
