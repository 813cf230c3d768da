..
   ===========================================================================
   r22_compact_signoff.rst : compact derivative to GDS and sign-off
   ===========================================================================

==================================================
Run r22: compact derivative to GDS and sign-off
==================================================

Run r22 carries the layout of run r21 on from global routing to GDS,
builds the derivative's views and runs ``signoff run
signoff/eepp_compact.toml --record`` and every own check on its final
database. The layout stages ran with the stage scripts and settings of run r21,
which commit ``4931b29`` still holds unchanged (``make compact-gds``,
``COMPACT_THREADS=7``). The
GDS merge stopped once, after writing its file, because the ORFS log
folder that it writes to did not exist in the derivative's build folder.
Commit ``9899497`` makes that folder, and the GDS was merged again from
the same final database. The views were built by ``make compact-views``
and committed (``728e27d``), and the sign-off run and the own checks ran
on that commit with the scan fault of ``371eb10``. Beside the run, an
eight-thread rebuild of releases 1.0 and 1.1 used the rest of the
machine.

Layout
======

Detailed routing ended with no violation (26,234, 4,384, 3,419, 127, 1
and 0 violations after its successive iterations), and the routed
database met setup at SS by 12.3 ps and missed hold at FF by 11.9 ps at
25 endpoints, the worst at the scan enable pin of an LMS register. The first ECO round inserted 21 hold buffers and 10 slew
buffers and sized one cell, and routed the nets of the 74 changed cells
again. The router stopped once on a pin without an access point
(``DRT-1231`` at ``lms/g_entry[11].value[61]``), and the round took up
that cell's nets and routed again with no violation. The round ended at
+11.4 ps of setup and +2.7 ps of hold, so the second round passed its
database on unchanged. The stage times on the shared machine were:

=====================================  =========
Stage                                  Minutes
=====================================  =========
floorplan, grid and taps               1
scan swap, placement and stitching     20
clock tree                             10
global routing                         3
detailed routing and extraction        28
ECO rounds                             42
final database and GDS                 3
=====================================  =========

The routed layout, in the colours of the README:

.. image:: ../doc/images/compact_routed.png

Sign-off
========

The sign-off run gave ``SIGNOFF PASS eepp_compact: 30 passed; not
applicable: frozen, antenna, levels, record`` in 1,631 s with 7 jobs. The
record check wrote its 16 figures to ``runs/signoff.csv`` for the first
time, so it compared none. Every fault of the configuration was caught:
the two bench faults of the patched copy, the moved feed pin, the late
port clock and the broken scan chain on the derivative's own databases.
The table gives its figures against those of release 1.1 (run r18).

=====================================  ====================  ====================
Figure                                 Release 1.1 (r18)     Derivative (r22)
=====================================  ====================  ====================
die                                    188.352 x 125.820     177.984 x 119.070
die area                               23,698.4 um2          21,192.6 um2
utilization, sign-off                  60.3%                 67.3%
setup, func, SS / TT / FF              7.4 / 82.9 / 120.5    11.4 / 91.5 / 130.7
hold, func, SS / TT / FF               23.4 / 13.4 / 3.1     24.5 / 13.6 / 2.7
setup, shift, SS / TT / FF             611.6 / 690.6 /       617.8 / 694.5 /
                                       734.0                 736.9
IR drop, VDD / VSS                     0.81% / 0.89%         0.77% / 0.86%
power, workload                        57.8 mW               57.8 mW
cells, synthesized / final             91,378 / 92,238       91,378 / 91,988
cell area                              13,170.1 um2          13,126.7 um2
wire length                            520,622 um            487,489 um
vias                                   996,559               987,314
wire capacitance                       92.2 pF               86.6 pF
exceptions (endpoints)                 12 (34,756)           12 (34,756)
coverage, lines / branches             99.47% / 98.65%       99.47% / 98.65%
mutants, all / control                 100% / 95%            100% / 95%
router violations, DRC                 0, pass               0, pass
=====================================  ====================  ====================

Slacks are in ps. Release 1.1 is an ECO of release 1.0 and carries its
new cones on top of release 1.0's wires, so its wire length is not the
derivative's reference: release 1.0 had 501,869 um (run r16), 2.9% more
than the derivative. The worst drop lies at the lane tables on both rails,
as in the released macro, and fell by 0.04 and 0.03 points, below the
range that section 15.3 of the specification had estimated (from the
released figures up to 0.90% and 1.00%). Why it fell was not
investigated. The worst setup path runs inside the correlator bank and the worst
hold path at FF from ``lms_error`` into ``lms``.

Own checks
==========

Every own check passed on the final database, and each fault failed its
check as it must:

=====================================  =====================================================
Check                                  Result
=====================================  =====================================================
``make compact-check-floorplan``       32 of 32 pass, starting utilization 61.1%
``make compact-check-final``           insertion delay 303.3 / 244.5 / 215.5 ps, skew
                                       55.4 / 47.9 / 45.7 ps, port-register window
                                       18.9 / 17.1 / 16.6 ps (SS / TT / FF), SLVT 18.0%
``make compact-scan-sim``              9 chains, 10,876 scan flops, 3,761 shift steps pass
``make compact-reset-xcheck``          no control output unknown after reset
``make compact-pair-timing``           41 paths a corner; largest model minus flat
                                       +2.3 / −1.7 ps (SS), +1.5 / −1.2 ps (TT),
                                       −1.3 / +1.0 ps (FF), setup / hold
``make compact-prove``                 ``access_settled`` and ``coefficients_settled``
                                       proved by k-induction to depth 10 (75 s)
faults                                 moved feed pin fails ``feed_offsets``, late port
                                       clock fails ``port_window``, broken chain fails
                                       the shift, late arcs fail the pair at ``feed[0]``
                                       (−38.5 ps setup, +38.8 ps hold)
=====================================  =====================================================

The first scan fault on the derivative stopped in its own script: the
chain walker took the last buffer on a flop's output, and on this layout
that buffer fed functional logic, so it found no next flop. The walker
now follows every buffer branch (``371eb10``); on release 1.0's final
database it plants the same break as before.

Not run
=======

The derivative was not built by ``make signoff`` from a clean clone.
``signoff run signoff/eepp_compact.toml --release`` ran afterwards on the
same build and the same committed views, with 7 jobs, and gave ``SIGNOFF
PASS eepp_compact: 31 passed; not applicable: frozen, antenna, levels`` in
1,349 s; its record check compared the 16 figures that the first run had
written and passed. The hold margin at FF (2.7 ps) is as small as
release 1.1's.
