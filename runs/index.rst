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

=====  ==========  ==========  ========  ==========  ========  ========  ======  ==========  ======================================
Run    NUM_EVENTS  Stage       WNS (ps)  TNS (ps)    Hold      Overflow  DRC     Area (um2)  Decision
=====  ==========  ==========  ========  ==========  ========  ========  ======  ==========  ======================================
r01    8           synthesis   --        --          --        --        --      13,557.6    98,932 cells, twice the plan: use 6
r02    8           placement   −48.8     −1,245.5    0.0       --        --      13,978.0    floorplan and scan checks pass
r03    6           synthesis   --        --          --        --        --      12,437.0    90,460 cells
r04    6           placement   −26.0     −626.9      −2.7      --        --      12,776.7    within 45 ps; size still open
r05    6           placement   −19.2     −254.9      −4.6      --        --      11,976.5    make place; 84,939 placed cells
r06    6           global rt.  −97.7     −6,938.8    −4.3      0         --      --          tree met; R q products still short
r08    6           detail rt.  −17.7     −72.8       8.0       0         74      12,437.9    register files MY, no marker at pins
=====  ==========  ==========  ========  ==========  ========  ========  ======  ==========  ======================================

Overflow needs global routing (run r06) and DRC counts need detailed
routing. The DRC count of run r08 is the router's markers after four
iterations, and its timing is that of global routing. Areas are
standard-cell areas without taps and macros.

Records:

- ``r01_trial_synthesis.rst``
- ``r02_first_placement.rst``
- ``r03_synthesis_six_events.rst``
- ``r04_placement_six_events.rst``
- ``r05_flow_placement.rst``
- ``r06_clock_tree.rst``
- ``r08_macro_orientation.rst``
