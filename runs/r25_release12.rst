..
   ===========================================================================
   r25_release12.rst : release run of release 1.2, out of memory and resumed
   ===========================================================================

==================================================
Run r25: release run (1.2), out of memory, resumed
==================================================

Run r25 was to be the release run of release 1.2: one ``make signoff`` in
a clean clone of commit ``0b1f35c`` with an empty build folder, building
release 1.0, the counter ECO of release 1.1 and the compact derivative,
then ``signoff run --release`` on the three configurations. It ran at
``THREADS=8``, ``COMPACT_THREADS=7`` and ``SIGNOFF_JOBS=8`` unless said
below. The machine has 15 cores and 48 GB of memory and no swap.

``make signoff`` did not complete in one go. The kernel killed the ECO's
detailed router twice for want of memory, the schedule of the sign-off
runs was changed (commit ``4841fff``), and a third ``make signoff`` at
that commit completed in the same folder, reusing the stages that the
first had made. So the build is complete and every step passed on it,
but the one uninterrupted run from an empty folder that a release needs
has not been made, and its wall time with all three designs is not
measured.

First run at 0b1f35c
====================

``make signoff`` started at 03:11:01 in the empty folder and ended at
05:39:51 (8,930 s) with 26 steps passed and 8 failed.

=============================  ==========  ==========================================
Step                           Time        Result
=============================  ==========  ==========================================
``gds`` (release 1.0)          4,857 s     passed; beside the derivative's layout
``views``                      325 s       passed
release 1.0 sign-off           1,593 s     ``SIGNOFF PASS eepp: 31 passed``
release 1.0 own checks         1,070 s     7 of 7 passed (faults among them)
``compact-gds``                6,866 s     passed; from synthesis, beside ``gds``
``compact-views``              348 s       passed
derivative sign-off            1,716 s     ``SIGNOFF PASS eepp_compact: 31 passed``
derivative own checks          1,642 s     10 of 10 passed (faults among them)
``eco1-gds``                   2,534 s     FAILED: detailed router killed in round 1
ECO views and five own checks  1 s         FAILED: no ECO database
ECO sign-off                   360 s       ``SIGNOFF FAIL``: no ECO database
ECO reset check, proofs        153 s       3 of 3 passed (need no layout)
=============================  ==========  ==========================================

At about 05:18 the kernel's out-of-memory killer ended the detailed router
of the ECO's first repair round (``openroad``, 14.1 GB resident). At that
time the release 1.0 sign-off had ended, the derivative's sign-off and own
checks were running, and a ``signoff run signoff/eepp.toml --release -j
4`` had been started by hand beside ``make signoff`` at 05:08, in its own
output folder. That extra run added one more sign-off process of about
5.6 GB to the machine. It ended at 05:41:50 with ``SIGNOFF PASS eepp: 31
passed; not applicable: frozen, antenna, levels``.

Second run at 0b1f35c
=====================

``make signoff SIGNOFF_JOBS=6`` started again in the same folder at
05:42:00, with nothing else on the machine. The finished stages were
reused by their hashes, the ECO stage went on from its first repair round,
and the release 1.0 and derivative sign-off runs started again side by
side. At 05:53:53 the kernel killed the ECO's detailed router again (14.3
GB resident), with 48.2 GB in use and 177 MB available. The largest
processes at that moment were the router (13.6 GB), the two sign-off runs
(6.0 and 5.7 GB), and their and the own checks' sessions of ``openroad``
(4.6, 4.2, 3.6, 3.4 and three of 1.7 GB). The run was stopped by hand at
06:09, since the ECO steps could no longer pass.

So the cause lies in the schedule of ``make signoff`` and not in the
extra run alone: two sign-off runs beside the ECO's detailed routing do
not fit in 48 GB. Run r18, which passed, had one sign-off run beside the
ECO stage, and the derivative's branch added the second.

Commit ``4841fff`` makes the three sign-off runs of ``make signoff`` take
turns on a lock (``build/signoff.lock``); the layout stages and own checks
still run side by side.

Third run at 4841fff
====================

The clone was brought to commit ``4841fff``, which changes only
``scripts/signoff_steps.sh`` beside commit ``7c4a8d4``'s documents, and
``make signoff`` started again in the same folder at 06:09:30, at the
defaults. A ``signoff run signoff/eepp.toml --release`` waited on the
same lock and took its turn between the make's sign-off runs.

It ended at 07:47:02 (5,852 s) with 34 steps passed and none failed:

=============================  ==========  ==========================================
Step                           Time        Result
=============================  ==========  ==========================================
layout and views, both         2 s         every stage reused by its hash
release 1.0 sign-off           1,588 s     ``SIGNOFF PASS eepp: 31 passed``
release 1.0 own checks         1,072 s     7 of 7 passed (faults among them)
derivative sign-off            3,205 s     ``SIGNOFF PASS eepp_compact: 31 passed``,
                                           with its wait on the lock
