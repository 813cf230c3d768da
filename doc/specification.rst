..
   ===========================================================================
   specification.rst : EEPP post-processor macro specification
   ===========================================================================

=====================================================
EEPP error-event post-processor: macro specification
=====================================================

1. Design
=========

The EEPP macro is the data-dependent noise-predictive error-event
post-processor of a perpendicular-recording read channel. It receives the
detector's equalized samples and hard decisions, four positions per clock
cycle, finds the most likely error events in each 64-position parity block
and flips the decisions of the best single event or pair of events that
clears the block's 2-bit parity syndrome. Its pattern tables adapt by LMS
while it runs.

The macro is placed four times in the SoC, as two abutted copies in a row for
each actuator. The feed enters on the west edge and is repeated unchanged on
the east edge one register later, so the second copy of a row receives the
feed of the first one cycle later. Each copy processes only the sectors whose
select field equals its own copy number, and sends their corrected decisions
out on the north edge. An APB3 port loads the target, the pattern table and
the step sizes, and reads the counters.

The design has one level, ``eepp``, with top module ``eepp``. The RTL
parameter ``NUM_EVENTS`` sets the number of error-event types, from 6 to 10.
It is 6 in the built macro (section 12).

The reference model ``model/eepp_model.py`` implements every rule of
sections 4 to 8 bit for bit. The RTL must equal it on every output.

2. Ports
========

The ports are listed in the table below. Inputs are sampled and outputs are
launched on the rising edge of the named clock.

================  ===  =====  =====  ========  =============================================
Port              Dir  Width  Edge   Clock     Function
================  ===  =====  =====  ========  =============================================
clk               in   1      south            core clock, 1.125 GHz
rst_n             in   1      south  async     core reset, active low
feed_in           in   41     west   clk       detector feed
feed_out          out  41     east   clk       feed repeat, ``feed_in`` one cycle later
corr_valid        out  1      north  clk       corrected output valid
corr_bits         out  4      north  clk       corrected decisions, position 0 in bit 0
corr_sos          out  1      north  clk       first cycle of a sector
corr_eos          out  1      north  clk       last cycle of a sector
apb_clk           in   1      south            APB clock, 250 MHz, asynchronous to ``clk``
apb_rst_n         in   1      south  async     APB reset, active low
apb_psel          in   1      south  apb_clk   APB3 select
apb_penable       in   1      south  apb_clk   APB3 enable
apb_pwrite        in   1      south  apb_clk   APB3 write
apb_paddr         in   12     south  apb_clk   byte address, word aligned
apb_pwdata        in   32     south  apb_clk   write data
apb_prdata        out  32     south  apb_clk   read data
apb_pready        out  1      south  apb_clk   transfer complete
apb_pslverr       out  1      south  apb_clk   transfer refused
scan_en           in   1      south            scan shift enable and clock-gate test enable
scan_in           in   9      south  clk, apb  chains 7..0 on ``clk``, chain 8 on ``apb_clk``
scan_out          out  9      south  clk, apb  chain outputs, tied low in the RTL
================  ===  =====  =====  ========  =============================================

The feed word is packed as follows. Position 0 is the earliest in time of the
four positions of a cycle.

==========  ===========  ============================================================
Field       Bits         Meaning
==========  ===========  ============================================================
sample p    8p+7 : 8p    equalized sample of position p, two's complement, p = 0..3
decision p  32+p         detector hard decision of position p (0 or 1)
valid       36           the cycle carries four positions
sos         37           first cycle of a sector
eos         38           last cycle of a sector
select      40 : 39      copy number that must process this sector
==========  ===========  ============================================================

``feed_out`` equals ``feed_in`` one cycle later in every cycle. The repeat
register has no reset and runs on the free clock, so neither reset of this
copy disturbs the feed of the next.

3. Clocks, resets and modes
===========================

