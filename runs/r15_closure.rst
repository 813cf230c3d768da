..
   ===========================================================================
   r15_closure.rst : closure run of the design with adaptation from the buffer
   ===========================================================================

=====================
Run r15: closure run
=====================

Run r15 is the closure run of the adaptation from the delay buffer. It ran
in a clean clone with an empty build folder, at ``THREADS=8``:

1. ``make route`` on commit ``0aaef2f``, which added the two-cycle
   coefficient paths and their assertion (below). Synthesis and placement
   passed; the clock-tree stage stopped (see Clock tree).
2. The clone was brought to commit ``46d7d3a``, which changed only the
   clock-tree and ECO scripts and the documents, and ``make route`` went on
   from the clock-tree stage. Placement was not run again.
3. ``make gds`` and ``make views`` at ``THREADS=8`` (two ECO rounds, the
   final database, GDS and views), then ``make views-commit``. The copied
   views were committed as ``e0f776e``, the clone was brought to it, and
   ``make signoff`` at ``THREADS=8`` and ``SIGNOFF_JOBS=8`` ran the
   sign-off command with ``--record`` and the project's own checks on
   that build. It rebuilt nothing.
4. With ``signoff/pending`` removed (commit ``72f10a1``), ``signoff run
   signoff/eepp.toml --release`` on the same build (below).

Two-cycle coefficient paths
===========================

Run r14's routed database held its five worst setup endpoints, up to
−22.3 ps at SS, on paths from the correlator bank's coefficients (the
target copy ``tap0`` to ``tap2`` and the terms ``autocorrelation0`` to
``autocorrelation2``) into the edge 10 products. The launch registers sat
on a late leaf of the free-running tree (296 ps at SS) and the products
behind the edge 10 clock gate (232 ps). The coefficients change only after
a target write, which is accepted only while the core is disabled and
idle, so these are two-cycle paths. The functional constraints now time
them so (``set_multicycle_path -setup 2``, hold at the launch edge), and
the RTL asserts the condition (``coefficients_settled``): whenever the
edge 10 clock gate is open for a valid token, no coefficient changed at
the edge before. The bench passed 16 of 16 items with the assertion in
place (``signoff run --only bench``), and ``make bench-run`` on a copy with
``tests/faults/coefficient_change.patch`` applied, which toggles a tap as
tokens arrive, stopped with::

   %Error: eepp_correlator_bank.sv:118: Assertion failed in eepp_tb.dut.correlator_bank.coefficients_settled: 'assert' failed.

Read on run r14's routed database and parasitics with the exception, setup
at SS went from −22.3 ps (TNS −129.5 ps) to −10.3 ps (TNS −33.7 ps). The
worst endpoints left were ``high_r1`` from ``q_stage9`` (−10.3 ps) and the
whitening unit's ``stage5_product`` from ``reconv/error_previous`` (−7.7
ps).

ECO trial on run r14's routed database
======================================

The ECO script of commit ``274e539`` (changed cells' nets only, and a
retry that routes a cell's nets again where the router reports a pin
without access point) was run as round 1 on run r14's routed database at
four threads, with the two-cycle paths:

.. code-block:: text

   before: setup WNS at SS -10.3 ps, TNS -33.7 ps, hold WNS at FF 0.5 ps
   Cells changed or added: 147, their nets to route again: 309
   after: setup WNS at SS 9.5 ps, TNS 0.0 ps, hold WNS at FF 4.3 ps

Repair resized 18 cells and reached 10.4 ps on the routed wires; 25 slew
buffers and 16 hold buffers were added, and no register was skewed. The
router ended with 0 violations in five iterations and did not stop, so the
retry was not exercised.

Clock tree
==========

With this run's placement, the clock-tree stage of commit ``0aaef2f``
stopped after its balance pass::

   Error: cts.tcl, 369 capture gate pattern_fetch/g_lane\[0\].table_memory/capture_gate/icg has no delay buffer to move above

The tree builder had put no delay buffer above the lane tables' capture
gates this time, which sat on ``clknet_leaf_2_clk``. The stage now moves a
capture gate up by as many of its two delay buffers as there are (here
none).

