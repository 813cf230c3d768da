..
   ===========================================================================
   r21_compact_placement.rst : compact derivative to global routing
   ===========================================================================

=====================================================
Run r21: compact derivative to global routing
=====================================================

Run r21 is the first layout of the compact derivative (specification,
section 15), from the patched copy's synthesis to global routing, on the
outline that the floorplan stage solved for the die-area goal. It ran
``make compact-place``, ``make compact-grt`` and ``make compact-cts`` on
commit ``920484e`` with the settings of ``flow/settings/compact.tcl``
(placement density 0.72) at ``COMPACT_THREADS=7``, on this machine with
15 cores. The release figures beside it are those of run r18's release
1.0 build, which the stages of this commit repeat: its floorplan, grid
and taps databases were rebuilt with the new scripts and equal run r18's
byte for byte. The release placement report was made from run r18's
placed database with the report script of this commit.

Floorplan and placement
=======================

The floorplan stage took 433 rows, a die of 177.984 x 119.070 um
(21,192.6 um2), and the 12,568.8 um2 of cells and register files of the
patched copy started at 61.1% of the core. Global placement read 69.8%
utilization of the free rows against 61.4% for the release, and the
density of 0.72 lies 2.2 points above it (the release's 0.65 lay 3.6
points above). The table compares the placement reports (``make place``,
ideal clocks, setup at SS and hold at FF).

=====================================  ==============  ==============
Figure                                 Release 1.0     Derivative
=====================================  ==============  ==============
placed cells, without taps             88,238          89,152
buffers and inverters                  12,718          12,836
cell area, without taps and macros     12,486.8 um2    12,569.2 um2
utilization, with taps and macros      57.3%           64.6%
SLVT share                             15.3%           15.6%
setup WNS / TNS at SS                  −8.8 / −13.8    −35.2 / −498.3
setup WNS, whitening                   −8.8 (4)        −35.2 (26)
setup WNS, LMS                         2.4             2.6
setup WNS, correlator bank             4.1             22.3
hold WNS / TNS at FF                   −7.3 / −12.5    −6.1 / −14.0
=====================================  ==============  ==============

Times are in ps, and the figure in parentheses counts the failing
endpoints of the unit. The worst path of the derivative runs from
``whiten/stage7_scale[3][9]`` to ``whiten/energy_scale[43]``. Its launch
flop, an SDFHx1, drives 19.8 fF with 254 ps of slew and takes 155.6 ps,
because the net to its first buffer is long in the narrower whitening
area under the lane tables. The slew is within the limit, so the
placement stage's electrical repair does not size the flop, and the
tree stage's setup repair is the first to see it. The correlator bank,
which held the release's worst paths beside the whitening unit, gained
18 ps from the shorter wires.

The layout picture (``make compact-place``) uses the colours of the
README. The units lie where they lie in the release, scaled to the
smaller die: the whitening unit and the pattern fetch under the lane
tables, the correlator bank in the centre and north-east, the LMS unit
in the south-west and the ranker in the south-east. The core registers
moved from the LMS area to the south edge beside the APB slave.

.. image:: ../doc/images/compact_placed.png

Clock tree and global routing
=============================

The tree stage's balance pass ran three rounds and took the arrivals at
SS from 259.4 to 307.6 ps to 254.3 to 301.5 ps, where round three
changed nothing more. Its report gives the clock figures below, with
placement parasitics, midway between early and late.

=====================================  ==============
Figure at the tree stage               Derivative
=====================================  ==============
register arrivals, SS                  230.3 to 287.2
register arrivals, TT                  182.3 to 229.2
register arrivals, FF                  157.6 to 199.6
skew, SS / TT / FF                     56.9 / 46.9 / 42.0
latest late arrival, SS                326.0
=====================================  ==============

Global routing ended with no overflow. The table gives the timing after
the tree stage's repair and after the global routing stage's repair, and
the routing figures, against run r18's release 1.0 build.

=====================================  ==============  ==============
Figure                                 Release 1.0     Derivative
=====================================  ==============  ==============
setup WNS at SS, after the tree        0.3             −14.7
hold WNS at FF, after the tree         8.0             8.0
setup WNS / TNS at SS, global routing  −11.9 / −79.7   −10.4 / −65.8
hold WNS at FF, global routing         8.0             7.8
design area, global routing            13,764 um2      13,835 um2
utilization, global routing            60%             67%
overflow                               0               0
M2 / M3 / M4 usage                     57.9 / 39.5 /   61.5 / 44.0 /
                                       34.8%           36.6%
total usage                            26.5%           28.9%
global routing wire length             654,801 um      641,243 um
=====================================  ==============  ==============

The wire length fell by 2.1%, less than the 5% that section 15.4
estimated, and the usage of every layer rose by 2 to 4 points. The
congestion maps (``make congestion``, which routes the stage's database
again in the GUI) show the same picture for both: the LMS unit in the
south-west is the most crowded area, as it was in the release, and the
lane tables' pin channels and the correlator bank show no hot spot.
The derivative's map is first, then the release's.

.. image:: ../doc/images/compact_congestion.png

.. image:: ../doc/images/release_congestion.png

Decision
========

Global routing has no overflow, and setup at global routing is within
1.5 ps of the release's, which closed after detailed routing and one
ECO round (run r18: +1.5 ps after detailed routing, +10.0 ps after the
round). The repairs of the tree and global routing stages took the placement's
larger miss in the whitening unit to within 1.5 ps of the release's. The derivative
therefore goes on to detailed routing with the settings of this run, and
no setting was changed.

The floorplan check on the placed database (``make
compact-check-floorplan COMPACT_PLACED_ODB=build/compact/eepp/3_place.odb``)
passed its 32 checks with the derivative's starting utilization of 61.1%,
and failed on ``feed_offsets`` with one feed pin moved (``make
compact-check-floorplan-fault`` on the same database), as it must. The
port-register window was not read in this run, because ``make
compact-check-final`` reads the final database.
