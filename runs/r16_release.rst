..
   ===========================================================================
   r16_release.rst : release run of release 1.0
   ===========================================================================

==========================
Run r16: release run (1.0)
==========================

Run r16 is the release run of release 1.0, commit ``b3730ab``. It ran
``make signoff`` in a clean clone of that commit with an empty build
folder, in one go, at ``THREADS=8`` and ``SIGNOFF_JOBS=8``: synthesis to
GDS, the hand-off views, the sign-off command with ``--record``, and the
project's own checks. When the sign-off command had ended, ``signoff run
signoff/eepp.toml --release -j 8`` ran on the same build beside the own
checks. Nothing had been built in the folder before, and no stage was
started by hand.

Commit ``b3730ab`` differs from the RTL freeze and from run r15 in two
ways. The locked limits now hold the outline as a goal
(``die_area_um2`` at most 23,700 um2). The constraints views are written
in one order (below), and the two committed SDC views were rebuilt from
run r15's final database with that fix.

Constraints views in one order
==============================

A clean ``make signoff`` of commit ``995a07e``, with the new limits
copied in, gave every figure of run r15 but failed ``rebuilt``. Its two
SDC views differed from the committed ones only in line order: the
derates on ``fakeregfile_64x64`` came after those on
``fakeregfile_32x46`` in the build and before them in ``views/``
(``eepp_func.sdc`` lines 1990 to 1993, ``eepp_shift.sdc`` lines 619 to
622). ``write_sdc`` lists the derates of library cells in the order of
its own cell table, which is not the same in every session.

``flow/scripts/views_sdc.tcl`` now puts each run of library-cell derate
lines in order of cell name after ``write_sdc`` (``flow/scripts/
sdc_order.tcl``). Derates on different cells do not act on one another,
so the constraints are unchanged. ``make sdc-order``, part of ``make ci``,
puts two cases with the same lines in different orders in order and
compares both with one expected file. It failed both cases with the
ordering step taken out. ``make views`` with the fix, run on run r15's
final database, rebuilt the LEF, the pin order and the six timing models
equal to the committed ones, and moved only the two register-file derate
pairs of each SDC view.

Layout stages
=============

``make signoff`` ran in 9,416 s (2 h 37 min), with no other layout job on
the machine. ``.ci/run`` at ``CI_THREADS=6`` ran beside it during
synthesis and placement, and the release bars (below) during the own
checks.

================================  ==========  ====================================
Part                              Time        Result
================================  ==========  ====================================
synthesis                         4.4 min     90,316 cells
floorplan, grid, taps, scan       1.9 min
global and detailed placement     22.1 min    88,238 cells without taps
clock tree and repair             4.5 min
global routing                    5.5 min     no overflow
detailed routing                  37.0 min    0 violations
extraction, ECO rounds 1 and 2    23.2 min    setup +10.0 ps at SS, hold +4.3 ps
                                              at FF
final database and GDS            0.8 min     91,110 cells
``make gds`` in all               99.5 min
``make views``                    8.1 min     every view equal to ``views/``
sign-off command                  31.3 min    ``SIGNOFF PASS``, 30 passed
own checks and pair timing        18.0 min    6 of 6 passed
================================  ==========  ====================================

The stage times are the differences between the dates of the stage logs.
The log of every layout stage from placement to the final database equals
run r15's line for line, once lines that give a time, a memory figure or a
path are left out. The 95 figures of the sign-off command's report equal
run r15's except the time of the rtl simulation, and the written netlist
equals run r15's. The routed and placed pictures that
``flow/scripts/image.tcl`` writes from this run's databases equal those of
run r15 byte for byte. No figure moved from run r15.

Sign-off
========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  size         2 of 2 items passed, 43 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 82 s
   PASS  bench        16 of 16 items passed, 115 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 181 s
   PASS  macros       11 of 11 items passed, 293 s
   PASS  lvs          7 of 7 items passed, 331 s
   PASS  electrical   13 of 13 items passed, 427 s
   PASS  parasitics   3 of 3 items passed, 435 s
   PASS  corners      11 of 11 items passed, 438 s
   PASS  slack        36 of 36 items passed, 438 s
   PASS  crossings    8 of 8 items passed, 584 s
   PASS  rtl          7 of 7 items passed, 694 s
   PASS  power        4 of 4 items passed, 806 s
   PASS  exceptions   3 of 3 items passed, 1034 s
   PASS  clocks       16 of 16 items passed, 1034 s
   PASS  constrained  19 of 19 items passed, 1034 s
   PASS  sdc          21 of 21 items passed, 1034 s
   PASS  ir           2 of 2 items passed, 1099 s
   PASS  routing      6 of 6 items passed, 1171 s
   PASS  gatesim      24 of 24 items passed, 1198 s
   PASS  drc          3 of 3 items passed, 1233 s
   PASS  mutants      2 of 2 items passed, 1283 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 584 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS eepp: 30 passed; not applicable: frozen, antenna, levels, record

