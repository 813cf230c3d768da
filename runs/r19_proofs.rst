..
   ===========================================================================
   r19_proofs.rst : proofs of the two-cycle paths
   ===========================================================================

=========================================
Run r19: proofs of the two-cycle paths
=========================================

Run r19 is the first run of ``make prove`` (specification, section 11.2)
as a step of CI: ``.ci/run`` on a clean clone of commit ``e201484`` with an
empty HOME, on this machine with 15 cores. Beside it ran a copy of an
18 GB build folder and, near its end, two runs of the proof script on
bad inputs (below). The
step ran ``make -j 3 prove`` after the ECO's bench and beside placement.
Commit ``e201484`` changes no RTL, constraint or flow script of either
release: it adds the proof environment, the script, the make rules, one
fault and the CI step.

Results
=======

The step passed in 109 s. Its lines, in the order in which they ended:

=================================  ===================================================  ======
Run                                Result                                               Time
=================================  ===================================================  ======
fault ``coefficient_change``       bounded check fails ``coefficients_settled``         4 s
fault ``config_write_while_busy``  bounded check fails ``coefficients_settled``         4 s
fault ``counter_write_decode``     bounded check fails ``access_settled``               5 s
release 1.0 RTL                    ``coefficients_settled`` proved to depth 10; its     61 s
                                   enable reached in step 18
ECO copy (release 1.1)             ``access_settled`` and ``coefficients_settled``      109 s
                                   proved to depth 10; their enables reached in steps
                                   9 and 18
=================================  ===================================================  ======

Every fault failed on the assertion that it was expected to fail. Each time is that of one script run, whose proof and cover tasks ran side
by side. The faults run a bounded check to 40 cycles from reset. In the
fault ``config_write_while_busy`` the trace enables the core, starts a
sector, clears the enable and writes the target while the sector's tokens
still reach the correlator bank, which fails the assertion in cycle 18.

CI as a whole passed 11 of 11 steps in 1,526 s, of which placement took
1,437 s. The steps before placement's end (model 0 s, vectors 4 s, bench
149 s, reset simulation 0 s, ECO bench 29 s and proofs 109 s) ran one
after another beside placement and ended long before it, so the proofs
did not lengthen CI. The steps on the placed database followed: early
sign-off 83 s, floorplan check 13 s, its fault 16 s, scan shift 89 s.

Checks of the script on bad inputs
==================================

Run in the development tree with the script as committed in ``e201484``:

- the release 1.0 RTL with the fault ``config_write_while_busy`` applied,
  run as a design to prove (not as a fault): the base case passed to
  depth 10 and the induction step failed, and the script reported ``FAIL
  prove  prove status UNKNOWN``;
- the release 1.0 RTL asked for ``coefficients_settled`` and
  ``access_settled``: the script reported that the design holds only
  ``coefficients_settled`` and failed.

What was not run
================

Run r19 built no layout past placement and ran no sign-off. ``make
signoff`` with the proofs as own checks ran in run r20, on a copy of run
r18's build folder, not from an empty one. Run r18's release figures
stand; the proofs add no figure to the sign-off command's checks.
