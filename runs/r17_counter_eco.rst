..
   ===========================================================================
   r17_counter_eco.rst : first attempts at the counter ECO of release 1.1
   ===========================================================================

==================================
Run r17: counter ECO, first passes
==================================

Run r17 is the first work on the counter ECO of release 1.1
(specification, sections 8.1 and 14). Every attempt started from the
final database of release 1.0, ``build/eepp/6_final.odb``, which a copy of
run r16's build folder held, and ran the ECO stage ``make
build/eco1/eepp/5_func.odb`` at ``THREADS=8``. No attempt reached a
routed database that meets setup, so the ECO has not been signed off and
release 1.1 is not made. The bench of the patched copy passes (below).

Patch and bench
===============

``make eco-bench`` (the patched copy, ``--only lock,design,bench`` of
``signoff/eepp_eco1.toml``) passed 16 of 16 bench items with the final
RTL of the patch. ``signoff run signoff/eepp_eco1.toml --only
design,bench,coverage,mutants`` passed on the first version of the patch
(one shared subtractor), with the survivor 98 of release 1.0 as the only
survivor. It was not run again on the final version, whose change moved
only where the count event enters the subtraction.

The new bench items fail on the release 1.0 RTL in the runs workload,
events, saturation and config, and ``tests/faults/counter_write_clears.patch``
(the old clear put back into the patched copy) makes the same four runs
fail. ``make model`` on the patched model passed 29 tests.

Attempts
========

The table lists the attempts in order. Slack is setup WNS at SS on the
stage's own extraction of the routed database, except where it says
placement.

=======  ===========================================  ===========  ===============================================
Attempt  Change                                       Cone cells   Result
=======  ===========================================  ===========  ===============================================
1        new cells legalized where their pins pull    893          detailed routing 30,961, 17,051, 15,128
         them                                                      violations in passes 0 to 2; stopped
2        global placement of the new cells alone,     893          6,524 and 1,858 violations, then DRT-1231 on an
         four sites of padding                                     untouched LMS flop; the retry began at 33,521
2b       as 2, and the nets of every cell within      893          routed clean (7,205 nets) in 27.6 min;
         1 um of a new cell routed again                           setup −421.7 ps
3        RTL: the count event only selects between    991          placement −84.1 ps, repaired −15.7 ps; routed
         two outcomes; repair of the new logic                     clean in 35.8 min; setup −628.2 ps
4        new cells legalized from where their pins    991          repaired −15.7 ps on placement parasitics;
         pull them, two sites of padding                           global routing of 5,100 nets unfinished after
                                                                   26 min; stopped
5        global placement with two sites of           991          −15.7 ps on placement parasitics, no repair
         padding (12 threads, a probe)                             needed; global routing of 5,672 nets
                                                                   unfinished after 22 min; stopped