The notes of the run are those of run r15. The exception note names the
two-cycle coefficient paths, which rest on the assertion
``coefficients_settled``, and the mutants note names survivor 98
(specification, section 11.1). ``goals`` now judges three goals, with
``die_area_um2`` at 23,698 against at most 23,700. The figures that
``--record`` wrote equal the row already in ``runs/signoff.csv``, so the
file did not change.

=================================  ==========================================
Figure                             Run r16 (equal to run r15)
=================================  ==========================================
setup slack, func, SS / TT / FF    10.0 / 84.3 / 121.4 ps
hold slack, func, SS / TT / FF     25.5 / 14.0 / 4.3 ps
cells                              90,316 synthesized, 91,110 final
die area                           23,698.4 um2
wire length                        501,869 um
power, workload                    58.0 mW
=================================  ==========================================

The project's own checks in the same build:

.. code-block:: text

   PASS  insertion_ss    latest arrival 315.8 ps over 10797 registers (limit 350)
   PASS  skew_ss         arrivals 233.3 to 290.1 ps, skew 56.9 ps (limit 80)
   PASS  insertion_tt    latest arrival 255.1 ps over 10797 registers (limit 350)
   PASS  skew_tt         arrivals 182.3 to 234.8 ps, skew 52.5 ps (limit 80)
   PASS  insertion_ff    latest arrival 225.5 ps over 10797 registers (limit 350)
   PASS  skew_ff         arrivals 155.8 to 207.6 ps, skew 51.8 ps (limit 80)
   PASS  port_window_ss  82 registers, 261.8 to 276.6 ps, window 14.8 ps (limit 40)
   PASS  port_window_tt  82 registers, 205.7 to 221.1 ps, window 15.4 ps (limit 40)
   PASS  port_window_ff  82 registers, 177.3 to 193.7 ps, window 16.3 ps (limit 40)
   PASS  slvt_share      16214 of 91110 cells SLVT, 17.8% (limit 28%)
   scan-sim PASS: 9 chains, 10876 scan flops, 3761 shift steps
   PASS  reset-xcheck  no control output unknown after reset
   === check-floorplan: passed in 13 s
   9 passed, 0 failed

The pair comparison, model minus flat, largest per corner over 41
boundary paths, all of which met setup and hold:

=======  =====================  =====================  ======================
Corner   Setup                  Hold                   Flat worst setup / hold
=======  =====================  =====================  ======================
SS       +2.3 ps (feed[24])     −1.7 ps (feed[24])     425.4 / 132.0 ps
TT       +1.5 ps (feed[24])     −1.2 ps (feed[24])     550.7 / 84.9 ps
FF       +1.0 ps (feed[32])     −0.9 ps (feed[24])     622.4 / 53.0 ps
=======  =====================  =====================  ======================

Its fault run failed as it must, with −38.7 ps of setup difference and
+39.1 ps of hold difference at ``feed[0]``.

Release bars
============

``signoff run signoff/eepp.toml --release -j 8`` on the same build, at
commit ``b3730ab``, started when the sign-off command had ended and took
1,895 s (32 min):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 649 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eepp: 31 passed; not applicable: frozen, antenna, levels

Every other check passed with the items of the run above, and ``record``
compared the figures with ``runs/signoff.csv``. No pending list exists.
Commit ``b3730ab`` is therefore named release 1.0.

CI times
========

``.ci/run`` on this machine, clean checkout, every step passed:

=========  ============  ====================================  ==========
Commit     CI_THREADS    Beside                                Wall time
=========  ============  ====================================  ==========
8a0a57d    6             other jobs                            32 min
a662bec    14            nothing                               33 min
46d7d3a    6             an eight-thread layout run            34 min
11f7c08    6             an eight-core sign-off run            38 min
b3730ab    6             the eight-thread release run (r16)    32 min
97acff2    14            nothing                               33 min
=========  ============  ====================================  ==========

The runs up to ``11f7c08`` had 9 steps, and those from ``b3730ab`` on
have 10, with ``sdc-order``. Commit ``97acff2`` differs from ``b3730ab``
only in documents and a test comment. On ``b3730ab`` placement took 1,698 s of the 1,898 s, and
the bench 352 s beside it. Most of the placement time is spent in the
first timing-driven repair of global placement, which estimates the
parasitics of the scan enable and scan input nets (over 10,000 pins each)
again after every change to a scan flop.

Not checked
===========

The register files have a typical view only, so the paths through them,
their power and their share of the drop are estimates. The IR drop uses
ideal supplies at the M9 straps. No SoC-level timing or power was run.
