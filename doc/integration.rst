..
   ===========================================================================
   integration.rst : notes for placing the EEPP macro in the SoC
   ===========================================================================

=======================================
EEPP post-processor: integration notes
=======================================

These notes describe release 1.0 of the macro, commit ``b3730ab``, which
run r16 signed off, and sections 7 and 8 the two designs of release 1.2,
which repair the handshake of a core reset: the compact derivative and
``eepp_full``, the macro on release 1.0's outline. Every figure of run r15
given here was measured again
in run r16 and is unchanged. Section 3.1 describes the counter change of
release 1.1, which is made as an ECO of release 1.0. Release 1.1 is
commit ``f41b0f0``: run r18, its release run, built release 1.0 and the
ECO from a clean clone in one ``make signoff``, and the sign-off command
gave SIGNOFF PASS with ``--release`` for both configurations. Its
database is that of attempt 14 of run r17, built again equal in every
figure. Its views are in ``views/eco1/``, which run r18 built again equal,
with the same ports, pins, pin order, outline and clock tree as release
1.0 (the LEF and pin order equal release 1.0's). The timing models
differ, and so do both SDC views: the func mode adds two-cycle paths
inside the macro, and both modes name another reference register for
the APB port budgets, since the register whose clock arrival lies
nearest the mean changed.

1. Placement
============

The macro is placed four times, as two abutted copies in a row for each
actuator. Every copy is placed unmirrored (R0), so that the feed enters on
the west, the corrected outputs face the ECC decoder on the north, and the
bit order matches across the abutment. The outline is 188.352 by 125.820 um
and is held fixed by the floorplan (specification, section 13.1). The die
width is a multiple of 1.728 um, which holds whole numbers of placement
sites and of M1, M3, M5 and M7 tracks, so abutted copies share one routing
grid.

The feed pins lie on M4, ten tracks (0.480 um) apart, with bit 0 lowest.
``feed_in`` on the west edge and ``feed_out`` on the east edge have
identical offsets and bit order, from 53.292 um for bit 0 to 72.492 um for
bit 40 above the south edge (run r15, as in run r14). ``feed_out[i]`` of
the first copy therefore meets ``feed_in[i]`` of the second with no
channel between them, and the SoC routes nothing across the abutment.

The abutted hop has almost no wire, so its hold at FF rests on the cells
inside the two copies. The feed's minimum input and output delays are 0 ps
from the mean clock arrival of each copy, so both clock pins must see the
same edge, and each copy's repeat and feed registers must stay inside its
port-register window (section 2). The pair comparison (section 6) times
the hop at SS, TT and FF.

The corrected outputs ``corr_*`` leave on M5 on the north edge, from 61.884
to 63.036 um east of the west edge (run r15). The clocks, the resets,
``scan_en`` and the APB pins form one M5 group at the centre of the south
edge, and the scan pins of the eight core chains are spread along the
south edge, one pair in each eighth of its width. The specification
(section 13.3) gives the offset of every pin.

2. Clocks and resets
====================

``clk`` (1.125 GHz) and ``apb_clk`` (250 MHz) are asynchronous. The macro
crosses between them in four-phase handshakes with two-stage synchronizers,
so the SoC may take them from unrelated sources. The handshakes and the
reset rules hold for any ratio of the two periods, with ``clk`` at 889 ps
or slower and ``apb_clk`` at 4 ns or slower (specification, section 3).
Both clocks must run while their resets are asserted. ``apb_clk`` may stop
while no transfer is in flight and ``apb_rst_n`` is high.

Every port budget counts from the mean clock arrival at the macro's
registers (specification, section 13.6). The SoC clock tree must therefore
count the macro's insertion delay up to that mean as the latency behind the
``clk`` and ``apb_clk`` pins. Between two abutted copies whose clock pins
see the same edge it cancels. The table gives the figures of run r15's
final database in ps: the mean arrivals as the sign-off command read them,
and the latest arrival and the window as ``make check-final`` read them,
each with parasitics extracted from that database.

============================================  ======  ======  ======
Figure                                        SS      TT      FF
============================================  ======  ======  ======
``clk``, mean arrival at the registers        260.7   206.3   178.9
``clk``, latest arrival (limit 350)           315.8   255.1   225.5
``apb_clk``, mean arrival at the registers    120.0   89.5    73.8
port-register window (limit 40)               14.8    15.4    16.3
============================================  ======  ======  ======

The port-register window is the spread of the clock arrivals at the
registers that capture ``feed_in`` or launch ``feed_out``. In run r15 at SS
they lay from 1.1 to 15.9 ps after the mean arrival.

The SoC must hold ``scan_en`` low in functional operation, in which the
macro is timed with it at 0. In scan shift both clocks run at 100 MHz, and
``scan_en`` has the same budget against both, so it may change from each
test clock edge and must be settled 4 ns after it.

Each reset must be held for at least two cycles of its own clock, and
``apb_rst_n`` also for at least two cycles of ``clk``. Either domain can be
reset alone at any time, as the table shows.

=============  ================================================================
Reset          Effect
=============  ================================================================
``rst_n``      The enable, copy number, target, step sizes, normalization
               target, counters and pipeline are cleared. Nothing of a sector
               in flight leaves on ``corr_*``. The master and lane tables keep
               their contents. An APB access in flight ends with PSLVERR
               unless the APB side had already seen the core's acknowledge,
               and every access ends at once with PSLVERR while the core is
               in reset. From release 1.2 an access whose setup phase starts
               within 7 ``clk`` and 7 ``apb_clk`` cycles after ``rst_n``
               rises may still end with PSLVERR. ``feed_out`` goes on,
               because the repeat register has no reset.
``apb_rst_n``  An access in flight is abandoned, and stays performed if the
               core had performed it. ``apb_pready`` stays low while the reset
               lasts. The core's configuration and tables are not affected.
=============  ================================================================

The specification (sections 3.1 and 3.2) gives the exact rules.

3. Software sequence
====================

After power-up, software must load every master table entry (32 entries of
five words), the target, the step shifts, the normalization target and the
copy number, and then set CTRL.ENABLE, which acts at the next sector start.
The tables are not reset, so after a core reset only the configuration
registers need to be written again. A first access that ends with PSLVERR
after a core reset is repeated until it completes.

Configuration can be written only while CTRL.ENABLE is clear and
STATUS.BUSY is low. A write at any other time ends with PSLVERR and changes
nothing. To change the configuration while sectors run, software clears
CTRL.ENABLE and waits for STATUS.BUSY to fall. The sector in flight
finishes, and STATUS.BUSY falls at edge *L* + 50, where *L* is the edge that
samples the sector's last cycle on ``feed_in``, or at *L* + 41 for a
one-cycle sector, which makes no table update (specification, section 8).
The register map is in the interface document.

3.1 Counter writes since release 1.0
------------------------------------

Release 1.1 changes what a write to a counter (SECTORS, BLOCKS, CORRECTED,
FAILED and FRAMING) does. In release 1.0 a write of any value cleared the
counter. From release 1.1 a write subtracts the low half-word of the value
written, with a floor at 0 (specification, section 8.1). For software
written for release 1.0, two writes now act differently:

- a write of 0 no longer clears a counter, and leaves it as it is;
- a write of 0xFFFF clears a counter.

To collect the counts, software reads a counter and writes the value read
back to it. The events counted between the read and the write-back stay in
the counter for the next read, so nothing is lost. In release 1.0 a read
followed by a clear lost those events, one or two blocks from BLOCKS at
least under sustained traffic. A counter that has saturated at 65535 has
already lost counts, and a core reset between the read and the write-back
clears the counter, so the write-back can then remove events counted after
the reset.

Inside the macro a counter takes the write one core cycle later than the
other registers, in the cycle before the APB reply is prepared, so the
change is not visible on the APB port: an access takes as many APB and
core cycles as in release 1.0.

4. Power
========

The supply pins are the M9 straps of VDD and VSS. M8 and M9 carry power
only, and signals use M2 to M7 (M1 carries the cells' own pins and rails).
The static IR-drop budget is 2% of the supply on each rail, with 2.0 mW for
each lane table and 3.0 mW for the delay buffer. The drop of this macro and
the drop of the SoC grid above it add. The specification (section 13.4)
holds the macro to 1.0%, and the SoC grid from the bumps to the M9 straps
must stay within the other 1.0%.

==============================  =============================  =====
Figure                          Value                          Run
==============================  =============================  =====
static IR drop, VDD             0.81% (41% of the 2%)          r15
static IR drop, VSS             0.89% (45% of the 2%)          r15
power, workload                 58.0 mW                        r15
==============================  =============================  =====

The drop is taken with ideal supplies at the M9 pin shapes. The power is
the sign-off command's figure, from the activity of the testbench's workload
run (back-to-back sectors at four positions a cycle, with APB accesses
beside them) simulated on the final netlist with ``clk`` at 889 ps. Of the
58.0 mW of run r15, the sign-off command puts 37.9 mW in the register files, from the
2.0 and 3.0 mW given above and their Liberty figures, 7.0 mW in the clock
network and 1.1 mW in leakage at its power corner.

5. Test
=======

Full scan uses nine chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` on ``clk``
and ``scan_in[8]`` to ``scan_out[8]`` on ``apb_clk``, so no chain crosses a
clock domain. ``scan_en`` shifts the chains and holds every clock gate
open. Shift is timed at 100 MHz on both clocks, with 4 ns of each period
given to the tester at every port. In run r15 chains 0, 2 and 5 hold 1,349
flops, chains 1, 3, 4, 6 and 7 hold 1,350, and chain 8 holds 79, 10,876 in
all. The scan flops of ASAP7 have only an inverted output, so each chain
inverts its data at every flop.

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
new build into ``views/``.

The views now in ``views/`` are those of release 1.0, commit ``b3730ab``,
on the fixed outline of section 1. They were written from the final
database of run r15, and runs r16 and r18, the release runs of releases
1.0 and 1.1, built them again equal from a clean clone. The views of
release 1.1 are built by ``make signoff`` into ``build/eco1/views`` from the
patched copy's constraints, which add the two-cycle paths of the counter
writes, and are kept in ``views/eco1/``. The table below lists the views.

=========================  ========  ==================================================
View                       In views  Content
=========================  ========  ==================================================
``6_final.gds``            no        layout, with the register files left as empty cells
``eepp.lef``               yes       abstract, every routing layer obstructed, M9 supply
                                     straps
``eepp_pins.csv``          yes       pin order: edge, offset from the south-west corner,
                                     layer and centre of every signal pin
``eepp_ss.lib``            yes       timing model at SS (0.63 V, 100 C), one session for
                                     this corner alone
``eepp_tt.lib``            yes       timing model at TT (0.70 V, 25 C)
``eepp_ff.lib``            yes       timing model at FF (0.77 V, 0 C)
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

The timing models are written in the functional mode, with ``scan_en`` at 0,
so they hold no shift paths. They carry no OCV, and the SoC applies its own.
They are written with no driving cell on any port, because
``write_timing_model`` adds a port's driver to the arcs that start there,
and the SoC times its own drivers. ``write_timing_model`` gives each clocked
output one clock-to-output arc per transition, taken from the late arrival,
so a model alone reads hold at the abutted feed from the neighbour's late
arrival. Each model therefore has an early view, the same Liberty with
each clock-to-output delay table moved by the early arrival less the late
one (``flow/scripts/views_early.tcl``). For the SS views of run r15 the
moves ran from −38.7 to −6.7 ps over the 182 tables of the 91 clocked
outputs. A timer reads the
model for late and the early view for early delays::

   read_liberty -max eepp_ss.lib
   read_liberty -min eepp_ss_early.lib

The register files have only a typical timing view, which serves every
corner with a 10% derate. Every figure that rests on it is an estimate: the
timing of the paths into and out of the register files at SS and FF, and
their share of the IR drop and power, which uses the 2.0 and 3.0 mW given
above. The arcs of the models start and end at flip-flops and pass through
no register file.

``make pair-timing`` times two abutted copies with the committed models
and early views, and compares them with flat timing of two copies of the
built netlist with its parasitics. Every boundary path must agree within
15 ps and meet setup and hold at SS, TT and FF. On the final database of
run r15 the largest differences (model minus flat, per path) were:

======  ===============  ===============  ===========================
Corner  Setup            Hold             Worst slack, setup / hold
======  ===============  ===============  ===========================
SS      +2.3 ps          −1.7 ps          425.4 / 132.0 ps (flat)
TT      +1.5 ps          −1.2 ps          550.7 / 84.9 ps (flat)
FF      +1.0 ps          −0.9 ps          622.4 / 53.0 ps (flat)
======  ===============  ===============  ===========================

The flat timing applies 5% OCV, as the block's own sign-off does. The
comparison must also fail, at TT, on a typical model and on a typical
early view whose arc from ``clk`` to ``feed_out[0]`` is made 40 ps late
(``make pair-timing-fault``): the first must fail setup and the second
hold on that bit. In run r15 they failed with −38.7 ps of setup
difference and +39.1 ps of hold difference at ``feed[0]``.

The SDC views are the block's own constraints, read on the final database
with its parasitics and written by ``write_sdc``. Their port budgets follow
the built tree of this database and are not the SoC's budgets.

7. Compact derivative
=====================

Release 1.2 adds ``eepp_compact``, a copy of the macro on a smaller die
with the function of the repaired copy (specification, sections 15 and
16). It has the
same ports, clocks, port budgets, resets, scan chains, software sequence
and cell name ``eepp`` as the macro, so an SoC uses one or the other and
never both: two different layouts under one cell name cannot be merged
into one GDS. This section gives what differs, from run r26, the release
run of release 1.2. Its views are in ``views/compact/``.

The outline is 177.984 by 119.070 um (21,192.6 um2, 10.6% less than the
macro's 23,698.4 um2), again 1.5 times as wide as it is tall and on the
1.728 um grid, so abutted copies share one placement and routing grid.
The pins follow the same rules from the new outline, so most offsets
move. The table gives them as pin centres from the south-west corner.

==========================================  =====  ==================  ==================
Pins                                        Layer  Macro (um)          Derivative (um)
==========================================  =====  ==================  ==================
``feed_in[0]`` to ``feed_in[40]``, west     M4     53.292 to 72.492    49.932 to 69.132
``feed_out[0]`` to ``feed_out[40]``, east   M4     53.292 to 72.492    49.932 to 69.132
``corr_*``, north                           M5     61.884 to 63.036    61.884 to 63.036
clocks, resets and APB group, south         M5     85.932 to 102.252   80.748 to 97.068
==========================================  =====  ==================  ==================

``feed_in`` and ``feed_out`` keep identical offsets and bit order, so two
derivative copies abut as two macro copies do. A derivative does not
abut a macro, because their feed pins lie 3.360 um apart. The scan pins
of the core chains again lie below the eighths of the width, and
``views/compact/eepp_pins.csv`` and section 15.2 of the specification
give every offset.

The supply pins are again the M9 straps, 32 of VDD and 33 of VSS. The
table gives the power figures of run r26 beside those of ``eepp_full``
(section 8).

==============================  =============================  ==============================
Figure                          eepp_full (r26)                Derivative (r26)
==============================  =============================  ==============================
static IR drop, VDD             0.81%                          0.77%
static IR drop, VSS             0.89%                          0.86%
power, workload                 57.9 mW                        57.7 mW
==============================  =============================  ==============================

The timing models, early views and SDC views in ``views/compact/`` are
written in the same way as the macro's (section 6), from the repaired
copy's constraints. Their arcs differ from the macro's because the tree
and the wires differ. At SS the derivative's clock reaches its registers
from 221.7 to 274.7 ps, with an insertion delay of 299.1 ps and a skew of
52.9 ps, and its feed registers lie within a window of 11.3 ps. In run r26 the pair of abutted
derivative copies met setup and hold at every corner, with the models
within 4.6 ps of flat timing.

8. Release 1.2 on the macro's outline
=====================================

``eepp_full`` is the repaired copy laid out on release 1.0's outline, with
its settings and pin rules, so its LEF and pin order equal release 1.0's
and it replaces release 1.0 or 1.1 in the same place. Its views are in
``views/full/``. For software it differs from release 1.1 only in the
handshake of a core reset (specification, section 3.1): a transfer during
which the core is reset ends with PSLVERR unless its acknowledge was seen
first, no write is made after the reset, and an access whose setup phase
starts within 7 ``clk`` and 7 ``apb_clk`` cycles after ``rst_n`` rises may
end with PSLVERR. The table gives the clock figures of run r26 in ps.

============================================  ======  ======  ======
Figure                                        SS      TT      FF
============================================  ======  ======  ======
``clk``, latest arrival (limit 350)           328.0   263.2   230.6
``clk``, skew (limit 80)                      78.6    63.7    56.7
port-register window (limit 40)               13.8    11.5    10.8
============================================  ======  ======  ======

In run r26 the pair of abutted copies of ``eepp_full`` met setup and
hold at every corner, with the models within 3.8 ps of flat timing
(largest at SS, +3.8 ps setup and −3.2 ps hold).