``clk`` has a period of 889 ps and ``apb_clk`` of 4 ns. The two are
asynchronous. Every flip-flop is a scan flip-flop without asynchronous reset.
Each raw reset enters its own two-stage synchronizer, and all logic behind it
is reset synchronously while the synchronized reset is asserted. Both clocks
must run while their reset is asserted, and each reset must be asserted for
at least two cycles of its own clock. Every clock gate of registers that are reset has its enable ORed with its
domain's synchronized reset, so registers behind a closed gate are reset too.
Registers without reset (the master table, the APB hold registers, the read
data captures and pipeline data) are gated by their load enable, so a reset
does not load them. The lane tables' read captures are the exception: their
gate also opens during reset, which loads a word that no valid flag follows.

The SDC names the clocks ``clk`` and ``apb_clk``. The mode ``func`` holds
``scan_en`` at 0. The mode ``shift`` runs both clocks at 10 ns, with 4 ns of
each period given to the tester at every port. It does not hold ``scan_en``,
because a held enable has no timing arc. ``scan_en`` is an input of both
clocks there, so the mode times shift, capture and the enable tree together.

3.1 Reset of the core domain alone
----------------------------------

While the synchronized core reset is asserted, the core clears the enable,
the copy number, the target, the step sizes, the normalization target, the
counters, the framing state and every valid token of the pipeline. Nothing
leaves on ``corr_valid`` from a sector that was in flight, and no table
update from it is made. The master table and the four lane tables keep their
contents, so they remain equal to each other. Software must load every table
entry after power-up. ``feed_out`` is not affected.

An APB access in flight when the core enters reset ends with PSLVERR, unless
the core had already acknowledged it and the APB side saw the acknowledge
first, in which case it completes normally with correct read data. A write
that ends with PSLVERR may or may not have taken effect. After its reset the core ignores
a pending request until it has seen the request low, so a request from before
the reset is never performed twice. The core holds its ``ready`` flag low from
the reset until it has seen the request low, and the APB side answers every
access at once with PSLVERR while it sees that flag low. A core reset of any
width is therefore seen by the APB side, and an access never waits for ever.

3.2 Reset of the APB domain alone
---------------------------------

The APB side drops its request and clears its state. An access in flight is
abandoned, and if the core had already performed it, it stays performed. The
APB side raises ``apb_pready`` for no access while its synchronized reset is
asserted. After the reset it waits until the core's acknowledge is low before
it starts a request. The core sees the synchronized APB reset and holds its
acknowledge low while it lasts. Core configuration and the tables are not
affected.

4. Sectors and framing
======================

A sector is a run of cycles from a cycle with ``valid`` and ``sos`` to a cycle
with ``valid`` and ``eos``, with ``valid`` high on every cycle between. The
framing unit follows every sector on the feed, whichever copy it is for. It
decides at each sector start whether the sector is selected: it is when the
enable bit is set and the select field equals the copy number, both as they
are in the cycle that carries ``sos``. Enable and copy number therefore act
only at a sector start, and a sector always finishes under one configuration.
A sector that is not selected leaves nothing on the north edge and makes no
table update.

The rules below are applied to each cycle in order.

=========================  ==================================================================
Condition                  Action
=========================  ==================================================================
in a sector, valid low     the sector ends on the previous cycle, with a framing error (gap)
in a sector, valid, sos    the sector ends on the previous cycle, with a framing error, and a
                           new sector starts on this cycle
in a sector, valid, eos    the sector ends on this cycle
outside, valid, sos        a sector starts on this cycle (and ends on it too if eos is set)
outside, other             the cycle is ignored
=========================  ==================================================================

A sector that ends by a gap or a restart ends as if ``eos`` had been seen on
its last valid cycle, and ``corr_eos`` marks that cycle. A restart cycle that
also carries ``eos`` is a one-cycle sector of its own, which is partial. A
cycle with ``valid`` low inside a sector is a gap whatever its ``sos`` and
``eos`` bits say. Sectors that are not selected are framed in the same way,
but their faults are not counted. Positions are
numbered from 0 at the first position of the sector cycle. Position *k* is
in sector cycle *k* div 4 and lane *k* mod 4. Block *b* is positions 64 *b* to
64 *b* + 63, sector cycles 16 *b* to 16 *b* + 15. A block is whole when all 16
of its cycles are in the sector. A last block shorter than 64 positions is a
partial block: the sector has a framing error, and the partial block is passed
through uncorrected and not ranked. A sector with both faults counts one
framing error.

