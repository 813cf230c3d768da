..
   ===========================================================================
   index.rst : table of the implementation runs
   ===========================================================================

=====================
EEPP runs
=====================

Each run that decided something has a record beside this table. Timing
before the clock tree uses ideal clocks and placement parasitics, setup at
SS and hold at FF, with the functional constraints, 5% derates and the
uncertainty. The table below lists the runs in order.

=====  ==========  ==========  ========  ==========  ========  ========  =====  ==========  ======================================
Run    NUM_EVENTS  Stage       WNS (ps)  TNS (ps)    Hold      Overflow  DRC    Area (um2)  Decision
=====  ==========  ==========  ========  ==========  ========  ========  =====  ==========  ======================================
r01    8           synthesis   --        --          --        --        --     13,557.6    98,932 cells, twice the plan: use 6
r02    8           placement   −48.8     −1,245.5    0.0       --        --     13,978.0    floorplan and scan checks pass
r03    6           synthesis   --        --          --        --        --     12,437.0    90,460 cells
r04    6           placement   −26.0     −626.9      −2.7      --        --     12,776.7    within 45 ps; size still open
r05    6           placement   −19.2     −254.9      −4.6      --        --     11,976.5    make place; 84,939 placed cells
r06    6           global rt.  −97.7     −6,938.8    −4.3      0         --     --          tree met; R q products still short
r07    6           GDS         −2.7      −4.6        3.6       0         3,574  12,486.8    sign-off FAIL: register-file pin access
r08    6           global rt.  −10.6     −32.4       8.0       0         --     --          square of the scale in the whitening unit
r09    6           detail rt.  −17.7     −72.8       8.0       0         74     12,437.9    register files MY, no marker at pins
r10    6           clock tree  −18.4     −63.3       7.4       --        --     --          stock tree: SS spread 69.8 ps
r11    6           clock tree  0.5       0.0         7.4       --        --     --          SLVT gates, balance: SS spread 45.9 ps
r12    6           GDS         3.4       0.0         4.3       0         0      12,433.9    SIGNOFF PASS; pair timing met
r13    6           ECO         −11.9     −25.6       4.2       0         0      --          LMS from the buffer; launch skew fixes
r14    6           ECO         −22.3     −129.5      0.5       0         0      --          stopped in ECO rerouting (DRT-1231)
r15    6           GDS         10.0      0.0         4.3       0         0      13,050.2    SIGNOFF PASS; two-cycle coefficient paths
r16    6           GDS         10.0      0.0         4.3       0         0      13,050.2    release 1.0, SIGNOFF PASS with --release
r17    6           ECO         7.4       0.0         3.1       0         0      13,170.1    counter ECO attempt 14: SIGNOFF PASS
r18    6           GDS, ECO    7.4       0.0         3.1       0         0      13,170.1    release 1.1, SIGNOFF PASS with --release
r19    6           proofs      --        --          --        --        --     --          two-cycle path assertions proved in CI
r20    6           GDS, ECO    7.4       0.0         3.1       0         0      13,170.1    make signoff with proofs: 21 of 21 pass
r21    6           global rt.  −10.4     −65.8       7.8       0         --     --          compact derivative: on to routing
r22    6           GDS         11.4      0.0         2.7       0         0      13,126.7    compact derivative: SIGNOFF PASS
r23    6           GDS, ECO    7.4       0.0         3.1       0         0      13,170.1    shared scripts: releases rebuilt equal
r24    6           GDS         11.4      0.0         2.7       0         0      13,126.7    compact rebuilt equal from a clean clone
r25    6           GDS, ECO    11.4      0.0         2.7       0         0      13,126.7    three designs: out of memory; resumed, all pass
r26    6           GDS         12.0      0.0         5.0       0         0      13,170.8    reset notice: eepp_full and compact pass
r27    6           GDS         12.0      0.0         5.0       0         0      13,170.8    make signoff in one go: 27 steps, 2 h 5 min
=====  ==========  ==========  ========  ==========  ========  ========  =====  ==========  ======================================

Overflow needs global routing and DRC counts need detailed routing. The
r07, r12, r15 and r16 rows give the full sign-off runs on the final database
(extracted parasitics, propagated clocks), and their DRC columns count
router markers. Row r18 gives the ECO's final database of release 1.1,
built with release 1.0 in one ``make signoff``; its release 1.0 figures
equal row r16's.
Areas are standard-cell areas without taps and macros. ``runs/signoff.csv``
holds the figures that ``signoff run --record`` wrote in run r15, which
runs r16 and r18 wrote again unchanged, and the ECO configuration's
figures from attempt 14 of run r17, which run r18 wrote again unchanged.
The DRC
count of run r09 is the router's markers after four iterations, and its
timing is that of global routing. Rows r10 and r11 give the timing
after the clock tree and its repair, with propagated clocks and placement
parasitics. Row r17 gives attempt 14 of the counter ECO after three repair
rounds, as the sign-off command timed it in its full run on the
development build (setup at SS, hold at FF); its area is the sign-off
command's cell area, as in rows r15 and r16. Row r19 is the CI run that
first ran the proofs of the two-cycle paths (``make prove``); it builds
no layout beyond placement, and its layout columns stay empty. Row r20
ran ``make signoff`` with the proofs on a copy of run r18's build folder;
its databases are equal to run r18's. Row r21 is the compact derivative
(specification, section 15) at global routing, with the patched copy's
constraints, and row r22 the same layout's sign-off run on its final
database. Row r23 rebuilt releases 1.0 and 1.1 with the scripts that the
derivative shares; its databases equal run r18's, whose figures it
repeats. Row r24 rebuilt the derivative from a clean clone, equal to
run r22's build. Row r25 built all three designs from a clean clone for
release 1.2; the machine ran out of memory twice, and the build was
completed by a third ``make signoff`` after the sign-off runs were made
to take turns. Its row gives the derivative's figures, and its databases
equal those of runs r18 and r22. Row r26 gives ``eepp_full``'s figures in
release 1.2. Row r27 ran ``make signoff`` for release 1.2 in one go from a
clean clone; its ``eepp_full`` databases equal run r26's, whose figures it
repeats.

Records:

- ``r01_trial_synthesis.rst``
- ``r02_first_placement.rst``
- ``r03_synthesis_six_events.rst``
- ``r04_placement_six_events.rst``
- ``r05_flow_placement.rst``
- ``r06_clock_tree.rst``
- ``r07_first_routing.rst``
- ``r08_energy_scale.rst``
- ``r09_macro_orientation.rst``
- ``r10_clock_balance.rst`` (runs r10 and r11)
- ``r12_signoff.rst``
- ``r13_adaptation.rst``
- ``r14_closure_attempt.rst``
- ``r15_closure.rst``
- ``r16_release.rst``
- ``r17_counter_eco.rst``
- ``r18_release11.rst``
- ``r19_proofs.rst``
- ``r20_signoff_proofs.rst``
- ``r21_compact_placement.rst``
- ``r22_compact_signoff.rst``
- ``r23_release_rebuild.rst``
- ``r24_compact_rebuild.rst``
- ``r25_release12.rst``
- ``r26_release12.rst``
- ``r27_clean_signoff.rst``

The wall time of ``.ci/run`` by commit is kept apart from the runs above,
in ``ci_times.rst``.