6        as 5; the nets without wires routed by       991          routed clean in 24.6 min (detailed routing
         plain global routing with the release's                   15.7 min); setup −131.0 ps, hold +4.0 ps
         layer adjustments, not incremental
7        as 6, with a buffer on each release net      1,114        placement +51.2 ps on the new paths; routed
         that feeds the new cones and repair to a                  clean in 24.0 min; setup −86.6 ps; one repair
         setup margin of 60 ps                                     round on the extraction: −19.9 ps, with release
                                                                   LMS paths at −13.6 and −10.5 ps
8        as 7, with the release nets on paths under   1,114        routed −97.2 ps; after one repair round
         50 ps of setup slack kept wired                           (routed and extracted by hand) −5.9 ps, TNS
                                                                   −21.4 ps, with no release path failing
9        as 8, with the placement repair on twice     1,149        routed −68.7 ps, but hold at FF −6.5 ps on the
         the platform's wire resistance and                        scan enable of two LMS flops whose net was
         capacitance, to a margin of 20 ps                         routed again; stopped
10       as 9, with the placement repair focused on   1,149        routed −23.5 ps, hold +3.9 ps; repair rounds
         the counters' D pins, release nets under                  on the extraction: round 1 −2.6 ps, round 2
         20 ps of hold slack kept wired too, and                   −11.9 ps, round 3 stopped (ODB-0373)
         three repair rounds that split loads or
         clone gates
11       as 10, with the edge buffers put back        1,143        routed −17.6 ps, hold +4.2 ps, 13 release pins
         beside their drivers and load splitting                   over the slew limit at SS; round 1 stopped on
         at 60 ps of slack                                         DRT-1231, its retry began with 28,231
                                                                   violations; stopped
12       RTL: the written counter chosen by           1,047        routed −42.1 ps; round 1 repaired to +7.1 ps
         address bits 4 to 2 alone; detailed                       on its estimate; stopped for attempt 13
         routing in a session of its own
13       RTL: a pair of subtractors for each          2,111        placement stopped on GPL-0305 at density 0.7;
         counter                                                   with an overflow stop of 0.15, routed
                                                                   −193.4 ps (nets of 28 to 39 fF); stopped
14       RTL: one shared pair as in attempt 11,       1,168        routed −14.4 ps, hold +3.1 ps; rounds 1 to 3:
         the counters written in the fetch cycle                   −8.5, −1.3 and +7.4 ps, TNS 0, hold +3.1 ps,
         with two-cycle paths from the access                      no pin over the slew limit
         registers; clock-gate enables rebuilt;
         slew buffers in the repair rounds
=======  ===========================================  ===========  ===============================================

Attempt 1. The legalizer placed the 893 new cells within 9.1 um of where
their pins pulled them. A count of the new cells in 5 um squares found up
to 96 in one square, which filled its free sites, so the router had no
room. The run was stopped after three passes.

Attempt 2. Global placement of the new cells with every release cell
locked (``-density 0.7``, four sites of padding) left at most 35 new
cells in a 5 um square. The router's third pass stopped with
``[ERROR DRT-1231] Pin lms/sum_p3\[11\]$_DFF_P_/SE does not have access
point``, on a flop whose nets the ECO had not touched. The router finds
access points only for the pins of the nets that it routes anew. The
stage's retry took that cell's wires up and routed again, and began with
33,521 violations, so it was stopped. In attempt 2b the signal nets of the
5,346 cells within 1 um of a new cell were routed again as well, and
routing ended with 0 violations.

Attempt 2b met routing but missed setup by 421.7 ps. The worst path ran
from ``feed/framed_valid`` through the SECTORS count event, the counter's
incrementer, the selection of the written counter and the subtractor.
The count events reach ``core_regs`` about 530 ps after the clock edge,
so no placement could close it. The patch was changed so that both
outcomes of a write (with and without the event of that cycle) are
formed from the registers alone, with two subtractors, and the event only
picks one of them. The cone grew to 991 cells.

Attempt 3 repaired the new logic on placement parasitics, with every
release cell and net held (``repair_design`` and ``repair_timing`` without
pin swaps and gate clones, which reconnect held nets). The first two tries
of that repair stopped on the held objects (``RSZ-3006`` for a buffer in
front of a held load, ``ODB-0373`` for a pin moved onto a held net). Setup
on placement parasitics went from −84.1 to −15.7 ps, the worst then on a
release path. After routing and extraction it read −628.2 ps:

.. code-block:: text

   core_regs/access_addr[0]$_DFF_P_/QN     6   37.9 fF   190.7 ps
   core_regs/eco1__1810_/Y (AO21x1)        3   32.4 fF   201.2 ps
   core_regs/eco1__1845_/Y (OA21x2)        6   32.8 fF    79.7 ps
   core_regs/g_counter[1].value[4]$_SDFF_PP0_/D   slack -628.2 ps

The nets of this path spanned 27 to 70 um from pin to pin, because global
placement had spread the 991 new cells over 57 x 34 um.

Attempt 4 went back to legalization from the cells' own starting places,
with two sites of padding. The legalizer moved cells up to 17.6 um, and
repair on placement parasitics again ended at −15.7 ps, on a release
path. Global routing of the 5,100 nets was still in its maze routing
after 26 minutes, as in attempt 1, so the cones were again too dense
for the router, and the attempt was stopped to land the work.

Attempt 5 was a probe at 12 threads, run outside ``make`` with a copy of
the stage that placed the new cells by global placement with two sites of
padding in place of four. The new cells then moved at most 4.9 um in
legalization, and setup on placement parasitics was −15.7 ps without
repair, on a release path. Global routing of its 5,672 nets was again in
maze routing after 22 minutes, and the probe was stopped to land the
work.

Compact cones crowd the router, and cones spread by global placement
have long nets. The next attempts should try, in this order: a fence of
about 25 x 25 um around the counters for global placement of the new
cells, so that they spread only within it; reuse of release nets that
the new cones duplicate (the address decode and ``write_accepted``), which
would cut the cone well below 991 cells; and the release's global-routing
layer adjustments in the ECO stage, which it does not set.

Attempt 6 split the stage in two: ``5_func_place.odb`` holds the placed
and repaired cells with the wires of the changed nets taken up, and
``flow/scripts/eco_route.tcl`` routes it. Plain ``global_route`` on that
database, with the release's layer adjustments, routed only the 5,672
nets without wires, in 23 s and with no overflow, and the detailed router
routed only those nets: 11,421 violations after the first pass, 0 after
the eighth. After extraction setup at SS was −131.0 ps and hold at FF
+4.0 ps. The worst path began at ``core_regs/access_addr[1]``, whose QN
drove 18.4 fF (slew 238.9 ps) into the new address decode, and ended at
``g_counter[2].value[8]``. On the same run's own extraction of the release
database, setup was +10.0 ps and hold +4.3 ps, as in run r16's sign-off.

Attempt 7 put a buffer on each of the 118 release nets that feed the new
cones (``eco1_edge_*``) and repaired the new logic to a setup margin of
60 ps on placement parasitics. The worst path through new cells read
+51.2 ps placed and −86.6 ps after routing: the nets of the new cones
carried about twice the estimated capacitance once routed
(``eco1__1845_`` 14.9 to 28.2 fF, ``eco1__2022_`` 8.0 to 16.9 fF). One
repair round on the extraction (``ECO_REPAIR=1``, 122 cells resized) and
a routing of their 264 nets took setup to −19.9 ps in 16.4 min. By then
release paths in the LMS unit, beside the counters, failed too:
``lms/weight_product1[17]`` at −13.6 ps and ``lms/g_entry[9].value[36]`` at
−10.5 ps, which had 22.0 ps in the release. Their nets were among those of
the cells within 1 um of a new cell, routed again: the output of
``lms/_20999_`` went from 6.2 to 13.4 fF and the 33-pin net of
``place5090`` from 22.7 to 33.1 ps of wire delay. A second repair round
cannot mend release paths, since it holds the release cells, and it was
stopped.

Attempt 8 kept the wires of every release net on a path with less than
50 ps of setup slack (``flow/scripts/eco_critical.tcl``, 5,628 nets, 860
of them beside new cells), unless the ECO changed its pins. After routing,
setup at SS was −97.2 ps; one repair round took it to −5.9 ps (TNS
−21.4 ps), all on counter paths, and no release path failed. The run's
``make`` was stopped during that round to change the stage, so the round
was extracted and timed by hand from its database. A second round, run by
hand, moved the estimate only from −5.9 to −5.4 ps: with parasitics from
the extraction, ``repair_timing`` sized cells but inserted no buffers
(``RSZ-0075``, makeBufferedNet failed), and the worst path kept a new
XNOR2x2 driving six loads through 24.7 fF.

Attempt 9 repaired the new logic on placement parasitics with twice the
platform's signal wire resistance and capacitance. Routed, setup read
−68.7 ps, but hold at FF failed by 6.5 ps on the scan enable pins of
``lms/g_entry[13].value[81]`` and ``value[91]``, whose net had been routed
again as the net of a neighbour cell. Repair holds the release cells, so
it cannot mend that, and the attempt was stopped. Its placement repair had
also spent its passes on over 4,000 release endpoints that the doubled
wire values put below the margin.

Attempt 10 focused the placement repair on the counters' D pins (every
other endpoint set false for that repair, and unset after it), kept the
wires of release nets on paths with less than 20 ps of hold slack as well
(12,215 nets kept in all, 1,654 of them beside new cells), and routed
5,774 nets. Routed and extracted, setup at SS was −23.5 ps (TNS
−84.2 ps) and hold at FF +3.9 ps, with no release path failing. The repair
rounds (``flow/scripts/eco_repair.tcl``) then ran as follows:

