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
