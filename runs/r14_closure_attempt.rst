..
   ===========================================================================
   r14_closure_attempt.rst : closure run that stopped in the ECO stage
   ===========================================================================

===================================================
Run r14: closure attempt, stopped in the ECO stage
===================================================

Run r14 was the intended closure run of the adaptation from the delay
buffer. It ran in a clean clone of commit ``f30b43d`` with an empty build
folder: ``make place`` at ``THREADS=8``, then ``make signoff`` at
``THREADS=8`` and ``SIGNOFF_JOBS=8``. Before the clock-tree stage started,
the clone was brought to commit ``2a49253``, which changed only the clock
tree and ECO scripts (the capture-gate pattern, the dropped target-register
move, the ECO's useful skew), so every stage ran with the scripts of
``2a49253``. It produced no final database and is not signed off.

Layout stages
=============

=============================  =============================================
Stage                          Result
=============================  =============================================
synthesis and placement        36.7 minutes; the same figures as run r13:
                               89,043 cells without taps, setup WNS
                               −24.1 ps, hold WNS −6.0 ps at FF
clock tree and repair          four lane-table capture gates moved up two
                               delay buffers; balance 260.7 .. 304.1 ps;
                               setup −39.4 ps, 757 hold buffers
global routing                 0 overflow; after repair setup WNS −41.4 ps
                               (TNS −782.1 ps), hold 8.0 ps at FF
detailed routing               26,161, 3,965, 2,772, 62, 11, 8, 8 and 0
                               markers, 32 minutes
ECO round 1, before            setup −22.3 ps (TNS −129.5 ps), hold 0.5 ps
ECO round 1, repair            setup −0.9 ps on the routed wires; one
                               register given a later clock (one buffer);
                               −2.1 ps after the second setup repair; hold
                               4.3 ps
ECO round 1, rerouting         stopped in the second iteration
=============================  =============================================

The router stopped on a pin of a cell that the round had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin correlator_bank/tap_product\[1\]\[33\]$_DFF_P_/SI does not have access point

The flop was not among the changed cells. The likely cause, which was not
confirmed on the database, is a new or moved cell beside it whose place
left the pin's old route without access. The ECO stage now also routes
again the nets of every cell within 1 um of a changed or added cell. Run
as round 1 on this run's routed database at eight threads, it changed or
added 252 cells, routed 6,335 nets again and ended with 0 markers in five
iterations, without a stop:

.. code-block:: text

   before: setup WNS at SS -22.3 ps, TNS -129.5 ps, hold WNS at FF 0.5 ps
   after: setup WNS at SS -31.7 ps, TNS -62.6 ps, hold WNS at FF 3.2 ps

The repair had reached about −2 ps on the routed wires, so rerouting that
many nets took about 30 ps back, against 10.3 ps in run r13 with the
changed cells' nets alone. The second round has not been run on it, and
the reach of the rerouting is the next thing to narrow.

Sign-off steps
==============

``make signoff`` then ran its steps on a build without a final database.
The sign-off command passed the checks that need no layout:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 98 (control): rtl/eepp_lane_table.sv:38: core_reset_sync.reset stuck at 0 in 'capture | reset'
   ERROR gatesim      12 of 13 items passed
           error final/build: files.odb: there is no file build/eepp/6_final.odb
   SIGNOFF FAIL eepp (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, ...

Every layout check failed for the missing database. Of the project's own
checks, ``check-floorplan`` passed (32 checks) and the four-state reset
simulation failed to compile, because it still named the whitening unit's
update request, which the change removed. It has been corrected and passes
on the RTL. The others need the final database.

Clock figures before the ECO
============================

The routed database before the ECO was read with the method of
``scripts/check_final.tcl`` (extracted parasitics, latest late arrival,
spread of the midway arrivals):

=======================================  ======  =====  =====  =====
Figure (ps)                              Limit   SS     TT     FF
=======================================  ======  =====  =====  =====
latest clock arrival                     350     310.6  245.4  212.7
clock skew                               80      60.6   48.7   43.0
west and east port-register window       40      42.5   36.9   34.5
=======================================  ======  =====  =====  =====

The window misses at SS. Bit 0 of the repeat register hangs on a trunk net
of the free-running tree (``clknet_1_1_0_clk_regs``) instead of a leaf, and
arrives 21.7 ps before the mean, while every other port register lies 5.8
to 20.8 ps after it. The ECO gives no port register a later clock, so the
final database would have had the same window. The clock-tree stage now
moves every feed register that sits on a trunk net to the nearest leaf of
the free-running tree (dummy loads of the tree builder, buffers without a
load, do not make a net a trunk). The stage alone, run again on this
run's placement at four threads, moved that one register 5.5 um to a leaf
and read, on placement parasitics:

.. code-block:: text

   corner   west min   west max   east min   east max     window
   ss          264.5      276.4      264.5      265.4       11.9
   tt          207.5      220.1      207.5      208.4       12.6
   ff          178.6      192.2      178.6      179.5       13.6

Setup after the tree's repair read −39.1 ps at SS, as before. The routed
window of this tree has not been measured.

Not checked
===========

No final database, GDS, hand-off views or pair comparison came from this
run. The committed views in ``views/`` are still those of run r12 and do
not match the fixed outline.
