..
   ===========================================================================
   r27_clean_signoff.rst : make signoff in one go from an empty folder
   ===========================================================================

==========================================================
Run r27: make signoff from an empty folder, and clock skew
==========================================================

Run r27 runs ``make signoff`` once, to its end, in a clean clone with an
empty build folder, with nothing else heavy on the machine, to measure its
wall time and memory, and compares what it built with the development
build of run r26. It then reads which registers set the skew of
``eepp_full`` at SS, and simulates three harder cases of the core reset
notice.

The clone was made at ``fe74e80``. The commits after ``1d01017`` (release
1.2) change documents only, so every input of synthesis, layout, views and
sign-off equals release 1.2's.

make signoff
============

``make signoff`` ran from 23:15:29 to 01:40:23 and passed all 27 steps in
7,494 s (2 h 5 min). Beside it ran only a memory sampler (``free`` every
20 s) and, at about 01:09, a hash comparison of the files already built.
The two layouts ran side by side at ``FULL_THREADS=8`` and
``COMPACT_THREADS=7``, after one synthesis of the repaired copy.

==============================  ========  ==============================  ========
Step                            Time (s)  Step                            Time (s)
==============================  ========  ==============================  ========
repair-synth                    214       full-gds                        5,246
compact-gds                     4,423     full-views                      298
compact-views                   326       full-check-floorplan            28
compact-check-floorplan         27        full-check-floorplan-fault      31
compact-check-floorplan-fault   34        full-check-final                196
compact-check-final             220       full-check-final-fault          191
compact-check-final-fault       197       full-scan-sim                   85
compact-scan-sim                74        full-scan-sim-fault             99
compact-scan-sim-fault          78        full-reset-xcheck               0
compact-reset-xcheck            1         full-pair-timing                260
compact-pair-timing             238       full-pair-timing-fault          168
compact-pair-timing-fault       161       full-prove                      74
compact-prove                   73        full-signoff                    1,736
compact-signoff                 1,237
==============================  ========  ==============================  ========

The sign-off steps printed ``SIGNOFF PASS eepp_compact: 31 passed; not
applicable: frozen, antenna, levels`` and ``SIGNOFF PASS eepp_full: 31
passed; not applicable: frozen, antenna, levels``. Their ``rebuilt``
checks (10 of 10 each) found the committed views equal to the ones built
here, and their ``record`` checks (18 of 18 each) found the figures equal
to ``runs/signoff.csv``.

The most memory in use that the sampler saw was 38.1 GB of 47 GB, about
85 minutes in, while the full layout's router ran beside the compact
layout's later steps. Peaks between two samples are not seen.

After it, ``signoff run signoff/eepp_full.toml --release`` and the same
for ``eepp_compact`` ran side by side on this build, each with its own
``--out``: ``SIGNOFF PASS eepp_full: 31 passed`` and ``SIGNOFF PASS
eepp_compact: 31 passed``, both with ``not applicable: frozen, antenna,
levels``, in about 25 minutes.

Equality with the development build
===================================

Files compared by SHA-256 with the development build of run r26:

- ``eepp_full``: ``3_place``, ``4_cts``, ``5_route`` and ``6_final``
  databases, ``6_final.v`` and the routed picture are equal.
  ``1_synth.v`` differs only in the ``src`` attributes, which name the
  path of the build folder.
- ``eepp_compact``: ``3_place.odb``, ``6_final.v`` and the routed picture
  are equal. ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb`` differ in
  55, 91 and 99 bytes, as in run r26's clean clone. DEF written from each
  of the two ``4_cts`` databases, and from each of the two ``6_final``
  ones, is equal byte for byte, and their libraries list the same masters
  in the same order. The differing bytes are small integers, permuted among
  the values 153 to 155 in a few records. Which table of the database they
  index was not found. The placement, wiring and netlist are the same.
- GDS, both layouts: the records differ only in the date stamps of the
  library and of the structures (1 and 179 records of 15.1 million for
  ``eepp_full``, 1 and 182 of 14.6 million for ``eepp_compact``).

Clock skew of eepp_full at SS
=============================

``scripts/clock_skew_report.tcl`` loads one corner and lists each
register's midway arrival, the measure of the skew check in
``scripts/check_final.tcl``. It ran on the development build's databases
of ``eepp_full`` at SS, each with the parasitics extracted beside it, and
on ``4_cts`` with placement parasitics (``SKEW_PARASITICS=placement``):

===========  =============  =========  =======================================
Database     Arrivals (ps)  Skew (ps)  Registers within 5 ps of the latest
===========  =============  =========  =======================================
``4_cts``    226.0–284.7    58.7       314, in 22 LMS entries (not entry 14)
``5_route``  225.8–303.9    78.2       40, all in LMS entry 14
``5_eco``    225.6–304.2    78.6       29, all in LMS entry 14
``6_final``  225.6–304.2    78.6       29, all in LMS entry 14
===========  =============  =========  =======================================

The ``6_final`` figure equals the skew check's. The arrivals by the first
part of the register's name, at ``4_cts`` and ``6_final``:

=====================  ======  ===========  ===========
Registers              Count   4_cts (ps)   6_final (ps)
=====================  ======  ===========  ===========
``pattern_fetch``      208     226.0–278.2  225.6–275.0
``lms``                4,411   246.7–284.7  247.5–304.2
``correlator_bank``    3,452   247.3–279.1  247.6–277.9
``backend``            1,350   245.5–274.9  241.8–275.5
``whiten``             680     244.7–275.2  244.2–275.4
=====================  ======  ===========  ===========

