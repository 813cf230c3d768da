..
   ===========================================================================
   r18_release11.rst : release run of release 1.1
   ===========================================================================

==========================
Run r18: release run (1.1)
==========================

Run r18 is the release run of release 1.1, commit ``f41b0f0``. It ran
``make signoff`` in a clean clone of that commit with an empty build
folder, in one go, at ``THREADS=8`` and ``SIGNOFF_JOBS=8``: release 1.0
from synthesis to GDS and its views, then the release 1.0 sign-off and
own checks beside the counter ECO (patched copy, resynthesis, the ECO
stages on the released ``6_final.odb``, final database, GDS and views),
then the ECO's sign-off beside its own checks. When each sign-off had
ended, ``signoff run --release`` ran on its configuration on the same
build, each with an output folder of its own. Nothing had been built in
the folder before, and no stage was started by hand.

Commit ``f41b0f0`` differs from commit ``ba043f7``, which holds the
ECO's rows of ``runs/signoff.csv``, only in the README and the records of
run r17. The ECO design is attempt 14 of run r17.

The machine was a new one with 15 cores. ``.ci/run`` on a clean checkout
of the same commit, with an empty HOME, ran beside the first 22 minutes
of this run: 10 of 10 steps passed in 1,269 s.

Stage times
===========

``make signoff`` ran in 10,985 s (3 h 3 min). The stage times below are
the differences between the dates of the stage logs and databases.

================================  ==========  =========================================
Part                              Time        Result
================================  ==========  =========================================
synthesis                         3.2 min     90,316 cells
floorplan, grid, taps, scan       1.3 min
global and detailed placement     15.7 min
clock tree and repair             3.3 min
global routing                    3.0 min     no overflow
detailed routing                  22.5 min    0 violations
extraction, ECO rounds 1 and 2    17.6 min    setup +10.0 ps at SS, hold +4.3 ps at FF
final database and GDS            0.6 min     91,110 cells
``make gds`` in all               67.1 min
``make views``                    5.1 min     every view equal to ``views/``
release 1.0 sign-off command      22.5 min    ``SIGNOFF PASS``, 29 passed (below)
release 1.0 own checks            12.6 min    6 of 6 passed
ECO stage (``make eco1-gds``)     86.8 min    beside the release 1.0 checks
ECO views                         6.3 min     every view equal to ``views/eco1/``
ECO sign-off command              17.7 min    ``SIGNOFF PASS``, 31 passed
ECO own checks                    14.0 min    6 of 6 passed, beside its sign-off
================================  ==========  =========================================

The ECO stage, from the released final database to the ECO's GDS:

================================  ==========  =========================================
Part                              Time        Result
================================  ==========  =========================================
patched copy and its synthesis    3.7 min     91,378 cells
cones and release nets            2.4 min     80 registers, 5 clock gates, 1,168
                                              cone cells; 12,317 release nets kept
placement of the new cells        2.6 min     every release cell held
routing of the change             20.0 min    setup −14.4 ps at SS, hold +3.1 ps at FF
repair round 1                    17.3 min    1 slew buffer; setup −8.5 ps
repair round 2                    17.7 min    setup −1.3 ps
repair round 3                    18.5 min    setup +7.4 ps, TNS 0
repair rounds 4 and 5             3.9 min     met before repair, passed on unchanged
final database and GDS            0.7 min     92,238 cells
in all                            86.8 min
================================  ==========  =========================================

The setup figures of each round are those that the next round read on
its own extraction before any change; the last is the final database's.
Every figure of the ECO stage equals that of attempt 14 on the
development build (run r17).

Sign-off in ``make signoff``
============================

Release 1.0, ``signoff/eepp.toml`` with ``--record``:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   SIGNOFF PASS eepp: 29 passed; not applicable: lock, frozen, antenna, levels, record

Every other check passed with the items of run r16. The clone lay in a
folder that did not hold the locked reference files beside it, so the
sign-off command's ``lock`` check had nothing to compare in this one run.
They were linked beside the clone before the ECO's sign-off began, and
``lock`` passed in the ECO's sign-off and in both release runs below.
The figures that ``--record`` wrote equal the rows already in
``runs/signoff.csv``, so the file did not change.

Release 1.1, ``signoff/eepp_eco1.toml`` with ``--record``:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 1 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  bench        16 of 16 items passed, 142 s
   PASS  placement    4 of 4 items passed, 156 s
   PASS  grid         7 of 7 items passed, 207 s
   PASS  design       14 of 14 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  crossings    8 of 8 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 241 s
   PASS  frozen       7 of 7 items passed, 278 s
   PASS  parasitics   3 of 3 items passed, 307 s
   PASS  electrical   13 of 13 items passed, 307 s
   PASS  slack        36 of 36 items passed, 312 s
   PASS  corners      11 of 11 items passed, 317 s
   PASS  macros       11 of 11 items passed, 357 s
   PASS  lvs          7 of 7 items passed, 366 s
   PASS  exceptions   3 of 3 items passed, 639 s
   PASS  constrained  19 of 19 items passed, 640 s
   PASS  clocks       16 of 16 items passed, 640 s
   PASS  sdc          21 of 21 items passed, 640 s
   PASS  routing      6 of 6 items passed, 654 s
   PASS  power        4 of 4 items passed, 662 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  rtl          7 of 7 items passed, 833 s
   PASS  gatesim      24 of 24 items passed, 912 s
   PASS  drc          3 of 3 items passed, 937 s
   PASS  mutants      2 of 2 items passed, 943 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 107 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eepp_eco1: 31 passed; not applicable: antenna, levels, record

