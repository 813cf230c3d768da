..
   ===========================================================================
   ci_times.rst : wall time of continuous integration by commit
   ===========================================================================

========
CI times
========

Each row below is one run of ``.ci/run`` in which every step passed.
``.ci/run`` sets an empty HOME, and its steps share ``CI_THREADS`` cores,
by default all of the machine's. Placement runs beside the steps on the
RTL, so it sets the wall time, and the time of a run depends on what else
ran on the machine. The table lists the runs in order of commit, each
with the record that gives it.

=========  =====  ==========  ===========================================  =================  ===========  ==================  ======
Commit     Steps  CI_THREADS  Beside                                       Wall time          Placement    Other steps         Record
=========  =====  ==========  ===========================================  =================  ===========  ==================  ======
8a0a57d    9      6           other jobs                                   32 min             --           --                  r16
a662bec    9      14          nothing                                      33 min             --           --                  r16
46d7d3a    9      6           an eight-thread layout run                   34 min             --           --                  r16
11f7c08    9      6           an eight-core sign-off run                   38 min             --           --                  r16
b3730ab    10     6           the eight-thread release run (r16)           1,898 s (32 min)   1,698 s      bench 352 s         r16
97acff2    10     14          nothing                                      33 min             --           --                  r16
8cd30d4    10     6           an ECO run                                   42 min             38 min       eco-bench 50 s      --
f41b0f0    10     --          the first 22 minutes of run r18              1,269 s (21 min)   1,202 s      eco-bench 23 s      r18
e201484    11     --          a copy of an 18 GB build folder, two short   1,526 s (25 min)   1,437 s      prove 109 s         r19
                              proof runs
b59d2f8    11     --          nothing                                      1,391 s (23 min)   1,312 s      prove 88 s          --
91a9777    11     --          not recorded                                 1,630 s (27 min)   --           --                  --
fc646ed    11     7           the eight-thread release rebuild (r23)       1,759 s (29 min)   1,605 s      early 154 s         --
0b1f35c    11     --          not recorded                                 1,344 s (22 min)   --           --                  --
f3f4e45    11     15          nothing                                      1,307 s (22 min)   1,229 s      prove 76 s          r25
1d01017    11     4           two sign-off runs and make signoff (r26)     1,845 s (31 min)   1,630 s      bench 741 s         r26
399912f    11     --          not recorded                                 1,446 s (24 min)   --           --                  --
e162958    12     --          nothing                                      1,374 s (23 min)   1,298 s      bench 138 s         r27
201df8c    12     --          nothing                                      1,371 s (23 min)   1,290 s      bench 136 s         r27
=========  =====  ==========  ===========================================  =================  ===========  ==================  ======

The runs up to ``11f7c08`` had 9 steps. ``b3730ab`` and ``97acff2`` had
10, with ``sdc-order``, and from ``8cd30d4`` the ECO's bench took the
place of ``sdc-order``. The proofs of the two-cycle paths (``make
prove``) made 11 from ``e201484`` on, and the simulation of a core reset
with ``apb_clk`` stopped (``reset-stop``) 12 from ``e162958`` on. From
``201df8c`` that step is ``reset-handshake``, with two more groups of
cases and three faults. The time
of ``399912f`` is the one that the CI service reported on landing. Commit ``97acff2`` differs from
``b3730ab`` only in documents and a test comment. The runs with a record
were made on a clean checkout. The runs on ``8cd30d4``, ``b59d2f8`` and ``91a9777``
belong to no run record, and the time of ``91a9777`` is the one that
the CI service reported on landing. The run on ``fc646ed`` ran ``.ci/run``
on a clean clone with ``CI_THREADS=7`` beside run r23, so its time is
not that of an idle machine. The time of ``0b1f35c`` is the one that the
CI service reported on landing. The run on ``f3f4e45`` ran ``.ci/run`` on
a clean clone with an empty HOME on the idle machine after run r25, with
``CI_THREADS`` unset (15 cores). The run on ``1d01017``, the first with
the repaired copy's bench (``repair-bench`` in place of ``eco-bench``),
ran ``.ci/run`` on a clean clone with ``CI_THREADS=4`` on a new machine
of 15 cores, beside the two ``--release`` runs and the ``make signoff``
of run r26, so its time is not that of an idle machine.

The rows up to ``8cd30d4`` ran on the machine used before run r18. Those
of ``f41b0f0`` and ``e201484`` ran on the machine of runs r18 and r19,
which has 15 cores. The machine of the ``b59d2f8`` row and the
``CI_THREADS`` of the last three rows were not recorded.

Steps
=====

Since ``e201484``, ``make ci`` runs the model's self-test, compares the committed vectors
with fresh ones, and runs ``signoff run signoff/eepp.toml --only
lock,design,bench,mutants,coverage``, the four-state reset simulation, the
bench of the ECO's patched copy (``make eco-bench``, which runs ``signoff
run signoff/eepp_eco1.toml --only lock,design,bench``) and the proofs of
the two-cycle paths with their faults (``make prove``). Beside them it
builds the layout through placement and scan stitching
(``build/eepp/3_place.odb``, without the report and picture of ``make
place``). On the placed database it then runs four steps at once:
``signoff run --early``, the floorplan and scan check, the same check on a
layout with one feed pin moved, which must fail, and a shift of patterns
through every scan chain. The run ends with the result and time of each
step and a line ``N passed, N failed``.

Placement
=========

In run r16 most of the placement time was spent in the first
timing-driven repair of global placement, which estimates the parasitics of the scan enable and
scan input nets (over 10,000 pins each) again after every change to a
scan flop. In run r19 the steps on the RTL took, one after another,
model 0 s, vectors 4 s, bench 149 s, reset simulation 0 s, ECO bench 29 s
and proofs 109 s, and ended long before placement, so the proofs did not
lengthen CI. The steps on the placed database then took: early sign-off
83 s, floorplan check 13 s, its fault 16 s and scan shift 89 s.

Not met
=======

No run came within the 20 minutes that CI aims at. The shortest, on
``f41b0f0``, took 21 min, of which placement took 20 min.
