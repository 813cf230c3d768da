..
   ===========================================================================
   r20_signoff_proofs.rst : make signoff with the proofs as own checks
   ===========================================================================

===================================================
Run r20: make signoff with the proofs as own checks
===================================================

Run r20 ran ``make signoff`` at ``THREADS=8`` and ``SIGNOFF_JOBS=8`` in a
clean clone of commit ``ddeda6c``, which adds the proofs of the two-cycle
paths (specification, section 11.2) to the own checks of both releases.
Its build folder was a copy of run r18's, so that only the stages whose
inputs had changed would run. It is not a release run: release 1.1
stays commit ``f41b0f0`` with run r18, and ``signoff run --release`` was
not run on this build.

What ran again
==============

The routed SPEF of release 1.0 carries the date of its extraction, and
the extraction rule followed dates, so the fresh clone extracted the
routed database again, the first ECO round hashed the new SPEF, and that
round ran again. Its database came out equal byte for byte to run r18's,
so the second round, the final stage and the whole ECO of release 1.1
did not run again. The final database, the GDS and the first ECO round's
database are equal by SHA-256 to run r18's. Commit ``3747682`` then made
the extraction follow the content of its inputs and the ECO round hash
them in place of the SPEF; this run did not have that change.

After the run, the same clone was moved to commit ``b59d2f8``, which has
that change, and ``make gds THREADS=8`` ran twice on its build folder.
The first run, which met no extraction hash yet, extracted again and
redid the first ECO round once (17 min), again with a database equal to
run r18's. Then every tracked file of the checkout was touched, as a
fresh checkout would date them, and the second run started no OpenROAD
stage and ended in 1.2 s.

Steps
=====

``make signoff`` passed 21 of 21 steps in 4,463 s (74 min).

=========================  ========  ==========================================================
Step                       Time      Result
=========================  ========  ==========================================================
gds                        963 s     extraction and first ECO round again; rest reused
views                      329 s     views of release 1.0
eco1-gds                   3 s       reused
eco1-views                 379 s     views of release 1.1
signoff                    1,360 s   ``SIGNOFF PASS eepp: 30 passed; not applicable: frozen,
                                     antenna, levels, record``
check-floorplan            11 s      passed
check-final                212 s     passed
scan-sim                   100 s     passed
reset-xcheck               1 s       passed
pair-timing                263 s     passed
pair-timing-fault          163 s     passed (the check fails on its fault)
prove-release              59 s      ``coefficients_settled`` proved; enable in step 18
eco1-check-floorplan       30 s      passed
eco1-check-final           199 s     passed
eco1-scan-sim              101 s     passed
eco1-reset-xcheck          1 s       passed
eco1-pair-timing           251 s     passed
eco1-pair-timing-fault     170 s     passed (the check fails on its fault)
eco1-prove                 80 s      ``access_settled`` and ``coefficients_settled`` proved
prove-fault                10 s      each of the three faults fails its assertion
eco1-signoff               1,002 s   ``SIGNOFF PASS eepp_eco1: 31 passed; not applicable:
                                     antenna, levels, record``
=========================  ========  ==========================================================

The ECO's sign-off gave the figures of run r18: setup slack 7.4 ps, hold
slack 3.1 ps, 91,378 synthesized cells, 12 exceptions over 34,756
endpoints, 57.8 mW. The ``rebuilt`` checks of both configurations passed
(10 of 10 items each), so the views built again equal the committed ones,
and so did ``lock`` (2 of 2 and 1 of 1), with the locked files beside the
clone. ``runs/signoff.csv``
came out unchanged. The ``record`` check was not applicable in both
sign-offs: with ``--record`` the command writes its 16 figures to
``runs/signoff.csv`` and does not compare them, as in the ``make
signoff`` runs before it.
