..
   ===========================================================================
   r07_first_routing.rst : first run from synthesis to GDS
   ===========================================================================

==================================
Run r07: first run to GDS
==================================

Run r07 is the first that went from synthesis to the final database with
the committed stages (``make place cts grt route eco final gds``, eight
threads). The RTL has both partial *R* *q* products registered at edge 10
of the correlator bank, which left only their adder at edge 11. Timing is
read as in run r06: propagated clocks after the tree, the functional
constraints read again once the tree is built, 5% derates and the
uncertainty. Figures that involve the register files rest on their
typical-only model and are estimates.

Placement and scan
==================

Synthesis gave 85,716 cells, 10,477 of them flops (196 more than run r05,
for the second partial products). The first stitch, with the chains in
clock-branch order, failed setup by 279.5 ps at SS:

.. code-block:: text

   2   49.9  629.1  255.3  255.3 ^ pattern_fetch/g_lane[0].table_memory/entry[25]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   1    5.0   56.5  307.0  562.3 ^ scan_out_buffer_7/Y (BUFx2_ASAP7_75t_L)
                                 -278.3   slack (VIOLATED)

The last flop of chain 7 lay about 100 um from ``scan_out[7]`` and drove
the wire to the pin buffer, and a whitening multiplier behind it, with a
629 ps slew. Stitching runs after electrical repair, so nothing buffered
the new nets. Each chain now starts at the flop nearest its ``scan_in`` pin
and ends at the one nearest its ``scan_out`` pin, and ``repair_design``
runs after stitching (22 buffers on 13 nets).

The table below compares the two stitches after placement, ideal clocks.

=============================  ================  ==================
Figure                         Branch order      Ends at the pins
=============================  ================  ==================
setup WNS at SS (ps)           −279.5            −76.0
setup TNS at SS (ps)           −3,283.4          −558.9
hold WNS at FF (ps)            −5.1              −5.1
placed cells (no taps)         84,289            84,311
=============================  ================  ==================

The chains hold 1,299 or 1,300 flops each and 79 in the APB chain. The
129 clock branches of ``clk`` follow each other in the chains, and the
tree stage then needed 864 hold buffers, against 5,490 in run r06.

The worst paths after placement were the square of the energy scale in
the correlator bank (``q_stage9``, −76.0 ps), whose 10-bit multiplier sits
behind the wire from the whitening unit, and the whitening unit's
``stage5_product`` (−30.8 ps).

Clock tree and global routing
=============================

The tables below give the tree stage's report (``build/eepp/4_cts.rpt``)
and the global routing stage's log. Clock arrivals are midway between
early and late.

==========================  ======  ======  ======
Figure                      SS      TT      FF
==========================  ======  ======  ======
arrival spread, clk (ps)    46.8    37.7    34.9
latest arrival, clk (ps)    309.4   241.0   207.7
feed window (ps)            11.5    11.4    11.4
setup WNS after tree (ps)   −34.8   81.4    125.1
hold WNS after tree (ps)    24.1    14.9    8.0
==========================  ======  ======  ======

Setup repair after the tree took the worst slack from −79.5 to −34.8 ps.
Global routing ended with no overflow (M2 at 59% of its derated capacity)
and 617,558 um of wire. Its repair added 17 buffers for slew, 1,890
resized or swapped cells and 67 hold buffers.

======================  ==================  ====================
Figure                  After tree stage    After global routing
======================  ==================  ====================
setup WNS at SS (ps)    −34.8               −33.2
setup TNS at SS (ps)    −694.9              −399.7
hold WNS at FF (ps)     8.0                 8.0
overflow                --                  0
placed cells            --                  86,916 (with taps)
======================  ==================  ====================

The detailed routing stage first stopped on DRT-0509, because
``detailed_route`` no longer takes its layers as options. It now takes
them from ``set_routing_layers``.

Detailed routing
================

Detailed routing (eight threads) took 24 minutes to pin access and the
first pass and then stopped converging. Iterations 0 to 6 left 27,375,
7,001, 6,061, 3,624, 3,603, 3,603 and 3,587 markers. The run was capped at
those seven iterations (``DETAILED_ROUTE_END_ITER=6``) so that it could
reach the final stages. Every remaining marker lies on M4 at the pin edge
of a register file:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:pattern_fetch/net7503 net:pattern_fetch/net7499
           bbox = (24.8410, 115.9600) - (24.8530, 115.9840) on Layer M4

====================================  =======
Place of the marker                   Count
====================================  =======
lane tables' pin edge (y = 116.0 um)  2,855
delay buffer's pin edge (y = 113.7)   732
elsewhere                             0
====================================  =======

