..
   ===========================================================================
   r26_release12.rst : core reset notice, both layouts and release 1.2
   ===========================================================================

=======================================================
Run r26: core reset notice, release 1.2 on two outlines
=======================================================

Run r26 repairs the handshake of a core reset with the APB side, lays out
the repaired copy on the release outline (``eepp_full``) and on the
compact outline (``eepp_compact``), and signs both off as release 1.2. The
machine had been replaced since run r25, so every build folder started
empty. Layouts ran at ``FULL_THREADS=8`` and ``COMPACT_THREADS=7``.

Cause
=====

In releases 1.0 and 1.1 the core set its ready flag again at the first
edge after its reset at which the synchronized request was low. While a
request was still in the core's synchronizer that was at once, so a core
reset of two to four ``clk`` cycles early in an access left the flag low
for less than one ``apb_clk`` period. The APB side then missed the reset,
or dropped its request after the core had already taken it again, and the
write was made after the reset.

Repair
======

``eco/core_reset_notice.patch``, applied after the counter patch, adds a
reset notice that the synchronized reset sets and does not clear, and
its acknowledge on the APB side. The APB side treats the core as in reset
while it sees the notice, and the core sets its ready flag only after the
acknowledge has fallen and the request is seen low (specification,
section 3.1). Synthesis with the release settings gave 91,838 cells
against 91,378 for the copy without the repair.

The bench's ``reset_access`` run of the copy adds a sweep of TARGET and
CTRL writes and TARGET reads with core resets of 2, 3 and 4 cycles at
every ``clk`` edge of the access (310 cases), because the bench has
twelve runs at most. In ``bench-run`` (Verilator):

=============================  ====================  ======================
Copy                           ``reset_access``      other eleven runs
=============================  ====================  ======================
without the repair             FAIL, 30 errors       not run
with the repair                PASS (115 us)         PASS
=============================  ====================  ======================

On the copy without the repair, with the error limit raised in a build
outside the repository, 25 of the 310 cases failed: 11 OKAY completions
later than the bound of section 3.1 (for example 25.1 ns after ``rst_n``
fell against 14.2 ns), 21 registers holding a written value after the
reset (TARGET 0x00362c23, CTRL 0x1) and 4 reads returning the value from
after the reset. In 14 cases the write was refused with PSLVERR and made
after the reset. The older class of ``reset_access``, which now fails on
an OKAY served after the reset, passes on the copy without the repair,
because its resets are released on an ``apb_clk`` edge; the check was
seen to fail in a build outside the repository whose resets were released
on ``clk``. The sweep passed at eleven other APB phases in such builds.

The latest refused access after ``rst_n`` rose was set up 27.6 ns after
it for a 2-cycle reset and 17.9 ns for a 40-cycle reset, against the
34.2 ns (7 ``clk`` and 7 ``apb_clk`` cycles) that the bench allows. A
probe outside the repository also measured, on the repaired RTL, the
transfer time (7 ``apb_clk`` cycles at 4 ns), the counters' edges and the
edges of STATUS.ACTIVE and BUSY that the specification now gives.

Layout
======

Both layouts ran from synthesis side by side in the development folder
from 16:42, ``eepp_full`` in 52 min and ``eepp_compact`` in 72 min. The
table gives the figures at global routing and after the routed-database
rounds.

==========================================  =============  =============
Figure                                      eepp_full      eepp_compact
==========================================  =============  =============
utilization at the floorplan                54.8%          61.4%
placed cells, without taps                  89,651         89,500
overflow at global routing                  0              0
setup WNS at SS after global routing        −11.7 ps       −6.5 ps
setup WNS at SS after detailed routing      +2.5 ps        +0.2 ps
hold WNS at FF after detailed routing       +3.5 ps        −2.3 ps
setup / hold after the rounds               +12.0 / +3.5   +9.8 / +4.2
==========================================  =============  =============

The first sign-off run of ``eepp_full`` failed one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 420 s
           fail slew/func/SS: 5 pins over; worst lms/g_entry[26].value[59]$_DFF_P_/SI 0.3622 ns (at most 0.32)

Setup and hold were met after detailed routing, so both routed-database
rounds had passed the database on unchanged without looking at slew. The
flow's own timing showed the same five pins on one net. From commit
``e7fe2bc`` a round that starts with a slew violation repairs as well.
Round 1 of ``eepp_full`` then changed or added six cells (a resize for
slew, three threshold-voltage swaps for setup and one hold buffer among
them) and routed their 21 nets again, once more after the router found a
scan input without an access point, and ended with no slew violation,
setup +12.0 ps and hold +3.5 ps. The derivative's round 2 started with no slew violation, so its
database is unchanged by the fix.

Sign-off of the development build
=================================

``signoff run --record`` on the development build wrote both designs'
figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS eepp_full: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS eepp_compact: 30 passed; not applicable: frozen, antenna, levels, record