The figures that ``--record`` wrote equal the ECO's rows in
``runs/signoff.csv`` (from attempt 14 on the development build), so the
file did not change. The exception note names four lines of the patched
copy's ``eepp_func.sdc``: the two-cycle coefficient paths of release 1.0
and the two-cycle counter write paths of release 1.1, which rest on the
assertions ``coefficients_settled`` and ``access_settled``.

The ECO against its targets
===========================

=================  ======================  ==================  ======
Figure             Target (section 14.3)   Run r18             Met
=================  ======================  ==================  ======
cells added        1,284 to 1,401          1,364               yes
cells removed      236                     236                 yes
cells moved        0                       0                   yes
cells resized      0                       0                   yes
nets rerouted      at most 6,528           5,836               yes
=================  ======================  ==================  ======

``frozen`` found no change to ports, pins, pin order, outline, clock tree
or placement beyond the 236 removed cells that its list names.

Release bars
============

``signoff run signoff/eepp.toml --release -j 7`` (output in
``build/signoff-release/eepp``) ran beside the ECO stage and took
1,496 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 464 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eepp: 31 passed; not applicable: frozen, antenna, levels

``signoff run signoff/eepp_eco1.toml --release -j 8`` (output in
``build/signoff-release/eepp_eco1``) ran when ``make signoff`` had ended
and took 1,055 s:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 280 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 105 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eepp_eco1: 32 passed; not applicable: antenna, levels

Every other check of each passed with the items of the runs above, and
``record`` compared the figures of each with its rows in
``runs/signoff.csv``. The clone's tree was clean after both. No pending
list exists. Commit ``f41b0f0`` is therefore named release 1.1.

Figures of release 1.1
======================

Release 1.0 in this run gave every figure of run r16: the 16 recorded
figures, the own checks' lines and the pair comparison are equal, and the
routed picture that ``flow/scripts/image.tcl`` wrote from this run's
database equals ``doc/images/routed.png`` byte for byte. The picture that
``make eco1-image`` wrote from the ECO's final database equals
``doc/images/eco1_new_cells_release11.png`` byte for byte.

The figures of release 1.1 that differ from those of run r16:

=================================  ===================  ===================
Figure                             Release 1.1 (r18)    Release 1.0 (r16)
=================================  ===================  ===================
setup slack, func, SS / TT / FF    7.4 / 82.9 / 120.5   10.0 / 84.3 / 121.4
                                   ps                   ps
hold slack, func, SS / TT / FF     23.4 / 13.4 / 3.1    25.5 / 14.0 / 4.3
                                   ps                   ps
hold slack, shift, SS / TT / FF    20.3 / 13.4 / 3.1    25.0 / 14.0 / 4.3
                                   ps                   ps
setup slack, shift, SS / TT / FF   611.6 / 690.6 /      611.7 / 690.5 /
                                   734.0 ps             733.7 ps
worst slew at SS                   318 ps               312 ps
synthesized cells                  91,378               90,316
final cells                        92,238               91,110
cell area, utilisation             13,170.1 um2, 60.3%  13,050.2 um2, 59.8%
wire length                        520,622 um           501,869 um
vias                               996,559              971,623
wire capacitance                   92.2 pF              88.0 pF
power, workload                    57.8 mW              58.0 mW
workload length                    16,674 ns            16,426 ns
exceptions, excepted endpoints     12, 34,756           10, 34,596
coverage, lines / branches         99.47% / 98.65%      99.46% / 98.60%
clock skew (sign-off command)      57.0 ps              56.9 ps
insertion, SS / TT / FF            316.7 / 255.9 /      315.8 / 255.1 /
                                   226.2 ps             225.5 ps
skew, SS / TT / FF (own check)     57.0 / 52.6 /        56.9 / 52.5 /
                                   51.9 ps              51.8 ps
port register window, SS/TT/FF     15.5 / 15.9 /        14.8 / 15.4 /
                                   16.8 ps              16.3 ps
SLVT share                         17,144 of 92,238,    16,214 of 91,110,
                                   18.6%                17.8%
=================================  ===================  ===================

The die area (23,698.4 um2), the static IR drop (0.81% on VDD, 0.89% on
VSS), the throughput (4 positions a cycle), the block latency (23 cycles)
and the mutant scores (100% and 95%) are those of run r16. The workload
of the patched bench is longer, since it adds the read and write-back
loop, so its average power is not a like-for-like comparison.

The project's own checks on the ECO database: ``check-floorplan`` 32 of
32, ``check-final`` 10 of 10, ``scan-sim`` (9 chains, 10,876 scan flops,
3,761 shift steps), ``reset-xcheck`` on the patched RTL, and
``pair-timing`` with the views of ``views/eco1/`` (18 of 18; largest
difference between models and flat netlists +2.3 ps of setup and
−1.7 ps of hold at SS), whose fault runs failed as they must (−38.7 ps of setup difference and
+39.1 ps of hold difference at ``feed[0]``). On the release 1.0 database the same six checks passed
with the lines of run r16.

Not checked
===========

The register files have a typical view only, so the paths through them,
their power and their share of the drop are estimates. The IR drop uses
ideal supplies at the M9 straps. No SoC-level timing or power was run.
The GDS files of this run were not compared with those of earlier runs.