- Round 1 sized the new logic, split the loads of 14 new gates on the
  worst counter paths behind buffers or gate copies
  (``flow/scripts/eco_split.tcl``) and routed their 206 nets: −2.6 ps,
  TNS −7.1 ps, hold +3.9 ps. This round ran with ``repair_timing``'s
  buffer moves still in, which inserted no buffer (``RSZ-0075``); the
  script now leaves them out.
- Round 2 split or copied 11 more gates, and setup read −11.9 ps after
  routing (TNS −22.6 ps): a buffer that round 1 had put in front of loads
  with 40 ps of slack was on the worst path, with a copy of it behind.
  Splitting on the slack before routing does not converge.
- Round 3 stopped on ``ODB-0373``: a gate that it copied had an input on
  a held release net. The stage now skips such gates.

The gate copies placed at their loads' mean lengthened their input nets
in a first try of round 1 (−29.3 ps), so copies now sit beside their gate.

The final database of the ECO's sign-off run below was written by
``flow/scripts/eco_final.tcl`` from round 1's database by hand
(``ECO_SOURCE=5_func_1``), not by ``make``, since rounds 2 and 3 were
worse or stopped.

Sign-off of attempt 10
======================

``signoff run signoff/eepp_eco1.toml --only frozen,goals,equiv,structure,
placement,macros,grid,routing,corners,parasitics,slack,clocks,electrical
-j 8`` ran on the final database of attempt 10 after round 1 (fillers by
``eco_final.tcl``, as above). It gave ``SIGNOFF FAIL``: 10 checks passed,
and slack, electrical and goals failed.