Positions outside the sector, before its first position and after its last,
are pad positions. In every window that reaches them, a pad position has
decision 0 and error, whitened error and normalized errors 0.

5. Error signal and pattern fetch
=================================

5.1 Reconvolution
-----------------

The target has three taps *g*\ :sub:`0`, *g*\ :sub:`1`, *g*\ :sub:`2`, each
6-bit two's complement (TARGET register). With samples *y*\ [*k*] and
decisions *a*\ [*k*] in {0, 1}, the error of position *k* is

   *e*\ [*k*] = sat\ :sub:`8`\ ( *y*\ [*k*] − *g*\ :sub:`0` *a*\ [*k*] − *g*\ :sub:`1` *a*\ [*k*\ −1] − *g*\ :sub:`2` *a*\ [*k*\ −2] )

where sat\ :sub:`n` limits a value to the *n*-bit two's-complement range.
The target window of positions 0 and 1 reaches before the sector start, where
the bits written before the sector are unknown. Their error is set to 0, and
they are never flipped by a correction nor used for an LMS update.

5.2 Pattern index
-----------------

The pattern index of position *k* is the 5-bit value

   *i*\ [*k*] = 16 *a*\ [*k*\ −2] + 8 *a*\ [*k*\ −1] + 4 *a*\ [*k*] + 2 *a*\ [*k*\ +1] + *a*\ [*k*\ +2]

with pad decisions of 0 outside the sector. Each lane reads entry *i*\ [*k*]
of its own 32-entry lane table. An entry holds the fields below, all in
lane format.

=========  ========  =====================================================
Field      Bits      Meaning
=========  ========  =====================================================
*p*\ 1     9 : 0     whitening tap on *e*\ [*k*\ −1], signed, 8 fraction bits
*p*\ 2     19 : 10   whitening tap on *e*\ [*k*\ −2], signed, 8 fraction bits
*p*\ 3     29 : 20   whitening tap on *e*\ [*k*\ −3], signed, 8 fraction bits
*s*        39 : 30   inverse standard deviation, unsigned, 8 fraction bits
*l*        45 : 40   log-variance term, unsigned, in score units
=========  ========  =====================================================

Every lane table is a copy of the top 46 bits of the master table (section
7). Section 7.3 states which fetch sees each update.

6. Metric, ranking and correction
=================================

All divisions below are floor divisions (truncation toward minus infinity),
written ⌊ *x* / 2\ :sup:`n` ⌋, and each result is saturated to its stated
width.

6.1 Whitening and normalization
-------------------------------

With the fields of entry *i*\ [*k*], each position computes the quantities
below. *w*, *z* and *x* are 10 bits signed, *q* is 12 bits unsigned and *F*
is 17 bits signed.

   *w*\ [*k*] = sat\ :sub:`10`\ ( *e*\ [*k*] − ⌊ (*p*\ 1 *e*\ [*k*\ −1] + *p*\ 2 *e*\ [*k*\ −2] + *p*\ 3 *e*\ [*k*\ −3]) / 2\ :sup:`8` ⌋ )

   *z*\ [*k*] = sat\ :sub:`10`\ ( ⌊ *w*\ [*k*] *s* / 2\ :sup:`8` ⌋ )

   *x*\ [*k*] = sat\ :sub:`10`\ ( ⌊ *z*\ [*k*] *s* / 2\ :sup:`8` ⌋ )

   *q*\ [*k*] = ⌊ *s*\ :sup:`2` / 2\ :sup:`8` ⌋

   *F*\ [*k*] = *g*\ :sub:`0` *x*\ [*k*] + *g*\ :sub:`1` *x*\ [*k*\ +1] + *g*\ :sub:`2` *x*\ [*k*\ +2]

*w*, *z* and *x* are 0 at pad positions, and at positions 0 and 1 they follow
from *e* = 0 there. *F* needs two positions of look-ahead. Its three
products cannot exceed 17 bits, so it needs no saturation.

6.2 Error events
----------------