- The early end is the lane tables' read captures of lanes 0, 1 and 2
  (46 registers each, all 138 within 5 ps of the earliest in every
  database). The tree stage moves their clock gates up by two delay
  buffers on purpose (specification, section 13.5, change 5). Lane 3's
  gate moved up by one only, since the balance pass had already bypassed
  one of its delay buffers (the tree stage's log), and its registers sit
  later. Routing does not move the early end.
- The late end is the registers behind the clock gate of LMS entry 14.
  Above the gate are two of the tree builder's delay buffers, and below
  it three buffer levels, since its registers lie between x = 2 and 58 um
  and y = 3 and 51 um. The latest, ``lms/g_entry[14].value[69]``, arrives
  at 280.4 ps early and 328.0 ps late at SS, and it also gives the
  insertion delay at SS (328.0 ps). Its two lower buffer stages take
  37.5 and 28.2 ps on the early path.
- Entry 14 becomes the late end at first routing (``5_route``), not in the
  routed-database rounds. ``scripts/clock_net_layers.tcl`` on the
  development build's ``6_final`` shows that the gated subtrees of all 32
  LMS entries have 13 nets and 715 to 840 um of routed wire each, about
  35% of it on M3 (entry 14: 807 um, 307 um on M3), so entry 14's subtree
  is neither longer nor lower than the others'. What makes it slower once
  routed, such as the nets above its gate, was not traced.

The 38.4 ps that run r26 quoted for the tree stage is the clock balance
pass's own spread of late arrivals, read before the capture gates are
moved and before repair. The skew check's measure on ``4_cts`` is
58.7 ps. Moving the capture gates up by one delay buffer, or splitting
LMS entry 14's subtree, would lower the skew, at a cost in setup on the
whitening products or in clock buffers. Neither was tried, since both
layouts meet the limit and release 1.2 is signed off.

Core reset notice in three harder cases
=======================================

``make reset-handshake`` (``tb/eepp_reset_handshake_tb.sv``) ran on the
repaired copy's RTL in Icarus in under 4 s and passed all 108 cases. In
each case ID reads are issued back to back, each set up at an
``apb_clk`` edge (specification, section 16.1):

- stopped: ``apb_clk`` stopped, a core reset of three ``clk`` cycles, and
  ``apb_clk`` running again 20.3, 41.7, 88.0 or 150.9 ns after ``rst_n``
  rose; figures count from its first edge, and the window is 7 ``clk``
  and 7 ``apb_clk`` periods (nine clock pairs, 36 cases);
- second: a second core reset of three cycles, from 3% to 87% of the first
  window after the first rise; figures count from the second rise, with
  the same window (six pairs, 36 cases);
- apb: an APB reset of three cycles of the slower clock at the same times;
  figures count from the rise of ``apb_rst_n``, and the bound that the
  test sets is 20 ``clk`` and 20 ``apb_clk`` periods (six pairs, 36
  cases).

Latest refused setup in ns, the largest over the times of each pair, with
its window, and "none" where no read set up after the reference was
refused:

============  ================  ==============  ============  ============
``clk`` (ns)  ``apb_clk`` (ns)  stopped         second        apb
============  ================  ==============  ============  ============
0.889         4.0               12.0 / 34.2     14.0 / 34.2   none / 97.8
3.0           4.0               24.0 / 49.0     28.9 / 49.0   2.0 / 140.0
4.9           4.3               38.7 / 64.4     42.9 / 64.4   2.2 / 184.0
6.988         4.886             58.6 / 83.1     51.2 / 83.1   2.4 / 237.5
8.658         7.771             69.9 / 115.0    75.3 / 115.0  3.9 / 328.6
8.9           7.8               70.2 / 116.9    --            --
4.9           7.8               46.8 / 88.9     --            --
8.9           4.3               64.5 / 92.4     --            --
0.889         7.8               23.4 / 60.8     26.9 / 60.8   none / 173.8
============  ================  ==============  ============  ============

The largest share of its window is 71% (stopped, ``clk`` 6.988 ns,
``apb_clk`` 4.886 ns, the 13th edge after the restart). The read set up at
the first edge after the restart ended with PSLVERR in every stopped
case. In the apb group the handshake mostly ended while the APB reset
lasted, since that reset clears the acknowledge and the core needs only to
see it low; the group shows that no stale refusal follows the APB reset,
not the window of a notice seen after it.

``make reset-handshake-fault`` runs three faults, each of which must fail
the run with its own message:

- ``core_notice_unacknowledged.patch`` (the notice falls without the
  acknowledge) fails 32 of the 36 stopped cases on the read set up at the
  first edge. In the other four (``clk`` 6.988 ns or slower, restart
  20.3 ns after ``rst_n`` rose) the core's ready flag is still low at the
  restart, so that read is refused even without the notice;
- ``notice_ack_delayed.patch`` (acknowledge 16 ``apb_clk`` cycles late)
  fails 94 of the 108 cases on refusals after the window: all stopped and
  second cases and 22 of the apb cases;
- ``notice_ack_waits_ready.patch`` (acknowledge only while the core is
  ready) fails at once, since no read after power-up ends with OKAY.

CI
==

``.ci/run`` on a clean clone of ``e162958``, with the default threads and
nothing else running, passed 12 of 12 steps in 1,374 s. Placement took
1,298 s, and ``reset-stop`` with its fault 2 s (the step that
``reset-handshake`` replaced in the next commits). On a clean clone of
``201df8c``, with ``reset-handshake`` and its three faults, it passed 12 of
12 steps in 1,371 s, with nothing else running; ``reset-handshake`` took
11 s.