=============  =======  =====================================================
Check          Result   Items
=============  =======  =====================================================
frozen         pass     7 of 7: ports, pins, pin order, outline and clock tree
                        unchanged; placement with the 198 removed cells as its
                        exceptions
equiv          pass     6 of 6, against the resynthesised netlist of the
                        patched RTL, with ``scan_en`` = 0
structure      pass     7 of 7
placement      pass     4 of 4
macros         pass     11 of 11
grid           pass     7 of 7
routing        pass     6 of 6
corners        pass     11 of 11
parasitics     pass     3 of 3
clocks         pass     16 of 16
slack          fail     35 of 36: setup in func mode at SS −2.6 ps, from
                        ``core_regs/access_addr[4]`` to
                        ``g_counter[4].value[0]``; 4 of 22,163 endpoints miss,
                        by 7.1 ps in all. Hold +3.9 ps.
electrical     fail     11 of 13: slew at SS in both modes, 23 pins over the
                        320 ps limit, worst ``core_regs/eco1_edge_115/A``
                        (344.5 ps) and ``core_regs/_1430_/B`` (343.0 ps)
goals          error    8 of 10: every ECO goal passed (cells added 1,163,
                        removed 198, moved 0, resized 0, nets rerouted 5,643
                        against at most 5,980) and the die area; the two bench
                        goals had no figure, since the bench was left out of
                        this run
=============  =======  =====================================================

The slew misses are on release nets that gained an edge buffer: global
placement had put the buffers between driver and loads, so the release
driver's net grew a long branch. The stage now puts each edge buffer back
beside its driver before legalization (attempt 11). The sign-off's setup
figure equals the stage's own (−2.6 ps). The bench, coverage, mutants,
gate simulation, RTL comparison, crossings, power, IR drop, DRC, LVS,
constraints checks, rebuilt views, faults and record were not run on
this database, and no views of it were built.

Attempt 11 put each edge buffer back beside its release driver after
global placement, moved only loads with 60 ps of slack in load splitting,
and never split a round's own buffers or copies. Routed and extracted,
setup at SS was −17.6 ps (TNS −61.7 ps) and hold at FF +4.2 ps. A check of
slews at SS on the stage's own extraction (``report_check_types
-max_slew``) found no edge buffer pin over the limit, but 13 release pins
in the LMS unit over it, up to 334.2 ps at ``lms/g_entry[22].value[26]``
SI. The same check on the release database found none: the net of
``lms/g_entry[31].value[54]`` QN, routed again as a neighbour's net, went
from 228.4 to 331.4 ps. ``flow/scripts/eco_critical.tcl`` now also keeps
the wires of release nets within 100 ps of the slew limit at SS (682 pins,
102 more nets); that list was checked on the release database, but no ECO
has run with it yet. Round 1 of attempt 11 repaired to +8.9 ps on its
estimate, and its detailed routing stopped on ``DRT-1231`` at
``lms/g_entry[8].value[43]`` D, an untouched flop. The stage's retry,
which takes up that cell's nets and routes again, began with 28,231
violations, as in attempt 2, and the attempt was stopped to land the work.