The balance pass went four rounds and ended at 262.5 to 323.9 ps at SS on
placement parasitics (median 288.6 ps), against 260.7 to 304.1 ps on run
r14's placement. Each bypass hangs the bypassed buffer's loads on the net
above, which slowed the siblings there by 10 to 20 ps, so later rounds
found new late groups. A variant that only delays early groups, in a
window anchored at the latest arrival (40 ps below it, no bypass), was run
from the same placement at seven threads beside the stage of this commit:

=====================================  =============  ===============
Clock-tree stage on run r15 placement  This commit    Delay-only variant
=====================================  =============  ===============
late arrivals after balance (ps)       262.5 – 323.9  285.0 – 324.6
buffers added by the balance           1              25
spread of midway arrivals at SS (ps)   53.0           43.7
port-register window at SS (ps)        17.3           17.3
setup WNS at SS after repair (ps)      +0.3           −27.2 (TNS −1,636)
hold WNS at FF after repair (ps)       8.0            8.0
=====================================  =============  ===============

The variant balanced the tree better but delayed whole groups against the
registers that feed them, and left 27 ps of setup that repair could not
take back. It was dropped, and the stage of this commit was kept.

Layout stages
=============

=============================  =============================================
Stage                          Result
=============================  =============================================
synthesis                      90,316 cells (10,876 flops), 19.5% SLVT
placement                      88,238 cells without taps, 15.3% SLVT, 57.3%
                               of the core; ideal clocks: setup WNS −8.8 ps
                               (TNS −13.8 ps) at SS, hold WNS −7.3 ps at FF
clock tree and repair          balance above; 830 hold buffers; setup WNS
                               +0.3 ps at SS, hold 8.0 ps at FF (placement
                               parasitics); latest midway arrival 296.5 ps,
                               spread 53.0 ps, window 17.3 ps at SS
global routing                 no overflow; after repair setup WNS −11.9 ps
                               (TNS −79.7 ps), hold 8.0 ps at FF
detailed routing               25,480, 3,715, 2,767, 84, 13, 13 and 0
                               violations, 29 minutes
ECO round 1                    before: setup +1.5 ps, hold −0.3 ps; repair
                               of 19 slew buffers, 13 resizes and 6 hold
                               buffers to +10.5 ps on the routed wires, no
                               register skewed; 45 cells changed, 99 nets
                               routed again (998, 55, 20 and 0
                               violations, no access-point stop); after:
                               setup +10.0 ps, hold +4.3 ps
ECO round 2                    met before repair, database passed on
final, GDS and views           24 minutes for the two ECO rounds, the final
                               database and the GDS; 8 minutes for views
=============================  =============================================

The ECO figures are the flow's, with one extraction read at SS and FF.

Sign-off
========

``make signoff`` took 45 minutes: 28 for the sign-off command and 17 for
the project's own checks and the pair comparison.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      10 of 10 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    8 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
           note: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false paths inside one clock, at flow/constraints/eepp_func.sdc:94, flow/constraints/eepp_func.sdc:96
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 98 (control): rtl/eepp_lane_table.sv:38: core_reset_sync.reset stuck at 0 in 'capture | reset', in the logic of pattern_fetch.g_lane[0].table_memory.capture_gate.enable
   PASS  goals        2 of 2 items passed
   PASS  faults       6 of 6 items passed
   SIGNOFF PASS eepp: 30 passed; not applicable: frozen, antenna, levels, record

The two exception lines that the command leaves to the project are the
two-cycle coefficient paths, whose assertion is above. Other notes of the
run (shortened): the equivalence compares with ``scan_en`` at 0, and 54 of
33,709 compare points of the rtl check rest on 20,000 random cycles; drc
ran the deck on 50 of 247 windows and does not judge 48,650 markers in
20 rules that stock blocks break too; paths through the register files are
estimates from their typical view; the IR drop is static with ideal
supplies at the M9 pin shapes.

Figures that the command recorded in ``runs/signoff.csv`` and read:

