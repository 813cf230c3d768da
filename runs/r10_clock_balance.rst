..
   ===========================================================================
   r10_clock_balance.rst : clock gates in SLVT and a balance pass
   ===========================================================================

==================================================
Runs r10 and r11: a balanced clock tree
==================================================

Run r10 rebuilt the layout from an empty build folder on commit
``b815242`` (the RTL of run r08, the mirrored register files of run r09
and the ECO stage with ``repair_design``), at eight threads. Its tree was
the one that gave run r07 its 350.3 ps insertion delay at SS. Run r11 took
the placed database of run r10 through a new tree stage and global
routing at four threads, in a second checkout. The clock figures come from
``flow/scripts/clock_report.tcl`` (``build/eepp/4_cts.rpt``): arrivals are
midway between early and late, with the 5% derates, over the 10,406
registers of ``clk``.

Run r10: the stock tree
=======================

Placement and the tree gave the same figures as run r09: setup WNS at SS
−27.6 ps (TNS −342.0 ps) after placement and −18.4 ps (TNS −63.3 ps) after
the tree and its repair. The tree report read:

.. code-block:: text

   clock    corner    sinks        min        max       mean     spread
   clk      ss        10406      230.4      300.2      270.1       69.8
   clk      tt        10406      179.1      233.5      211.9       54.3
   clk      ff        10406      152.5      199.1      182.0       46.7

The spread at SS, 69.8 ps before routing, had been 46.8 ps in run r07, and
the skew limit is 80 ps. In run r07 routing and extraction added 24 ps to
the spread and 17 ps to the latest late arrival, so this tree would miss
both the skew and the insertion limits.

A script of the late clock arrival at SS at every register (the tree
before repair, ``4_1_tree.odb``) gave a median of 297.4 ps and these two
ends:

.. code-block:: text

   latest leaves (driver, registers, earliest and latest arrival, ps)
   clkbuf_1_0__f_core_regs/target_clk/Y       8   322.8   323.3
   clkbuf_1_1__f_core_regs/target_clk/Y      10   322.0   322.6
   clkbuf_1_0__f_core_regs/step_clk/Y         4   320.4   320.6
   earliest leaves
   clkbuf_4_12_0_backend/ranker/block_clk/Y   9   250.2   250.6
   clkbuf_4_13_0_backend/ranker/block_clk/Y  10   250.3   251.1

The latest registers, 36 of the control registers behind three small clock
gates, reach their gates through four of the tree builder's delay buffers
(``delaybuf_33`` to ``delaybuf_35`` and ``core_regs/delaybuf_32``, 15 to
20 ps each). The tree builder pads each branch with such buffers to match
its estimate of the deepest branch, and here it overshot by 26 ps. The
deepest branch itself lies below a clock gate: the correlator bank's
``stage10`` gate, an ``ICGx1`` in LVT, is 171 ps from the port and has
three buffer levels below it. The ranker's registers arrive up to
47 ps before the median.

Detailed routing of run r10 was stopped after its first iteration
(22,913 markers) once run r11 had given a better tree.

Run r11: the balanced tree
==========================

Two changes in ``flow/scripts/cts.tcl``:

- every clock gate is swapped to ``ICGx2_ASAP7_75t_SL`` before the tree is
  built, which shortens the deepest branches, and so the padding of the
  others;
- ``flow/scripts/clock_balance.tcl`` walks the built tree from the port.
  It bypasses a delay buffer whose registers reach past a window about the
  median and stay within it without that buffer, and puts a buffer ahead
  of the highest node whose registers all start below the window and stay
  within it once delayed. The window runs from 30 ps below the median of
  the first round to 12 ps above it.

The swap alone took the late arrivals at SS from 250.2 to 323.3 ps down to
253.9 to 307.0 ps. The balance pass then read:

.. code-block:: text

   Clock balance round 1: 10406 registers, 253.9 to 307.0 ps, median 284.1, window 254.1 to 296.1
     bypass delaybuf_12_clk                                     493 registers  288.1 to  299.9 ps, 19.0 ps
     delay  clkbuf_leaf_17_clk                                  733 registers  253.9 to  275.0 ps
     bypass delaybuf_5_clk                                      751 registers  274.4 to  303.4 ps, 18.3 ps
     bypass delaybuf_37_clk                                    3944 registers  278.2 to  307.0 ps, 18.8 ps
     bypass delaybuf_26_clk                                     628 registers  282.0 to  302.6 ps, 25.6 ps
     bypass delaybuf_39_clk                                     275 registers  274.2 to  299.6 ps, 17.3 ps
   Clock balance round 2: 10406 registers, 256.4 to 302.2 ps, median 284.1, window 254.1 to 296.1
   Clock balance: 256.4 to 302.2 ps after 1 buffers added

The registers still late after the first round, the correlator bank's
``stage10`` and ``stage11`` groups, have no delay buffer of their own above
them, so the second round moved nothing. A first version of the pass set
the window about each round's own median. Each bypass lowered the
median, the window followed it, and by the third round the tree spread
from 241.4 to 313.3 ps: a bypass moves its buffer's loads onto the net
above, which slowed the neighbouring branches by up to 9 ps. The window is
now set once.

=================================  ==================  ==================
Figure (tree stage report)         Run r10             Run r11
=================================  ==================  ==================
arrival spread, SS / TT / FF (ps)  69.8 / 54.3 / 46.7  45.9 / 39.9 / 37.7
latest arrival, SS (ps)            300.2               282.9
feed window, SS (ps)               17.3                17.3
setup WNS / TNS at SS (ps)         −18.4 / −63.3       0.5 / 0.0
hold WNS at FF (ps)                7.4                 7.4
=================================  ==================  ==================

Run r11 went on to global routing at four threads for a first look. The
full run on this tree, from a clean checkout at eight threads, is run r12.