==========================================  =====================  =====================
Figure (SS / TT / FF)                       eepp_full              eepp_compact
==========================================  =====================  =====================
setup slack (ps)                            12.0 / 94.6 / 129.4    9.8 / 86.4 / 125.6
hold slack (ps)                             25.9 / 12.8 / 5.0      21.7 / 11.3 / 4.2
insertion delay (ps)                        328.0 / 263.2 / 230.6  299.1 / 239.2 / 209.7
skew (ps)                                   78.6 / 63.7 / 56.7     52.9 / 46.7 / 44.5
port-register window (ps)                   13.8 / 11.5 / 10.8     11.3 / 11.0 / 11.5
SLVT share of the final cells               18.8%                  18.3%
static IR drop, VDD / VSS                   0.81% / 0.89%          0.77% / 0.86%
power, workload                             57.9 mW                57.7 mW
final cells                                 92,370                 92,224
==========================================  =====================  =====================

The skew of ``eepp_full`` at SS is 1.4 ps inside its limit, against
57.0 ps for release 1.1. At the clock tree stage the balance pass ended
with its registers from 265.3 to 303.7 ps, and the final check reads
225.6 to 304.2 ps; which registers arrive early on the routed database
was not looked into.

Release bars
============

Both ``signoff run --release`` runs read the development build, at commit
``1d01017``, each in an output folder of its own, and the compact
derivative's own checks that had not yet run (the two layout faults, scan
shift and its fault, the reset check, pair timing and its fault, and the
proofs) ran on it afterwards and passed:

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       6 of 6 items passed, 524 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eepp_compact: 31 passed; not applicable: frozen, antenna, levels

   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS eepp_full: 31 passed; not applicable: frozen, antenna, levels

Pair timing of two abutted copies, largest difference of the models from
flat timing (model minus flat, per path), with 41 boundary paths a corner
met:

======  ========================  ========================
Corner  eepp_full (setup / hold)  eepp_compact
======  ========================  ========================
SS      +3.8 / −3.2 ps            +4.6 / −3.9 ps
TT      +1.7 / −1.9 ps            +2.5 / −2.4 ps
FF      +0.9 / −0.9 ps            +1.0 / −1.4 ps
======  ========================  ========================

Clean build
===========

``make signoff`` ran three times in a clean clone with an empty build
folder:

- at ``c40639d`` from 17:37, stopped by hand at 18:35, when the slew fix
  changed the routed-database rounds;
- at ``e7fe2bc`` from 18:35, stopped by hand at 18:59: the two layouts'
  makes checked the repaired copy's synthesis hash at once, one removed
  the other's temporary file, and the compact layout failed at its start.
  Commit ``bb1e8e4`` gives each make a file of its own;
- at ``bb1e8e4`` from 18:59:50 to 21:26:51, with 16 steps passed and 11
  failed. The clone was brought to ``311e68b`` (the
  views of ``eepp_full`` after the fix) at 19:36 and to ``1d01017`` (its
  record figures) at 20:11, while the layouts ran; those commits change no
  input of a layout stage.

In the third run ``eepp_full`` passed every step: ``full-gds`` in
6,768 s, its views, ``SIGNOFF PASS eepp_full: 31 passed`` (``record``
18 of 18) and its ten own checks. Every database of ``eepp_full``, from
``2_floorplan`` to ``6_final`` and ``6_final.v``, equals the development
build's byte for byte, and so does its routed picture. The GDS files were
not compared.

The compact layout's router in its first routed-database round was killed
at about 20:26 by the kernel for want of memory (15.2 GB resident),
while the two ``--release`` runs above had been started by hand beside the
two layouts' routers. The compact branch's later steps then failed for
want of a database. Its databases up to ``4_1_tree`` equal the development
build's. ``4_cts``, ``5_grt`` and ``5_route`` differ from it in 55 bytes
of 51.6 MB (``4_cts``), while the logs of the three stages report the
same figures line for line. The cause was not found. ``make
compact-gds`` was started again in the clone at about 21:05 to finish the
layout. It passed in 1,332 s, both rounds ended with setup +9.8 ps, hold
+4.2 ps and no slew violation as in the development build, and its final
netlist and routed picture equal the development build's, while
``6_final.odb`` differs in 99 bytes of 193 MB. On that database, after
``make compact-views`` (the clone stayed clean), ``signoff run
signoff/eepp_compact.toml --release`` gave ``SIGNOFF PASS eepp_compact:
31 passed; not applicable: frozen, antenna, levels``. The compact own
checks were not run again on it.

So ``make signoff`` did not run to its end in one go, and its wall time is
not measured. The lesson of run r25 holds: nothing may run beside it.

CI
==

``.ci/run`` on a clean clone of ``1d01017`` with ``CI_THREADS=4`` passed
11 of 11 steps in 1,845 s, beside the ``--release`` runs and the third
``make signoff``.

Not checked
===========

- A second core reset during the notice handshake, and an APB reset
  during it, were not simulated. The window after a core reset with
  ``apb_clk`` stopped was derived from the RTL and not simulated.
- Which registers make the skew of ``eepp_full`` at SS (78.6 ps) was not
  looked into.
- The GDS files of the clean build were not compared with the
  development build's.