=================================  ==========================================
Figure                             Run r15
=================================  ==========================================
setup slack, func, SS / TT / FF    10.0 / 84.3 / 121.4 ps
hold slack, func, SS / TT / FF     25.5 / 14.0 / 4.3 ps
setup slack, shift, SS / TT / FF   611.7 / 690.5 / 733.7 ps
hold slack, shift, SS / TT / FF    25.0 / 14.0 / 4.3 ps
mean clock arrival, clk            260.7 / 206.3 / 178.9 ps at SS / TT / FF
clock skew, port skew              56.9 ps, 20.6 ps
clock-pin slew                     59.0 ps (limit 60 ps)
cells                              90,316 synthesized, 91,110 placed
cell area                          13,050.2 um2 (59.8% of the core with
                                   the register files)
wire length, vias                  501,869 um, 971,623
static IR drop                     0.81% VDD, 0.89% VSS (6.2 mV)
power, workload                    58.0 mW (register files 37.9 mW, clock
                                   7.0 mW, leakage 1.1 mW)
=================================  ==========================================

The project's own checks in the same build:

.. code-block:: text

   PASS  insertion_ss    latest arrival 315.8 ps over 10797 registers (limit 350)
   PASS  skew_ss         arrivals 233.3 to 290.1 ps, skew 56.9 ps (limit 80)
   PASS  insertion_tt    latest arrival 255.1 ps over 10797 registers (limit 350)
   PASS  skew_tt         arrivals 182.3 to 234.8 ps, skew 52.5 ps (limit 80)
   PASS  insertion_ff    latest arrival 225.5 ps over 10797 registers (limit 350)
   PASS  skew_ff         arrivals 155.8 to 207.6 ps, skew 51.8 ps (limit 80)
   PASS  port_window_ss  82 registers, 261.8 to 276.6 ps, window 14.8 ps (limit 40)
   PASS  port_window_tt  82 registers, 205.7 to 221.1 ps, window 15.4 ps (limit 40)
   PASS  port_window_ff  82 registers, 177.3 to 193.7 ps, window 16.3 ps (limit 40)
   PASS  slvt_share      16214 of 91110 cells SLVT, 17.8% (limit 28%)
   scan-sim PASS: 9 chains, 10876 scan flops, 3761 shift steps
   PASS  reset-xcheck  no control output unknown after reset
   === check-floorplan: passed (32 checks)
   9 passed, 0 failed

The pair comparison (two abutted copies with the committed models against
flat timing of two copies of the built netlist, 41 boundary paths a
corner, 5% OCV on the flat side):

=======  =====================  =====================  ======================
Corner   setup, model − flat    hold, model − flat     flat worst setup / hold
=======  =====================  =====================  ======================
SS       +2.3 ps (feed[24])     −1.7 ps (feed[24])     425.4 / 132.0 ps
TT       +1.5 ps (feed[24])     −1.2 ps (feed[24])     550.7 / 84.9 ps
FF       +1.0 ps (feed[32])     −0.9 ps (feed[24])     622.4 / 53.0 ps
=======  =====================  =====================  ======================

Its fault run failed as it must: the late typical model with
``setup_match`` at ``feed[0]`` (−38.7 ps), the late typical early view
with ``hold_match`` at ``feed[0]`` (+39.1 ps).

Release bars
============

``signoff run signoff/eepp.toml --release -j 8`` on the same build, at
commit ``72f10a1`` (``signoff/pending`` removed), took 33 minutes:

.. code-block:: text

   PASS  faults       6 of 6 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS eepp: 31 passed; not applicable: frozen, antenna, levels

Every other check passed with the items of the run above. The release bars
pass on this build, but release 1.0 is not named: the release is to carry
the frozen outline as a ``die_area_um2`` goal in the locked limits, and
the locked limits hold none. The outline to add is die 188.352 x 125.820
um, ``die_area_um2`` 23,698.4.

Not checked
===========

The register files have a typical view only, so the paths through them,
their power and their share of the drop are estimates. The IR drop uses
ideal supplies at the M9 straps. No SoC-level timing or power was run.
