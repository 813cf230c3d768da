..
   ===========================================================================
   r13_adaptation.rst : first layout with adaptation from the delay buffer
   ===========================================================================

==============================================
Run r13: adaptation from the delay buffer
==============================================

Run r13 is the first layout of the RTL in which the LMS unit trains on the
corrected sequence from the delay buffer (specification, section 7.2). It
was run with ``make place`` and ``make final`` at ``THREADS=6`` in the
project folder, beside other work on the machine. Timing is read as in run
r07. It decided the frozen outline, the placement of the LMS unit, two
changes to the clock tree and a second ECO round.

Size and outline
================

Synthesis gave 90,353 cells (r12: 85,494) with 10,876 flops. The table
gives the units that changed.

==================  ==============  ==============
Unit                Cells, r12      Cells, r13
==================  ==============  ==============
LMS                 14,278          18,656
LMS error           --              1,301
whitening           15,498          14,457
backend             11,193          11,315
total               85,494          90,353
==================  ==============  ==============

The whitening unit lost its update request, which the LMS unit now forms
itself. Placement gave 89,043
cells without taps, against the corrected plan of about 89,000.

.. code-block:: text

   Cells 11799.2 um2, macros 642.7 um2, core 186.19 x 123.66 um, die 188.352 x 125.820 um, utilization 54.0%

This outline is the one that the floorplan now holds as fixed figures
(specification, section 13.1).

Placement of the LMS unit
=========================

The LMS unit reads the delay buffer's word and writes the lane tables. The
placer put its master table and update pipeline in the south-west (centre
of the unit at 65.8, 25.2 um) and the new error unit beside the delay
buffer (69.5, 72.6 um). The register files sit along the north edge
(lane tables from x = 1.1 um, delay buffer at x = 47.1 um, y from 96.7 um).
The paths that cross between them were read at placement, with ideal clocks
at SS:

=======================================  ==========
Path                                     Slack (ps)
=======================================  ==========
any input of a lane table                558.6
delay buffer read data to its register   594.5
``corr_bits`` register to the LMS error  266.5
``corr_bits`` register to its port       260.2
=======================================  ==========

None of them costs timing, and the whitening unit, which reads 184 bits of
the lane tables each cycle against the 47 that the LMS unit writes, already
fills the space under the lane tables. No region was given to the LMS unit.

Clock tree and routing
======================

=============================  =============================================
Stage                          Result
=============================  =============================================
placement (ideal clocks)       setup WNS −24.1 ps, TNS −341.9 ps at SS; hold
                               WNS −6.0 ps at FF
clock tree and repair          balance to 260.7 .. 304.1 ps; setup −39.4 ps
                               (401 endpoints); 713 hold buffers
global routing                 0 overflow, 665,473 um; after repair setup
                               WNS −42.1 ps (TNS −728.8 ps), hold 8.0 ps
detailed routing               26,191 markers in the first iteration, 0 in
                               the last
ECO, before                    setup −22.2 ps (TNS −131.1 ps), hold −4.1 ps
ECO, after                     setup −11.9 ps (TNS −25.6 ps), hold 4.2 ps
=============================  =============================================

The ECO's repair reached −1.6 ps on the routed wires, and routing the 481
nets of the changed cells again took 10.3 ps back. Three endpoints failed
after it. Each path starts at a register clocked late and ends at one
clocked early:

.. code-block:: text

   correlator_bank/autocorrelation1[1]   launch 296.5 ps (free-running leaf, 56.6 ps)
   correlator_bank/high_r1[0][17]        capture 236.1 ps (stage10 gate)    slack -11.9 ps
   pattern_fetch/g_lane[0].table_memory/entry[2]   launch 302.8 ps (behind three delay buffers)
   whiten/stage5_product[0][52]                    capture 235.7 ps           slack -42.1 ps at global routing

Both launching groups take their data with ample slack: the lane tables'
read captures from the register files (592.9 ps at placement), and the
correlator bank's target copy and autocorrelation R0 to R2 from the target
register, which changes only while the block is idle.

Fixes
=====

- The clock gates of the lane tables' read captures are moved up by two of
  the tree builder's delay buffers after the balance pass. Run on the same
  placement with the tree alone changed, global routing read setup −34.4 ps
  (TNS −697.9 ps) against −42.1 ps, and the whitening products left the
  list of the worst endpoints.
- The ECO runs two rounds, each repairing on the extracted wires of the
  round before, and repairs setup to 10 ps against the 10.3 ps that
  rerouting took back here.
- The flow's functional constraints now time the hold of ``scan_en`` with
  the shift mode's minimum input delay. On this run's tree the enable reached
  SE pins up to 4.0 ps too early at FF, which the cut path had hidden from
  hold repair.

Two trials gave the correlator bank's target copy and autocorrelation
registers an earlier clock, and both were dropped. With leaf buffers of
their own on the root net of the free-running tree, that net's load moved
every free-running register from 295.6 to 331.0 ps. With leaf buffers
driven from the net of their old leaf, the new buffer took 74.9 ps on the
slow slew of that net, and setup after the tree's repair read −49.6 ps
against −39.4 ps. Their paths are left to the ECO rounds.

The run also showed that a fresh checkout ran every stage again, because
each stage's script was a plain prerequisite and a checkout dates it anew.
The scripts are now order-only prerequisites beside the hash of the stage's
inputs, which holds their content.

Not checked
===========

The sign-off command was not run on this database, and neither were the
hand-off views nor the pair comparison. The final database exists only as
the input of the diagnosis above.