An event type is a flip pattern: the set *M* of offsets *j* at which decision
*k* + *j* is inverted, for an event that starts at position *k*. The first
``NUM_EVENTS`` rows of the table below are built. The residue is the pattern's
polynomial Σ *D*\ :sup:`j` modulo 1 + *D* + *D*\ :sup:`2`, written as the
2-bit value *r*\ :sub:`1` *r*\ :sub:`0` of *r*\ :sub:`0` + *r*\ :sub:`1` *D*.
No pattern in the list is a multiple of 1 + *D* + *D*\ :sup:`2`, so every
event changes the syndrome.

======  =======  ======  =======  =====================================
Index   Pattern  Length  Residue  Offsets *M*
======  =======  ======  =======  =====================================
0       1        1       01       0
1       11       2       11       0, 1
2       101      3       10       0, 2
3       1111     4       01       0, 1, 2, 3
4       1101     4       10       0, 1, 3
5       1011     4       11       0, 2, 3
6       11111    5       11       0, 1, 2, 3, 4
7       10001    5       11       0, 4
8       11101    5       10       0, 1, 2, 4
9       10111    5       01       0, 2, 3, 4
======  =======  ======  =======  =====================================

For an event of type *E* at position *k*, the sign of offset *j* is
σ\ :sub:`j` = 1 − 2 *a*\ [*k*\ +*j*], which is the direction in which the flip
moves the ideal signal. With *R*\ :sub:`0` = *g*\ :sub:`0`\ :sup:`2` +
*g*\ :sub:`1`\ :sup:`2` + *g*\ :sub:`2`\ :sup:`2`, *R*\ :sub:`1` =
*g*\ :sub:`0` *g*\ :sub:`1` + *g*\ :sub:`1` *g*\ :sub:`2` and *R*\ :sub:`2` =
*g*\ :sub:`0` *g*\ :sub:`2`, the correlator computes

   *C* = Σ\ :sub:`j∈M` σ\ :sub:`j` *F*\ [*k*\ +*j*]

   *Q* = *n* *R*\ :sub:`0` *q*\ [*k*] + 2 Σ σ\ :sub:`j` σ\ :sub:`j'` *R*\ :sub:`j'−j` *q*\ [*k*], over pairs *j* < *j'* in *M* with *j'* − *j* ≤ 2

   score = sat\ :sub:`16`\ ( ⌊ (2 *C* − ⌊ *Q* / 2\ :sup:`8` ⌋) / 2\ :sup:`4` ⌋ − *l*\ [*k*] )

where *n* is the number of offsets in *M* and *l*\ [*k*] is the log-variance
term of entry *i*\ [*k*]. The products are exact integers. ⌊ *Q* / 2\ :sup:`8` ⌋
is the event's energy after normalization and 2 *C* its correlation with the
normalized error, so a positive score means that the event is more likely
than the detector's decisions. The energy uses the *q* of the event's first
position for the whole event. Tables whose *s* varies strongly between
neighbouring patterns therefore rank long events less well. With the model's
stimulus, an *s* of 171 on some patterns against 256 on others cut the share
of corrected events to about 70%.

6.3 Syndrome and candidates
---------------------------

The syndrome of a block is Σ *a*\ [64 *b* + *t*] *D*\ :sup:`t` over *t* = 0..63,
modulo 1 + *D* + *D*\ :sup:`2`, written as 2 bits as above. A block with
syndrome 00 is not corrected. The syndrome change of an event of type *E* at
block offset *t* is its residue multiplied by *D*\ :sup:`t mod 3` in GF(4),
where multiplication by *D* maps 01 to 10, 10 to 11 and 11 to 01.

An event is a candidate of its block when all of the following hold:

- the block is whole;
- its first position is at least 2, and every flipped position lies in the
  same block;
- its score is greater than 0.

The correlation window of a candidate may reach into the next block or past
the sector end, where pad values apply.

6.4 Ranking
-----------

For each nonzero syndrome change *v* (01, 10 and 11), the ranker keeps the two
best candidates of the block whose change is *v*. One candidate is better than
another when its score is higher, or, at equal score, when it starts at an
earlier position, or, at equal position, when its event index is lower.

At the end of the block, with block syndrome *S* ≠ 00, the ranker forms these
options in this order:

1. the best candidate whose change is *S*;
2. pairs (*A*, *B*) with *A* among the two kept for the lower of the other two
   changes and *B* among the two kept for the higher, in the order
   (first, first), (first, second), (second, first), (second, second).