Attempt 12 chose the written counter by address bits 4 to 2 alone (the
counters lie at word offsets 0 to 4), to take the 12-bit address compare
off the path into the subtractors. Synthesis then gave 1,047 cone cells.
Routed, setup at SS was −42.1 ps: the worst path still began at
``core_regs/access_addr[3]``, through two buffers of the address bit
(fanouts 9 and 10, 23.2 fF), the counter selection and the subtractor.
Detailed routing ran for the first time in a session of its own
(``flow/scripts/eco_droute.tcl``). Its first repair round reached +7.1 ps
on its estimate, bound by a release LMS path, and the attempt was stopped
for attempt 13 before that round was routed.

Attempt 13 gave each counter its own pair of subtractors, so that no
counter selection stood in front of them. The cones grew to 2,111 cells.
Global placement of the new cells at density 0.7 stalled at an overflow
of 0.104 to 0.111 from iteration 2,000 and stopped at iteration 2,610 on
``GPL-0305`` (step length not finite). With the placer stopped at an
overflow of 0.15, the new cells spread so far that routed nets of the
write data reached 34.8 and 39.1 fF at fanouts of 7 and 9, and setup at
SS was −193.4 ps, from ``core_regs/table_wdata[7]`` through the
subtraction of the decremented write value. It was stopped.

Attempt 14 went back to one shared pair of subtractors and moved the
counter write to the fetch cycle of the access, one cycle after the
decode cycle (specification, section 14.1). The access registers hold
through both cycles, so the patched constraints time their paths into
the counters over two cycles, and the RTL assertion ``access_settled``
checks that they did not change at the edge before a counter write. The
clock-gate enables of the counters open in the fetch cycle for a write,
so the cone script now builds their enable cones too
(``--gates``), and the old-cone sweep stops at ``core_regs``: in a first
try it had also removed the count events' drivers in the feed and the
ranker, whose only loads were in the old enable cones, and the new cones
then found no net ``count_sector``. The cones came to 1,168 cells with
116 edge buffers, and 236 old cells were removed. On placement
parasitics at the platform's wire values the worst counter path had
+30.4 ps, from ``g_counter[0].value[2]`` through the counter selection and
the subtractor; at twice those values the placement repair left −87.9 ps.
Routed and extracted, setup at SS was −14.4 ps (TNS −68.7 ps, 9
endpoints) and hold at FF +3.1 ps. The worst path ran from the selected
counter through the subtractor into its borrow, which a BUFx3 and a BUFx4
carried to 19 counter bits (20.6 and 27.9 fF).

One pin was over the slew limit at SS: ``lms/g_entry[8].value[38]`` SI at
325.2 ps against 320 ps. Its net ``lms/_03922_`` kept its release wires
(it was on the list of nets within 100 ps of the limit), but the new
wires beside it raised its extracted capacitance from 18.0 to 22.1 fF,
and the slew from 270.0 ps. The repair rounds now put a buffer
(``eco1_slew_*``, BUFx6f) beside the driver of each net over the limit,
which takes the loads more than 10 um away; round 1 put one on that net.
A round whose setup and hold are met changes nothing else.

========  ===========================  ===========  ==============  ===========
Round     Start (setup / TNS)          Splits       Nets routed     Routed
========  ===========================  ===========  ==============  ===========
1         −14.4 / −68.7 ps, 1 slew     15           216             −8.5 ps
2         −8.5 / −16.5 ps              17           194             −1.3 ps
3         −1.3 / −1.3 ps               17           141             +7.4 ps
4, 5      +7.4 ps, met                 —            —               unchanged
========  ===========================  ===========  ==============  ===========

After round 3 setup at SS was +7.4 ps with no endpoint below 0, hold at
FF +3.1 ps, and no pin over the slew limit at SS, on the stage's own
extraction. The +7.4 ps is a release LMS path, which the repair cannot
change; the release database has +10.0 ps there. Rounds 4 and 5 were
added to the stage after round 3 had routed, and passed the database on.
Round 1 first ran without the slew buffer (setup +7.4 ps routed, one slew
miss); the stage was changed and rounds 1 to 3 ran again, and the
figures above are those of that second run.

Picture
=======

``doc/images/eco1_new_cells_spread.png`` shows the area of the ECO on the
final database of attempt 10 after round 1, as
``flow/scripts/eco_image.tcl`` draws it (``make eco1-image`` on that
database): the 1,163 new cells in red, the 80 counter registers in yellow
and the other cells of ``core_regs`` in cyan, without wires. The counters
lie in a band at the top, the access registers along the bottom edge, and
the new cones spread over the area between them, since their inputs come
from both.