derivative own checks          1,506 s     10 of 10 passed (faults among them)
``eco1-gds``                   3,988 s     passed; from the first repair round
``eco1-views``                 400 s       passed
ECO own checks                 962 s       8 of 8 passed (faults among them)
ECO sign-off                   1,461 s     ``SIGNOFF PASS eepp_eco1: 32 passed``,
                                           with its wait on the lock
=============================  ==========  ==========================================

Each sign-off run compared its figures with ``runs/signoff.csv``
(``record`` passed), so every figure equals that of runs r18 (release
1.0 and 1.1) and r22 (the derivative). The clone's tree was clean at the
end: every committed view rebuilt equal. The routed picture of the
derivative that ``make compact-gds`` drew equals
``doc/images/compact_routed.png`` byte for byte.

Equality with the earlier builds
================================

Every database of the three designs equals that of the build that the
earlier runs signed off, byte for byte:

- release 1.0: ``2_floorplan``, ``3_pdn``, ``3_taps``, ``3_scan``,
  ``3_global``, ``3_place``, ``4_1_tree``, ``4_cts``, ``5_grt``,
  ``5_route``, ``5_eco_1``, ``5_eco``, ``6_final`` and ``6_final.v``
  equal run r18's;
- release 1.1: ``5_func_place``, ``5_func``, ``5_func_1`` to ``5_func_5``,
  ``6_final`` and ``6_final.v`` equal run r18's;
- the derivative: the same fourteen files as release 1.0 equal run r22's.

The three GDS files differ from those runs' only in the dates of their
library and structure headers (184, 187 and 184 of them): with those set
to zero, their SHA-256 are equal. The synthesized netlists differ only in
the source paths of their ``src`` attributes. The comparison of GDS files
used a short script outside the repository, as in run r23.

Release bars
============

Each ``signoff run --release`` ran on the build of the third run at
commit ``4841fff``, in an output folder of its own under
``build/signoff-release/``:

- ``signoff/eepp.toml --release -j 8`` took its turn on the lock during
  the third run and took 1,557 s (07:02:57 to 07:28:54);
- ``signoff/eepp_compact.toml --release -j 8`` took its turn at the end
  of the third run, and ``signoff/eepp_eco1.toml --release -j 7`` ran
  beside it when the third run had ended; they took 1,335 s and 1,147 s
  (from 07:47), with nothing else on the machine, and memory use peaked
  at 38.0 GB.

.. code-block:: text

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 514 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eepp: 31 passed; not applicable: frozen, antenna, levels

   PASS  rebuilt      10 of 10 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 306 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       2 of 2 items passed, 96 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eepp_eco1: 32 passed; not applicable: antenna, levels

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       5 of 5 items passed, 418 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS eepp_compact: 31 passed; not applicable: frozen, antenna, levels

Every other check of each passed (the lines above are the release bars;
the full output is in each folder's ``report.json``). The clone's tree
was clean after all three. The ``--release`` run on release 1.0 made by
hand during the first run, at commit ``0b1f35c``, had given the same
verdict line on the same release 1.0 build.

The derivative's figures, equal to run r22's: die 177.984 x 119.070 um
(21,192.6 um2), utilization 61.1% at the floorplan and 67.3% at sign-off;
setup slack 11.4 / 91.5 / 130.7 ps and hold slack 24.5 / 13.6 / 2.7 ps
at SS / TT / FF; insertion delay 303.3 / 244.5 / 215.5 ps, skew 55.4 /
47.9 / 45.7 ps and port-register window 18.9 / 17.1 / 16.6 ps; SLVT
18.0% of the final cells; static IR drop 0.77% on VDD and 0.86% on VSS;
power 57.8 mW on the workload; 91,378 cells synthesized, 89,152 placed and
91,988 final. No figure of release 1.0 or 1.1 moved.

CI
==

``.ci/run`` on a clean clone of commit ``f3f4e45``, which holds this
record, ran with an empty HOME on the idle machine after the release
bars: 11 of 11 steps passed in 1,307 s, placement 1,229 s.

Memory
======

A sampler outside the repository read ``free`` every 10 s during the
second and third runs. In the second, use rose to 48.2 GB at 05:53:52,
when the router was killed. In the third, with one sign-off run at a time,
the peak was 41.2 GB in use and 7.1 GB available, at 06:39:43, in the
ECO's second repair round beside the derivative's sign-off and the
release 1.0 own checks.

Not done
========

- No uninterrupted ``make signoff`` from an empty folder has been run at
  commit ``4841fff``, so its wall time with the three designs is not
  measured. The parts above give an estimate of about 3.3 hours on the
  critical path (release 1.0 to GDS and views, the ECO stage, its views
  and its sign-off), within the aim of about 4.5 hours, but it is an
  estimate.
- The memory peak of a whole uninterrupted run at ``4841fff`` is not
  known; the third run began with the layout of release 1.0 and the
  derivative already made, and the two layouts side by side are not in
  its samples (runs r23 and r24 ran them side by side without a fault).