A pair is an option only when its two events do not overlap: the last flipped
position of one is before the first position of the other. A pair's score is
the exact sum of its two scores, 17 bits, without saturation. The option with the highest score is chosen, and at
equal score the earlier option in the order above. When no option exists the
block is counted as failed and is not corrected. Every whole block of a
selected sector is counted in BLOCKS, including blocks with syndrome 00, so
CORRECTED and FAILED together never exceed BLOCKS.

6.5 Correction and output
-------------------------

The chosen events' flipped positions are inverted in the block's decisions.
Every cycle of a selected sector leaves on the north edge exactly
``OUTPUT_DELAY`` = 38 cycles after it was sampled on ``feed_in``, with
``corr_valid`` high, its four corrected decisions on ``corr_bits``, and
``corr_sos`` and ``corr_eos`` on its first and last cycle. The timing is
fixed, so gaps between sectors are kept. When ``corr_valid`` is low,
``corr_bits``, ``corr_sos`` and ``corr_eos`` are 0.

The latency of a block counts from the edge that samples its last position on
``feed_in`` to the edge that launches its first position on ``corr_bits``. It
is ``OUTPUT_DELAY`` − 15 = 23 cycles for every whole block, within the limit
of 26. The throughput is four positions per cycle. A partial block leaves at
the same fixed delay, uncorrected.

7. LMS adaptation
=================

7.1 Master table
----------------

The master table has 32 entries in flip-flops. Each entry holds three taps
*P*\ 1, *P*\ 2, *P*\ 3 of 25 bits signed, an inverse standard deviation *S* of
25 bits unsigned, and the 6-bit log-variance term *l*. The 15 fraction bits
below the lane format are at least as many as the largest step shift, so a
small gradient is never truncated. The lane fields are the top bits,
*p*\ *n* = ⌊ *Pn* / 2\ :sup:`15` ⌋ and *s* = ⌊ *S* / 2\ :sup:`15` ⌋. The
log-variance term is loaded over APB and is not adapted.

7.2 Update rule
---------------

One position is updated in each cycle of a selected sector, partial last
blocks included: the position of lane *c* mod 4 of sector cycle *c*, when
that position is at least 2. The update uses the *w* and *z* computed from
the lane fetch made for that position. Every update writes the whole entry,
the log-variance term included, to the lane tables. With the
step shifts μ\ :sub:`p` and μ\ :sub:`s` (0 to 15) and the normalization target
*K* (NORM register), the update of entry *i*\ [*k*] is

   *Pn* ← sat\ :sub:`25`\ ( *Pn* + *w*\ [*k*] *e*\ [*k*\ −*n*] · 2\ :sup:`15−μp` ),  *n* = 1, 2, 3

   *S* ← satu\ :sub:`25`\ ( *S* + (*K* − \|*z*\ [*k*]\|) · 2\ :sup:`15−μs` )

where satu\ :sub:`25` limits to 0 .. 2\ :sup:`25` − 1. The products are exact,
and *e* of a position before 2 is 0. Updates to one entry on consecutive
cycles all accumulate: each update adds to the result of the one before.

7.3 Lane write-back and visibility
----------------------------------

Every master write, from an update or from APB, is written to the same entry
of all four lane tables. An update made from a position that arrives in cycle
*c* (counted on ``feed_in``) is seen by the table fetch of every position that
arrives in cycle *c* + ``LMS_LAG`` or later, with ``LMS_LAG`` = 10, and by no
fetch of a position that arrives earlier. This holds across sector boundaries,
whatever the idle cycles between sectors.

8. Configuration, enable and counters
=====================================

Configuration is the copy number, the target, the step sizes, the
normalization target and the master table. A configuration write is accepted
only when the enable bit is clear and the block is idle. The block is busy
from the start of a selected sector until the last of its positions has left
on the north edge and its last table update is written, which is at most
``OUTPUT_DELAY`` + 2 cycles after its last cycle on ``feed_in``. A
configuration write while enabled or busy completes with PSLVERR and changes
nothing. Clearing the enable while a sector is in flight therefore stops no
sector, and configuration is accepted as soon as the sector has drained,
whether or not another sector start follows.