.. image:: ../doc/images/eco1_new_cells_spread.png

``doc/images/eco1_new_cells_release11.png`` shows the final database of
attempt 14, which release 1.1 keeps, in the same way: 1,364 new cells in
red (cones, edge buffers, repair, split and slew buffers), the 80 counter
registers in yellow and the other 596 cells of ``core_regs`` in cyan. The
new cells lie around the counters, between them and the access registers
along the bottom edge.

.. image:: ../doc/images/eco1_new_cells_release11.png

Release 1.0 from a clean clone
==============================

To start the release run of release 1.1 early, ``make gds views`` ran at
``THREADS=8`` in a clean clone of commit ``2804f28`` with an empty build
folder, in 89 min beside the ECO attempts. Its ``6_final.odb`` equals run
r16's byte for byte, and its ten committed views equal those in
``views/``. Its GDS differs from run r16's in bytes; the two were not
compared further. The release run itself has not run.

Sign-off of attempt 14
======================

``signoff run signoff/eepp_eco1.toml -j 8 --record`` ran every check on
the final database of attempt 14 on the development build, after ``make
eco1-gds`` and ``make views`` with the patched copy's constraints
(``VIEWS_SDC_DIR=build/eco1/src/flow/constraints``) and ``make
views-commit`` of those views into ``views/eco1/``. It took 15 min
beside the own checks, and gave:

.. code-block:: text

   SIGNOFF PASS eepp_eco1: 31 passed; not applicable: antenna, levels, record

``record`` was not applicable because ``--record`` wrote the figures into
``runs/signoff.csv`` rather than comparing them. Figures of that run:

=================================  ==============================================
Figure                             Attempt 14 (release 1.0, run r16)
=================================  ==============================================
setup at SS / TT / FF              7.4 / 82.9 / 120.5 ps (10.0 / 84.3 / 121.4)
hold at SS / TT / FF               23.4 / 13.4 / 3.1 ps (25.5 / 14.0 / 4.3)
worst setup path at SS             ``g_counter[0].value[1]`` to ``g_counter[3].value[13]``
worst slew at SS                   318 ps at ``lms/g_entry[20].value[43]`` SI (limit 320)
clock skew                         57.0 ps
static IR drop                     0.89% (6.2 mV)
power, workload                    57.8 mW (58.0)
cell area                          13,170.1 um2 (13,050.2)
synthesized cells                  91,378 (90,316)
cells added / removed              1,364 / 236 (targets 1,284 to 1,401 / 236)
cells moved / resized              0 / 0
nets rerouted                      5,836 (at most 6,528)
coverage, lines / branches         99.47% / 98.65%
mutants, all / control             100% / 95% (survivor 98 of release 1.0)
faults                             2 of 2: the old clear fails the bench, and
                                   the write in the decode cycle stops the
                                   events run on ``access_settled``
=================================  ==============================================

The hold figure at FF, 3.1 ps against 4.3 ps in the release, is a
release path in the LMS unit (``lms_error/error_e2[2]`` to
``lms/read_e2[2]``), whose wires the ECO kept; the new wires beside it add
capacitance. The worst slew at SS is 2 ps inside the limit.

The project's own checks ran on the same database beside it:
``check-floorplan`` 32 of 32, ``check-final`` 10 of 10 (insertion 316.7 ps
at SS, skew 57.0 ps), ``scan-sim`` (9 chains, 10,876 flops, 3,761 shift
steps), ``reset-xcheck`` on the patched RTL, and ``pair-timing`` with the
views of ``views/eco1/`` (18 of 18; largest difference between models and
flat netlists 2.3 ps), whose fault failed as it must.

What stays open
===============

- The release run of release 1.1 (a clean clone, ``make signoff`` in one
  go, then ``signoff run --release`` on both configurations) is run r18,
  which has a record of its own and built attempt 14 again equal in every
  figure.
- The repair rounds converged in attempt 14 (three rounds), but the
  split buffers are still judged on the extraction before their nets are
  routed: rounds 1 and 2 gave back 15.9 and 8.5 ps of what they
  reached on their estimates.
- Hold at FF is 3.1 ps and the worst slew at SS 2 ps inside the limit, both
  on release nets beside new wires, which the ECO cannot change without
  touching release cells.
