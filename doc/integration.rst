..
   ===========================================================================
   integration.rst : notes for placing the EEPP macro in the SoC
   ===========================================================================

=======================================
EEPP post-processor: integration notes
=======================================

1. Placement
============

The macro is placed four times, as two abutted copies in a row for each
actuator. The feed pins lie on M4 on the west and east edges at identical
offsets and in identical bit order, so ``feed_out[i]`` of the first copy
meets ``feed_in[i]`` of the second with no channel between them. The die
width is a multiple of 1.728 um, which holds whole numbers of placement sites
and of M1, M3, M5 and M7 tracks, so abutted copies share one routing grid.
The corrected outputs leave on the north edge, toward the ECC decoder. The
clocks, resets, APB and scan pins are on the south edge.

The specification (section 13) derives the outline and gives the pin order
and offsets. The outline follows the synthesized area at 54% utilization,
so it and the pin offsets change with the RTL until the outline is frozen.

2. Clocks and resets
====================

``clk`` (1.125 GHz) and ``apb_clk`` (250 MHz) are asynchronous and must both
run while their resets are asserted. Each reset must be held for at least
two cycles of its own clock. The feed repeat register has no reset and runs
on the free clock, so a reset of one copy never interrupts the feed of the
next. The clock must reach the west and east port registers of both abutted
copies at the same time, because the minimum input and output delays of the
feed are 0 ps from the mean clock arrival. Every port budget counts from the
mean arrival at the macro's registers, so the SoC clock tree must count the
macro's insertion delay up to that mean as the latency behind the ``clk``
and ``apb_clk`` pins (specification, section 13.6).

3. Software sequence
====================

After power-up, software must load every master table entry (32 entries of
five words), the target, the step shifts, the normalization target and the
copy number, then set CTRL.ENABLE. The tables are not reset, so they keep
their contents through a core reset, and only the configuration registers
need to be written again after it. Configuration can be changed only while
ENABLE is clear and STATUS.BUSY is low. The register map is in the interface
document.

4. Power
========

The supply pins are the M9 straps of VDD and VSS. M8 and M9 carry power
only, and signals use M2 to M7 (M1 carries the cells' own pins and rails). The static IR-drop budget is 2% of the
supply on each rail, with 2.0 mW for each lane table and 3.0 mW for the delay
buffer. The drop of this macro and the drop of the SoC grid above it add.
The specification (section 13.4) holds the macro to half of the 2%, and the
SoC grid from the bumps to the M9 straps must stay within the other half.

5. Test
=======

Full scan uses nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk``
and ``scan_in[8]`` to ``scan_out[8]`` on ``apb_clk``. ``scan_en`` shifts the
chains and holds every clock gate open. Shift is timed at 100 MHz, with 4 ns
of each period given to the tester at every port. The SoC must hold
``scan_en`` low in functional operation. In test, ``scan_en`` has the same
budget against both clocks, so it may change from each test clock edge and
must be settled 4 ns after it. The scan flops of ASAP7 have only an inverted
output, so each chain inverts its data at every flop.

6. Hand-off views
=================

The views are built from the final database by ``make gds views`` into
``build/eepp`` and ``build/views``. The abstract, the pin order, the timing
models with their early views and the SDC views are also kept in the
repository under ``views/``, each with a banner that names the make target
and the script that wrote it. The GDS, the netlist and the SPEF are only
built. ``make signoff`` builds the views again from its own final
database, and the sign-off command compares every committed view with the
new one (``[[rebuilt]]`` in ``signoff/eepp.toml``), so a committed view that
no longer matches the layout fails the run. ``make views-commit`` copies a
new build into ``views/``. The table below lists the views.

=========================  ========  ==================================================
View                       In views  Content
=========================  ========  ==================================================
``6_final.gds``            no        layout, with the register files left as empty cells
``eepp.lef``               yes       abstract, every routing layer obstructed, M9 supply
                                     straps
``eepp_pins.csv``          yes       pin order: edge, offset from the south-west corner,
                                     layer and centre of every signal pin
``eepp_ss.lib``            yes       timing model at SS, one session for this corner alone
``eepp_tt.lib``            yes       timing model at TT
``eepp_ff.lib``            yes       timing model at FF
``eepp_ss_early.lib``      yes       early view of the SS model (below)
``eepp_tt_early.lib``      yes       early view of the TT model
``eepp_ff_early.lib``      yes       early view of the FF model
``eepp_func.sdc``          yes       functional constraints as the block was closed,
                                     each port budget a number against a register's
                                     clock pin (``-reference_pin``), measured at SS
``eepp_shift.sdc``         yes       scan shift constraints, likewise
``eepp.v``                 no        netlist without taps and fillers
``eepp.spef``              no        parasitics extracted from the routed layout
=========================  ========  ==================================================

The timing models carry no OCV. They are written with no driving cell on
any port, because ``write_timing_model`` adds a port's driver to the arcs
that start there, and the SoC times its own drivers. ``write_timing_model``
gives each clocked output one clock-to-output arc per transition, taken
from the late arrival, so a model alone reads hold at the abutted feed from
the neighbour's late arrival. At SS that lies 7.1 to 23.9 ps after the
early arrival on the final database of run r12. Each model therefore has an
early view, the same Liberty with each clock-to-output delay table moved by
the early arrival less the late one (``flow/scripts/views_early.tcl``). A
timer reads the model for late and the early view for early delays::

   read_liberty -max eepp_ss.lib
   read_liberty -min eepp_ss_early.lib

``make pair-timing`` times two abutted copies with the committed models
and early views, and compares them with flat timing of two copies of the
built netlist with its parasitics. On the final database of run r12 they
agree within 2.3 ps for setup and 1.7 ps for hold at SS, TT and FF.

The SDC views are the block's own constraints, read on the final database
with its parasitics and written by ``write_sdc``; their port budgets follow
the built tree of this database and are not the SoC's budgets.