The marker types after iteration 6 are end-of-line spacing and keep-out
(2,867), metal spacing (716) and minimum area (17). The floorplan turns
the register files MXR90, so that their pin edge faces south. Their pins
are 24 nm squares on M4 at a 96 nm pitch, and M4 routes east to west, so
the router can only drop a via from M5 onto each pin, and the M4
enclosures of neighbouring pins break the end-of-line rules. Pins on a
vertical edge (R0 or MY) are entered along their M4 tracks instead. The
floorplan has to change for that.

ECO and final stages
====================

The ECO stage read the routed database with parasitics extracted in a
session of its own. Its first run stopped on RSZ-0089, because it set no
wire values for the buffers that repair adds. It now sources the
platform's values. The repair resized 14 cells (10 by Vt), cloned one and
added 14 hold buffers, and 103 nets were routed again. The router then
kept the register-file markers (3,574 after seven iterations).

.. code-block:: text

   before: setup WNS at SS -14.3 ps, TNS -38.2 ps, hold WNS at FF -1.1 ps
   after: setup WNS at SS -2.7 ps, TNS -4.6 ps, hold WNS at FF 3.6 ps

These figures use the kit's extraction rules for both corners. The final
stage first stopped on DPL-0050, because it offered only low-Vt fillers
and the placer needs the flavour of the neighbours' implant. With both
flavours it placed 311,168 fillers, and the GDS was streamed from the
final DEF with the register files as empty cells.

Sign-off
========

``make signoff`` ran ``signoff run signoff/eepp.toml --record`` with ten
jobs on the final database (36 minutes) and then the project's own
checks. The verdict line was:

.. code-block:: text

   SIGNOFF FAIL eepp (not signed off): 25 passed; failed: routing, slack, electrical, faults; not applicable: frozen, antenna, rebuilt, levels, record

The table below lists the main figures of that run.

===============================  =====================================
Figure                           Run r07
===============================  =====================================
setup slack, SS / TT / FF (ps)   −2.7 / 79.3 / 120.4
hold slack, SS / TT / FF (ps)    22.3 / 12.0 / 3.6
router markers                   3,574, all at the register-file pins
DRC markers judged               0 (50 of 247 windows)
static drop, VDD / VSS           0.78% / 1.01% (limit 2%)
power at TT                      57.0 mW, 37.9 mW of it in macros
clock skew, slew                 70.7 ps, 54.3 ps
placed cells                     86,931 (synthesis 85,716)
cell area                        12,486.8 um2, utilization 59.7%
line and branch coverage         99.7%, 99.0%
mutants, all / control           100%, 95%
===============================  =====================================

Bench, coverage, mutants, gate-level simulation on both netlists,
equivalence, the RTL comparison, crossings, structure, placement,
macros, grid, IR drop, power, LVS, DRC, clocks, corners, parasitics,
constraints and goals passed. The misses are listed in
``signoff/pending``:

- routing: the 3,574 markers at the register-file pins;
- slack: setup at SS misses by 2.7 ps on two endpoints of the correlator
  bank's *R* *q* products;
- electrical: 30 scan inputs in the LMS unit exceed the 320 ps slew limit
  at SS (worst 374.8 ps);
- faults: the late-clock fault of the final check cannot be told apart,
  because that check also fails on the clean database.

The final check (``scripts/check_final.tcl``) found the latest clock
arrival at SS 0.3 ps over its 350 ps limit. Skew was 70.7, 59.1 and
53.8 ps, the feed window 11.0, 10.7 and 10.9 ps and the insertion delay
276.2 ps at TT and 239.0 ps at FF. SLVT cells were 20.7% of 86,931.

The macro power in the IR and power figures adds the specified 2.0 and
3.0 mW to the register files' own Liberty power, so it reads higher than
the specification's figures, and both rest on a typical-only model.

Next
====

The register files must be turned so that their pin edge is vertical
(R0 or MY), with a pin channel beside it and a macro grid for their M4
supply strips, which then run east to west. The ECO stage needs
``repair_design`` for the scan-input slews. Run r08 (in progress) also
moves the square of the energy scale into the whitening unit, which took
the placed setup WNS from −76.0 to −4.3 ps and the global-routing WNS
from −33.2 to −10.6 ps.

The project's own checks ended with ``4 passed, 2 failed``: the floorplan
check (26 of 26), the scan shift simulation (nine chains of 1,299, 1,300
and 79 flops, 10,477 of 10,477 scan flops on chains, 150 s) and the
four-state reset simulation (12,656 values, none unknown) passed. The
final check failed on the insertion delay at SS alone.

``make views pair-timing`` then wrote the hand-off views from the final
database (abstract LEF, netlist, SPEF and a timing model per corner) and
timed two abutted copies both ways. Every boundary path met setup and
hold with the models and flat. Setup agreed within 4.8 ps. Hold agreed
within 14.7 ps at TT and 11.5 ps at FF, but at SS the models read it up to
20.3 ps more optimistic on all 41 feed bits (17 passed, 1 failed), because
the model writer keeps one late clock-to-output arc per output.