The enable bit can be written at any time. Setting or clearing it takes
effect at the next sector start. The counters can be read at any time, and a
write of any value to a counter clears it. A counter that is cleared in the
cycle in which it would count reads 0 afterwards. Every counter is 16 bits and
saturates at 65535. Table entries can be read at any time. The value read is
the entry as it is in the core cycle that serves the read.

9. Pipeline and latency
=======================

The pipeline advances on every clock and carries a valid token, the sector
flags and the block position with its data. Each stage is clock-gated when no
selected data is in it, so a selected sector drains through whatever follows
on the feed. The planned chain is given in the table below, counted in edges
after the edge that samples the position on ``feed_in``.

==========================  ===============  ===========================================
Unit                        Result at edge   Note
==========================  ===============  ===========================================
feed register               0                west port register
framing and index window    2                one cycle of look-ahead for *a*\ [*k*\ +2]
lane table read             4                SRAM read at edge 3, registered at edge 4
reconvolution               3                *e*, aligned to the fetch at edge 4
whitening, *w*              6
normalization, *z*          7
*x*                         8
*q*                         9
*F*                         11               after *x*\ [*k*\ +2] of the next cycle at 9
correlators, score          14               window reaches *F*\ [*k*\ +4]
ranker, block choice        35               counted from the block's first cycle
correction record           37               flips of the next block to leave
output register             38               ``OUTPUT_DELAY``
LMS sum (master write)      11               lane tables written at edge 12
==========================  ===============  ===========================================

A block's first corrected bits leave 23 cycles after its last position is
sampled. The delay buffer holds each cycle's decisions and framing flags from their
write at edge 3 to their read at edge 36, 33 entries of its 64. The register-to-register
budget at SS is about 630 ps of cells and wire: 889 ps less 27 ps
uncertainty, 82 ps clock-to-output, 25 ps setup, 80 ps skew and 15 ps clock
derate, with 5% data derate on the rest.

10. Memories
============

There are five two-port register files of the platform, each behind a wrapper
module.

==================  ===================  ================  =============================================
Instance            Macro                Size (um)         Use
==================  ===================  ================  =============================================
lane table 0..3     fakeregfile_32x46    6.08 x 16.80      lane pattern table, read each cycle
delay buffer        fakeregfile_64x64    8.36 x 28.00      decisions and framing flags of each cycle
==================  ===================  ================  =============================================

A read and a write of the same address at the same edge return the old word.
The read data is registered directly. The macros have only a typical timing
view, so they carry a 10% derate, and every figure that rests on them is an
estimate.

The register files lie in a row along the north edge, flush with the core
top. The lane tables start at the west edge, and the delay buffer lies east
of them, beside the correction logic and the ``corr_*`` pins. Every signal pin
of a register file is an M4 square on one edge of its view, one on every
other M4 track. Each register file is mirrored (MY), so that this edge faces
east and horizontal M4 tracks run straight into the pins. It sits less than
one M4 pitch (48 nm) below the core top, so that its pins lie on those
tracks. A pin channel 5.4 um wide, free of cells and of the core power grid,
follows the east edge of each register file. It gives the 152 pins of a lane
table 150 vertical M3 tracks and 112 vertical M5 tracks to leave by. The
other edges keep 1.08 um clear of cells. M5 straps cross the register files'
own M4 supply strips, and M6 and M7 straps carry their current up to the M8
straps.

11. Test
========

Full scan uses nine chains. Chains 0 to 7 cover the core domain in balanced
lengths, and chain 8 covers the APB domain, so no chain crosses a clock
domain and none ends on the first stage of a synchronizer. Every clock gate
has its test enable on ``scan_en``. The mode ``shift`` is timed at 100 MHz.
``scan_en`` has the tester's 4 ns budget in it, so its tree must reach the SE
pin of every scan flip-flop and clock gate within the remaining 6 ns less
setup. Its hold is checked against each clock from the clock edge (minimum
input delay 0).

12. Size
========

``NUM_EVENTS`` is chosen from 6 to 10 so that the placed cell count comes
nearest 50,000, which is about 44,000 synthesized cells. The run records
give the counts by unit.
