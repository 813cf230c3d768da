..
   ===========================================================================
   specification.rst : EEPP post-processor macro specification
   ===========================================================================

=====================================================
EEPP error-event post-processor: macro specification
=====================================================

**Release 1.0** is commit ``b3730ab``, which run r16 built and signed off
from a clean clone with the release bars. Its RTL is frozen at commit
``0aaef2f``, and every layout figure of run r16 equals that of run r15. A
later RTL change needs a reason from a report, a review or a failing test,
and the outline stays at the figures of section 13.1. Release 1.1 changes
the counter write (section 8.1) as an ECO of release 1.0 (section 14).
**Release 1.1** is commit ``f41b0f0``, which run r18 built (release 1.0
and the ECO in one ``make signoff`` from a clean clone) and signed off
with the release bars for both configurations.

1. Design
=========

The EEPP macro is the data-dependent noise-predictive error-event
post-processor of a perpendicular-recording read channel. It receives the
detector's equalized samples and hard decisions, four positions per clock
cycle, finds the most likely error events in each 64-position parity block
and flips the decisions of the best single event or pair of events that
clears the block's 2-bit parity syndrome. Its pattern tables adapt by LMS
on the corrected sequence while it runs.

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
asynchronous. Every crossing between them is a four-phase handshake through
two-stage synchronizers that counts no cycles, so the handshake and the
reset rules of sections 3.1 and 3.2 hold for any ratio of the two periods,
with ``clk`` at 889 ps or slower and ``apb_clk`` at 4 ns or slower. Every
flip-flop is a scan flip-flop without asynchronous reset.
Each raw reset enters its own two-stage synchronizer, and all logic behind it
is reset synchronously while the synchronized reset is asserted. Both clocks
must run while their reset is asserted, and each reset must be asserted for
at least two cycles of its own clock. The APB reset must also last at least
two ``clk`` cycles, which it does whenever the ``apb_clk`` period is at
least the ``clk`` period, so that the core sees it (section 3.2).
``apb_clk`` may stop while no transfer is in flight and ``apb_rst_n`` is
high. Every clock gate of registers that are reset has its enable ORed with its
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
leaves on ``corr_valid`` from a sector that was in flight. The master write
of an update is held off while the synchronized reset is asserted, so no
update from that sector is made after the reset is seen. The lane write that
follows a master write has no reset and is always made, so updates written
before the reset are in the lane tables too and the master table and the four
lane tables keep equal contents. Software must load every table
entry after power-up. ``feed_out`` is not affected.

A transfer during which the core is reset ends with PSLVERR, unless the
core had already acknowledged it and the APB side saw the acknowledge
first, in which case it completes normally with correct read data. A table
write may have been made before the reset, and no write is made after it.
An access that completes with OKAY in this way does so no later than three
``apb_clk`` periods after the first ``clk`` edge at which the synchronized
reset is asserted, which is two or three ``clk`` cycles after ``rst_n``
falls.

The reset reaches the APB side by a four-phase handshake, so a core reset
of any width is seen there. The synchronized reset sets a reset notice,
which the reset does not clear. From the cycle in which the APB side first
sees the notice, it ends the access in flight with PSLVERR, answers every
new access at once with PSLVERR and acknowledges the notice. The notice
falls at the first edge after the reset at which the core sees the
acknowledge. The core's ``ready`` flag is cleared by the reset and set
again only when the notice has fallen and the core sees the acknowledge
low and the request low, and
the APB side starts no request while it sees the flag low or the notice
high. A request from before the reset is therefore never performed after
it, and an access never waits for ever. After its reset the core also
ignores a pending request until it has seen the request low, so no request
is performed twice.

An access whose setup phase starts within 7 ``clk`` cycles and 7
``apb_clk`` cycles after ``rst_n`` rises may end with PSLVERR, and later
ones complete normally. For a reset of more than 3 ``apb_clk`` and 4
``clk`` cycles the window is 6 ``clk`` cycles and 4 ``apb_clk`` cycles,
because the notice has been acknowledged before the reset ends. If
``apb_clk`` is stopped during a core reset, the APB side sees the notice
at its second edge after it runs again, and an access whose setup phase
starts within 7 ``clk`` cycles and 7 ``apb_clk`` cycles after that first
edge may end with PSLVERR.

The notice is part of release 1.2 (section 16). In releases 1.0 and 1.1
the core set its ``ready`` flag again as soon as it saw the request low,
so the flag could be low for less than one ``apb_clk`` period. A core reset
of two to four ``clk`` cycles early in an access was then missed by the
APB side, and a request from before the reset could be performed after it.

3.2 Reset of the APB domain alone
---------------------------------

The APB side drops its request and clears its state. An access in flight is
abandoned, and if the core had already performed it, it stays performed. The
APB side raises ``apb_pready`` for no access while its synchronized reset is
asserted. After the reset it waits until the core's acknowledge is low before
it starts a request. The core sees the synchronized APB reset and holds its
acknowledge low while it lasts. The APB side drops the request one
``apb_clk`` cycle after its synchronized reset rises, and the core starts no
request while it sees that reset, so a request from before an APB reset is
never started after the core has seen it. The acknowledge of a core reset
notice is cleared by the APB reset and follows the notice again after it.
Core configuration and the tables are not affected.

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
neighbouring patterns therefore rank long events less well.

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
the corrected and failed blocks counted together never exceed the blocks
counted. The registers can differ from this once software has written to
them (section 8.1).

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

Adaptation trains on the corrected sequence. One position is updated in each
cycle *c* ≥ 1 of a selected sector, partial last blocks included: position
*k* = 4 *c* + *c* mod 4, the position of lane *c* mod 4. Sector cycle 0 makes
no update. The corrected decisions *â* are the decisions after the flips of
section 6.5 (a partial block is not corrected). The error and the entry of the
update come from *â*:

   *ê*\ [*k*] = sat\ :sub:`8`\ ( *y*\ [*k*] − *g*\ :sub:`0` *â*\ [*k*] − *g*\ :sub:`1` *â*\ [*k*\ −1] − *g*\ :sub:`2` *â*\ [*k*\ −2] )

   *î*\ [*k*] = 16 *â*\ [*k*\ −2] + 8 *â*\ [*k*\ −1] + 4 *â*\ [*k*] + 2 *â*\ [*k*\ +1] + *â*\ [*k*\ +2]

with pad decisions of 0 after the sector's last position. *î*\ [*k*] is the
stored index *i*\ [*k*] with the flips of positions *k* − 2 to *k* + 2
applied. Because *k* ≥ 5, the error window of every update (positions *k* − 5
to *k*) lies inside the sector. Positions *k* + 1 and *k* + 2 of a block's last
positions lie in the next block, whose flips are then applied too.

The whitening terms of the update use the lane fields *p*\ 1, *p*\ 2, *p*\ 3
and *s* of master entry *î*\ [*k*] as it stands after every update from feed
cycles up to *t* − ``WHITEN_LAG``, with ``WHITEN_LAG`` = 8, where *t* is the
feed cycle of the update's own position. The updates of the seven cycles
before it are not in these terms.

   *ŵ* = sat\ :sub:`10`\ ( *ê*\ [*k*] − ⌊ (*p*\ 1 *ê*\ [*k*\ −1] + *p*\ 2 *ê*\ [*k*\ −2] + *p*\ 3 *ê*\ [*k*\ −3]) / 2\ :sup:`8` ⌋ )

   *ẑ* = sat\ :sub:`10`\ ( ⌊ *ŵ* *s* / 2\ :sup:`8` ⌋ )

With the step shifts μ\ :sub:`p` and μ\ :sub:`s` (0 to 15) and the
normalization target *K* (NORM register), the update of entry *î*\ [*k*] is

   *Pn* ← sat\ :sub:`25`\ ( *Pn* + *ŵ* *ê*\ [*k*\ −*n*] · 2\ :sup:`15−μp` ),  *n* = 1, 2, 3

   *S* ← satu\ :sub:`25`\ ( *S* + (*K* − \|*ẑ*\|) · 2\ :sup:`15−μs` )

where satu\ :sub:`25` limits to 0 .. 2\ :sup:`25` − 1. The products are
exact. The sums are taken on the entry as every earlier update left it, so
updates to one entry on consecutive cycles all accumulate. Every update writes
the whole entry, the log-variance term included, to the lane tables.

7.3 Lane write-back and visibility
----------------------------------

Every master write, from an update or from APB, is written to the same entry
of all four lane tables one edge later. An update made from a position that
arrives in cycle *t* (counted on ``feed_in``) is seen by the table fetch of
every position that arrives in cycle *t* + ``LMS_LAG`` or later, with
``LMS_LAG`` = 47, and by no fetch of a position that arrives earlier. This
holds across sector boundaries, whatever the idle cycles between sectors.

The LMS unit takes each word from the delay buffer in the cycle in which its
corrected decisions leave on the north edge. The table below gives the edge
of each step, counted as in section 9 from the edge that samples the update's
position on ``feed_in``. The lane table read of a fetch at edge *t* + 50 is
the first to return the word written at edge *t* + 49.

========================================  =======  ==========================================
Step                                      Edge     Note
========================================  =======  ==========================================
word and corrected decisions              38       beside the output register
corrected errors of the word              39       the previous word's last two decisions
corrected index and update errors         40       the next word's flips at *k* + 1, *k* + 2
master read for the whitening terms       41       sees master writes up to edge 40
whitening products, *ŵ*, *ẑ*              42 - 44
tap products, step shift, clamp           45 - 47  the clamp keeps 26 bits
master write                              48       40 + ``WHITEN_LAG``
lane table write                          49
========================================  =======  ==========================================

8. Configuration, enable and counters
=====================================

Configuration is the copy number, the target, the step sizes, the
normalization target and the master table. A configuration write is accepted
only when the enable bit is clear and the macro is idle. The macro is busy
from the start of a selected sector until the last of its positions has left
on the north edge and its last table update is written to the lane tables.
STATUS.BUSY falls at edge *L* + 50, where *L* is the edge that samples the
sector's last cycle on ``feed_in``, which is 12 cycles after that cycle's
output. A one-cycle sector makes no table update, and STATUS.BUSY falls at
edge *L* + 41. A
configuration write while enabled or busy completes with PSLVERR and changes
nothing. Clearing the enable while a sector is in flight therefore stops no
sector, and configuration is accepted as soon as the sector has drained,
whether or not another sector start follows.

The enable bit can be written at any time. Setting or clearing it takes
effect at the next sector start. Table entries can be read at any time. The
value read is the entry as it is in the core cycle that serves the read.

8.1 Counters
------------

The counters SECTORS, FRAMING (section 4), BLOCKS, CORRECTED and FAILED
(section 6.4) are 16 bits wide and saturate at 65535. They can be read at
any time, and the value read is the count in the core cycle that serves the
read. With edges counted as in section 9, SECTORS counts at edge *S* + 3
and FRAMING at edge *L* + 3, where *S* and *L* are the edges that sample
the sector's first and last cycles on ``feed_in`` (a sector ended by a gap
or a restart included), and BLOCKS, CORRECTED and FAILED count at edge 36
counted from the block's first cycle.

A write of value *V* to a counter subtracts *V*\ [15:0] from it, with a
floor at 0. An event that the counter counts in the core cycle that serves
the write is not lost. With count *n* before that cycle, and *e* = 1 when
the counter counts in it and 0 otherwise, the counter holds afterwards

   max( 0, min( 65535, *n* + *e* ) − *V*\ [15:0] )

A write of 0 therefore leaves the count as it is, and a write of 0xFFFF
clears the counter. Software that writes back the value it has read removes
exactly that value, and the events counted between its read and its write
stay in the counter, as long as the counter has not saturated and the core
has not been reset in between. A write selects one counter, and the other
four count as usual.

This rule holds from release 1.1. In release 1.0 a write of any value
cleared the counter, and an event counted in the cycle of the write was
lost. Every event counted between software's read and its clearing write was
lost too. A transfer takes 7 ``apb_clk`` cycles from its setup phase to its
ready cycle at the nominal clocks (28 ns), and under sustained traffic a
block is ranked every 16 core cycles (14.2 ns), so each read and clear lost
one or two blocks from BLOCKS at least, and from CORRECTED those of them
that were corrected.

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
LMS master write            section 7.3      after the output, from the delayed word
==========================  ===============  ===========================================

The delay buffer holds each cycle's samples, decisions, pattern
indices and framing flags from their write at edge 3 to their read at edge 36,
33 entries of its 64. The register-to-register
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
delay buffer        fakeregfile_64x64    8.36 x 28.00      samples, decisions and pattern indices
==================  ===================  ================  =============================================

The delay buffer word of each cycle is laid out as follows. Bits 63 and 62
are never written.

=======  ==========================================================
Bits     Field
=======  ==========================================================
3 : 0    decisions, position *p* in bit *p*
4        first cycle of the sector
5        last cycle of the sector
9 : 6    cycle within the block
41 : 10  samples, position *p* in bits 10 + 8 *p* upward
61 : 42  pattern indices *i*\ [*k*], position *p* in bits 42 + 5 *p* upward
=======  ==========================================================

A read and a write of the same address at the same edge return the old word.
The read data is registered directly. The macros have only a typical timing
view, so they carry a 10% derate, and every figure that rests on them is an
estimate.

11. Test
========

Full scan uses nine chains. Chains 0 to 7 cover the core domain in balanced
lengths, and chain 8 covers the APB domain, so no chain crosses a clock
domain and none ends on the first stage of a synchronizer. Every clock gate
has its test enable on ``scan_en``. The mode ``shift`` is timed at 100 MHz.
``scan_en`` has the tester's 4 ns budget in it, so its tree must reach the SE
pin of every scan flip-flop and clock gate within the remaining 6 ns less
setup. Its hold is checked against each clock from the clock edge (minimum
input delay 0). The implementation flow times the same hold in every stage,
so that hold repair covers the enable tree.

11.1 The surviving control mutant
---------------------------------

The sign-off command's mutants check left one control mutant alive in
runs r15 and r16, number 98: the core reset stuck at 0 in the capture gate enable
``capture | reset`` of the lane table (``rtl/eepp_lane_table.sv``). It
changes no output, so no test can kill it. The argument follows. It was
made by reading ``eepp_lane_table``, ``eepp_pattern_fetch``,
``eepp_whiten``, ``eepp_correlator_bank`` and ``eepp_correlator``, and no
tool has proved it.

- The gated register ``entry`` has no reset. The mutant changes it only
  when a sector is in flight as a core reset begins: the register-file
  read made at the edge that ends the reset's first cycle is then followed
  by no capture, and the design loads the new word during the reset while
  the mutant keeps the old one until the next capture.
- The only reader of ``entry`` is the whitening unit, whose stage-5
  registers (tap products, scale and log-variance term) load it when
  ``entry_valid`` or the reset is high. ``entry_valid`` is ``capture`` one
  edge later, so every load under ``entry_valid`` takes the word captured
  at that same edge, which is the same in both.
- The loads under reset differ, and through the reset terms of the later
  gates so do the data registers of whitening stages 6 to 8 and correlator
  stages 9 to 14. The reset clears every valid token, however, and each of
  those registers is loaded from the stage before it in the cycle in which
  its own token rises, so no value loaded under reset is ever carried by a
  token.
- The look-ahead windows of the correlator bank (``x_window``,
  ``decision_window``, ``filtered_next``) read the next cycle's data
  without its token, but only while the current cycle holds a token and is
  not the last of its sector. The next cycle then holds a token too,
  because valid runs unbroken from sos to eos and a reset clears all
  tokens at once.
- Scores, ranking, corrections and ``corr_*`` are therefore the same. The
  LMS unit does not read ``entry``: it takes its error and entry from the
  delay buffer.

With this mutant alive, the control figure of runs r15 and r16 is 95%
against the 70% limit, and every other drawn mutant is caught. In the
repaired copy of release 1.2 (section 16) the same mutant is drawn as
number 97, with the same figures.

11.2 Proofs of the two-cycle paths
----------------------------------

The two groups of two-cycle paths (sections 13.6 and 14.1) rest on the RTL
assertions ``coefficients_settled`` and ``access_settled``. The bench
checks them in every run, and ``make prove`` also proves them for every
input sequence of the functional mode (``scripts/prove.py``). It reads the
RTL with the bench's clock-gate and register-file models and the
environment ``tb/formal/eepp_formal.sv``, and runs SymbiYosys with the
Yices solver on two designs:

- the RTL of release 1.0, with ``coefficients_settled``;
- the ECO's patched copy (release 1.1), with both assertions.

The environment holds ``scan_en`` low, as the functional constraints do,
and ``rst_n`` low for the first three core cycles; after that every input,
the reset among them, is free in every cycle. The request, address, write
data and direction from the APB slave, the synchronized APB reset and the
read data of the five register files are cut, so that each takes any value
in any core cycle. That covers every sequence that the APB side and the
memories can give, and more, and leaves one clock: the clock gates become
clock enables (``formalff -declockgate``). Each proof has two tasks:

- a proof by k-induction to depth 10, base case and induction step, which
  must end in ``successful proof by k-induction``;
- a cover task, which must reach the enable of every assertion from reset
  (``chformal -coverenable``), so that no assertion holds only because its
  condition never comes. The correlator bank's enable needs a write of the
  enable bit and a sector, and is first reached 18 cycles after the start;
  the counter write's is first reached after 9.

The script also checks that the design holds exactly the assertions named.
Three faults must make a bounded check to 40 cycles fail on the assertion
named (``make prove-fault``):

- ``tests/faults/coefficient_change.patch``, in which a tap changes with
  each token, fails ``coefficients_settled``;
- ``tests/faults/config_write_while_busy.patch``, in which a configuration
  write is accepted while a sector is still in flight once the enable is
  clear, fails ``coefficients_settled`` 18 cycles after the start;
- ``tests/faults/counter_write_decode.patch`` (on the patched copy), in
  which the counters take the write in the decode cycle, fails
  ``access_settled``.

Run as the proof of a design rather than as a fault, the release 1.0 RTL
with the busy fault passes the base case to depth 10 and fails the
induction step, and the script reports the proof as failed; asked for
``access_settled`` on the release 1.0 RTL, which lacks it, the script
fails as well. A run of ``make prove -j4`` on this machine (run r19)
took 85 s, and CI runs it after the ECO's bench, beside placement.

What the proofs do not show: they are made on the RTL, not on the netlist,
which the sign-off command's equivalence check ties to the RTL; the APB
side and the register files are free rather than modelled, so a failure
could be one that the real sides never give (none was found); and they say
nothing of the paths' timing, which the constraints and the sign-off
command judge.

12. Size
========

``NUM_EVENTS`` is chosen from 6 to 10 so that the placed cell count comes
nearest the planned size. The first estimate was 50,000 placed cells. Trial
synthesis gave 98,932 cells at 8 event types and 85,494 at 6 (run r01),
because the correlator bank and the LMS unit's selections of 106-bit master
entries are larger than first estimated. ``NUM_EVENTS`` is therefore 6, its
lowest value, and the planned size is corrected to an estimate of about
89,000 placed cells, which includes the adaptation from the delay buffer
(section 7.2). Run r15, on the frozen RTL, measured 90,316 synthesized
and 88,238 placed cells, and 91,110 in the final database with the clock
tree and the hold and repair buffers. The run records give the measured
counts by unit.

13. Physical design
===================

13.1 Outline
------------

The die is a rectangle 1.5 times as wide as it is tall, and the core starts
at 54% utilization. The core area *A* is the area of the synthesized cells
and of the five register files divided by 0.54. A margin *m* of four rows
(1.080 um) surrounds the core, so the die height *H* satisfies
(1.5 *H* − 2 *m*) (*H* − 2 *m*) = *A*, which gives

   *H* = (5 *m* + √(*m*\ :sup:`2` + 6 *A*)) / 3

The core height *H* − 2 *m* is then rounded to whole rows of 0.270 um. The
die width is 1.5 times the die height, rounded to a multiple of 1.728 um.
That grid holds a whole number of sites and of M1, M3, M5 and M7 tracks, so
abutted copies share one placement and routing grid.

The outline is fixed at the figures that these rules gave for the netlist
of run r13, and the floorplan script holds them as fixed figures, so that a
later netlist change cannot move the pins of abutted copies. The netlist of
the frozen RTL (run r15) gives the same figures: its cells take 11,829.5
um2, *H* is 125.888 um, which rounds to the same 458 rows, and the core
starts at 54.2%. The locked limits hold the die area as a goal of at most
23,700 um2. The table gives the figures of runs r13 and r15.

======================  ==========================================  ============  ============
Quantity                Rule                                        Run r13       Run r15
======================  ==========================================  ============  ============
cell area               synthesized standard cells                  11,799.2 um2  11,829.5 um2
macro area              four 32x46 and one 64x64 register file      642.7 um2     642.7 um2
core area *A*           (cells + macros) / 0.54                     23,040.6 um2  23,096.7 um2
*H* from the formula                                                125.737 um    125.888 um
core height             *H* − 2 *m*, rounded to whole rows          123.660 um    123.660 um
die height              core height + 2 *m*                         125.820 um    125.820 um
die width               1.5 x die height, on the 1.728 um grid      188.352 um    188.352 um
core width              die width − 2 *m*                           186.192 um    186.192 um
die area                                                            23,698.4 um2  23,698.4 um2
utilization             (cells + macros) / core area                54.0%         54.2%
======================  ==========================================  ============  ============

13.2 Macros
-----------

The register files lie in a row along the north edge, flush with the core
top, and their places follow the data flow. The lane tables are read every
cycle by the pattern fetch, which starts from the decisions of the feed, so
they start at the west edge, where the feed enters. The delay buffer lies
east of them, and the ``corr_*`` pins lie just east of its pin channel, so
that the buffer and the corrected outputs lie close together on the north
edge. In run r14 the row ended 55.4 um from the west edge. The LMS unit, which writes
all four lane tables and reads the delay buffer word, can therefore lie
under the row, between the two, and the centre and east of the die stay free
for the whitening multipliers and the correlators.

Every signal pin of a register file is a 24 nm M4 square on the west edge of
its view, one on every other M4 track. Each register file is mirrored (MY),
so that this edge faces east and horizontal M4 tracks run straight into the
pins. It is placed on the site grid and then lowered by less than one M4
pitch (48 nm) below the core top, so that its pins lie on M4 tracks. A pin
channel 5.4 um wide, free of cells and of the core power grid, follows the
east edge of each register file. It gives the 152 pins of a lane table 150
vertical M3 tracks and 112 vertical M5 tracks to leave by. The west edge of
each register file faces the core edge or the channel of the one before it.
No rows lie under the register files or in their channels, and 1.08 um
below each register file is kept free of cells.

The lane tables are ``pattern_fetch/g_lane[n].table_memory/register_file``
and the delay buffer is ``backend/delay_buffer/buffer``. The table gives their
places in run r14, read from its floorplan database. The x positions depend
only on the channel width and the site grid, and the y positions on the core
top.

============  =================  ======  ===================  ===================
Instance      Macro              Orient  x (um)               y (um)
============  =================  ======  ===================  ===================
lane 0        fakeregfile_32x46  MY      1.080 to 7.160       107.904 to 124.704
lane 1        fakeregfile_32x46  MY      12.582 to 18.662     107.904 to 124.704
lane 2        fakeregfile_32x46  MY      24.084 to 30.164     107.904 to 124.704
lane 3        fakeregfile_32x46  MY      35.586 to 41.666     107.904 to 124.704
delay buffer  fakeregfile_64x64  MY      47.088 to 55.448     96.720 to 124.720
============  =================  ======  ===================  ===================

The standard cells are placed by timing-driven global placement, with no
region for any unit. The table gives the centre of each unit's placed cells
(the mean of the cell centres) in run r14.

====================  =======  ===============
Unit                  Cells    Centre (um)
====================  =======  ===============
correlator bank       41,147   121.1, 79.5
LMS                   18,054   66.1, 25.4
whitening             14,380   36.9, 85.5
ranker                9,393    169.4, 42.5
LMS error             1,256    69.8, 72.8
reconvolution         910      47.1, 81.2
core registers        908      78.5, 20.3
pattern fetch         498      32.8, 94.8
correction            383      131.7, 29.5
APB slave             202      90.0, 2.5
====================  =======  ===============

The whitening unit and the pattern fetch lie under the lane tables, and the
correlator bank fills the centre and the north-east. The LMS unit, with the
master table, lies in the south-west and south centre, and its error unit
lies south-east of the delay buffer, whose word it reads. The ranker lies in
the south-east and the APB slave at the south centre beside its pins. Run
r13 had the LMS unit's centre at 65.8, 25.2 um and the error unit's at
69.5, 72.6 um.

The paths between the register files and the units that use them had
558.6 ps or more of slack at placement in run r13 (ideal clocks at SS), so
they do not decide where the LMS unit lies, and no unit is given a region.
At the placement of run r14 the worst setup paths lay in the correlator bank
(−24.1 ps) and the whitening unit (−15.3 ps), and the LMS unit met its
paths with 1.8 ps to spare.

13.3 Pins
---------

Every signal pin is a rectangle of 0.084 by 0.024 um (the M4 and M5 minimum
area) on a routing track, with its centre 0.042 um inside the die edge. The
feed pins lie on horizontal M4, ten tracks (0.480 um) apart, with bit 0
lowest and the group centred on the die height. ``feed_in`` and
``feed_out`` have identical offsets and order, so ``feed_out[i]`` of one
copy meets ``feed_in[i]`` of the next. All other pins lie on vertical M5,
four tracks (0.192 um) apart:

- the corrected outputs start on the first M5 track 1.0 um east of the
  delay buffer's pin channel;
- the clocks, resets, scan enable and APB pins form one group centred on
  the die width, and the pins of the APB chain follow it two pitches after
  its last pin;
- the pins of core chain *c* lie below the middle of eighth *c* of the die
  width, counted from 0 at the west. A pair that would fall within 2 um of
  the central group is moved to 2 um outside it (none was in run r14).

The table gives the pin order of run r14, read from its floorplan
database. Offsets are pin centres from the south-west corner of the die.
They follow from the outline, which is now fixed (section 13.1).

=====  ==============================================  =====  =================
Edge   Pins, in order of rising offset                 Layer  Offset (um)
=====  ==============================================  =====  =================
west   ``feed_in[0]`` to ``feed_in[40]``               M4     53.292 to 72.492
east   ``feed_out[0]`` to ``feed_out[40]``             M4     53.292 to 72.492
north  ``corr_valid``, ``corr_bits[0]`` to             M5     61.884 to 63.036
       ``corr_bits[3]``, ``corr_sos``, ``corr_eos``
south  ``scan_in[0]``, ``scan_out[0]``                 M5     11.772, 11.964
south  ``scan_in[1]``, ``scan_out[1]``                 M5     35.340, 35.532
south  ``scan_in[2]``, ``scan_out[2]``                 M5     58.860, 59.052
south  ``scan_in[3]``, ``scan_out[3]``                 M5     82.380, 82.572
south  ``scan_en``, ``rst_n``, ``clk``, ``apb_clk``,   M5     85.932 to 102.252
       ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[0]`` to
       ``apb_paddr[11]``, ``apb_pwdata[0]`` to
       ``apb_pwdata[31]``, ``apb_prdata[0]`` to
       ``apb_prdata[31]``, ``apb_pready``,
       ``apb_pslverr``
south  ``scan_in[8]``, ``scan_out[8]``                 M5     102.636, 102.828
south  ``scan_in[4]``, ``scan_out[4]``                 M5     105.948, 106.140
south  ``scan_in[5]``, ``scan_out[5]``                 M5     129.468, 129.660
south  ``scan_in[6]``, ``scan_out[6]``                 M5     153.036, 153.228
south  ``scan_in[7]``, ``scan_out[7]``                 M5     176.604, 176.796
=====  ==============================================  =====  =================

Signals route on M2 to M7, and clock nets on M4 to M7 from the clock tree
stage on. M1 carries only cell pins and rails, and M8 and M9 carry power
only.

13.4 Power grid and IR drop
---------------------------

The grid runs from the M1 and M2 rails to M9, and the M9 straps are the
supply pins of the macro. M5 to M7 carry signals as well, so their straps
are narrow. M8 and M9 carry power only and are dense, so that both supplies
cross every register file on M8. Each layer above M2 has one VDD and one
VSS strap, at the spacing given, in every pitch. The core grid is as
follows.

=====  ==========  ==========  ============  ==========  ===========
Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Offset (um)
=====  ==========  ==========  ============  ==========  ===========
M1     horizontal  0.018                     0.540       0
M2     horizontal  0.018                     0.540       0
M5     vertical    0.120       0.072         5.4         0.300
M6     horizontal  0.288       0.096         5.4         0.513
M7     vertical    0.544       0.160         10.8        2.000
M8     horizontal  1.600       0.800         5.4         1.000
M9     vertical    1.600       0.800         5.4         1.000
=====  ==========  ==========  ============  ==========  ===========

M1 and M2 follow the cell rows. The rails connect to M5 through stacked
vias, so M3 and M4 carry no straps. The via arrays between M6 and M7 and
between M8 and M9 are spread to cut pitches of 0.078 and 0.114 um, because
the default arrays break the cut spacing rules.

The supply pins of a register file are M4 strips that run east to west,
0.768 um apart. A grid of its own covers each register file: its M5 straps
cross every strip, and its M6 and M7 straps carry the current up to the
core M8 straps. The core grid keeps 1.08 um from the west, south and north
edges of each register file and 5.4 um from its east edge, which leaves the
M5 and M6 tracks of the pin channel to the pins. The register file grid is
as follows.

=====  ==========  ==========  ============  ==========  ===========
Layer  Direction   Width (um)  Spacing (um)  Pitch (um)  Offset (um)
=====  ==========  ==========  ============  ==========  ===========
M5     vertical    0.120       0.072         1.200       0.300
M6     horizontal  0.288       0.096         2.700       0.600
M7     vertical    0.544       0.160         2.700       0.300
=====  ==========  ==========  ============  ==========  ===========

Static IR drop must stay within 2% of the supply on each rail, with 2.0 mW
for each lane table and 3.0 mW for the delay buffer. The drop of the macro,
from its M9 straps to the cells, adds to the drop of the SoC grid from the
bumps to those straps, so the 2% is shared between the two. The macro is
held to 1.0% on each rail, and 1.0% is left to the SoC grid. Run r15 gave
0.81% on VDD and 0.89% on VSS (6.2 mV), with ideal supplies at the M9 pin
shapes; run r12 had given 0.79% and 0.86%. The
sign-off configuration checks the drop against the whole 2%, so the macro's
share is read from its report.

13.5 Clock structure
--------------------

Every gated register group is clocked through ``eepp_clock_gate``, an ICG
cell with its test enable on ``scan_en`` (section 11). The RTL instantiates
the LVT ICGx1, and the clock tree stage swaps every gate to the SLVT ICGx2,
which has the same pins, because the gated branches are the deepest of the
tree. Run r14 had 136 clock gates.

The tree builder builds the trees of both clocks from SLVT buffers (BUFx4 to
BUFx16f, with BUFx16f at the root), with sinks clustered by 20 within 30 um
and the wire sized for M5. Each clock gate is a sink of the tree above it
and the root of a tree of its own. The clock tree stage then makes six
changes:

1. The register files, whose own tree from the tree builder arrived well
   before the registers, are each clocked by a buffer of their own, driven
   from the same net as the nearest leaf buffer of their original clock.
2. The free-running registers (feed, repeat and synchronizers), which the
   tree builder delays to the latest gated branch, have that delay chain
   cut back until they sit at the mean arrival at SS. In run r15 the 281
   free-running registers were 3.4 ps after the mean, and no buffer was
   removed.
3. One BUFx8 at the ``clk`` pin drives the roots of the tree.
4. A balance pass bypasses delay buffers above late register groups and
   adds a buffer above early ones, within a window from 30 ps below to
   12 ps above the median arrival at SS. The late end is held closer,
   because it sets the insertion delay. In run r15 it ran four rounds,
   made 19 bypasses and added one buffer, and took the late arrivals at
   SS from 258.0 to 324.6 ps to 262.5 to 323.9 ps (median 288.6 ps) with
   placement parasitics. A bypass hangs its loads on the net above and
   slows the siblings there, so the rounds do not always converge; a
   variant that only delays early groups balanced better but cost 27 ps
   of setup (run r15's record).
5. The clock gates of the lane tables' read captures are moved up by two of
   the tree builder's delay buffers. The captures launch the whitening
   products, the longest stage of the forward path, and take their data
   from the register files with 558.6 ps or more to spare (run r13 at
   placement). The move clocks them earlier by the delay of the buffers
   passed over. A gate moves up by as many of the two as there
   are: in run r14 the gates of lanes 0 and 1 moved to one delay net and
   those of lanes 2 and 3 to another, and in run r15 the tree builder had
   put none above them, so they stayed on their leaf.
6. Every feed register that the tree builder hung on a trunk net of the
   free-running tree, a net that also drives tree buffers, is moved to
   the nearest leaf of that tree. In run r14 bit 0 of the repeat register
   hung on such a net and the window read 42.5 ps at SS; in run r15 no
   feed register did.

The ECO rounds give useful skew to registers whose incoming paths fail.
A failing register whose outgoing paths have at least 45 ps to spare, and
25 ps more for each buffer, gets one BUFx2 in front of its clock pin for
every 15 ps that it misses by with the 10 ps repair margin, up to three.
Port registers are never skewed, because the port budgets and the
port-register window count from their clock. In run r15 no register
failed once repair had sized the paths, so none was skewed.

The clock targets and the figures of run r15's final database are given
below in ps, read by ``make check-final`` with parasitics extracted from
it. The insertion delay is the latest late arrival, with derates, at any
register of ``clk``. Skew and the port-register window are spreads of the
arrivals midway between early and late, over all registers of ``clk`` and
over the registers that capture ``feed_in`` or launch ``feed_out``.

====================  =====  ======  ======  ======
Figure                Limit  SS      TT      FF
====================  =====  ======  ======  ======
insertion delay       350    315.8   255.1   225.5
skew                  80     56.9    52.5    51.8
port-register window  40     14.8    15.4    16.3
====================  =====  ======  ======  ======

In run r15 at SS the registers of ``clk`` arrived from 233.3 to 290.1 ps
midway, and the 82 port registers from 261.8 to 276.6 ps. The slowest
clock-pin slew that the sign-off command read in run r15 is 59.0 ps,
against its limit of 60 ps.

13.6 Timing budget
------------------

Register-to-register paths are held to the stage budget of section 9. At
each port the external delay leaves the rest of the period inside the
macro, as the table shows. The uncertainty is 27 ps, and setup is that of
the capturing flip-flop.

=================================  ========  =====================================
Path                               External  Inside the macro at SS
=================================  ========  =====================================
``feed_in`` to port registers      578 ps    311 ps less uncertainty and setup
port registers to ``feed_out``     578 ps    311 ps less uncertainty
output registers to ``corr_*``     400 ps    489 ps less uncertainty
APB inputs to registers            1.8 ns    2.2 ns less uncertainty and setup
APB registers to outputs           1.8 ns    2.2 ns less uncertainty
=================================  ========  =====================================

Every external delay counts from the clock edge at the register of its clock
whose arrival is nearest the mean of all registers of that clock, at each
corner. The SDC takes that register as ``-reference_pin`` from
``at_mean_arrival`` of the sign-off command's SDC library, and the clock
tree stage reads the constraints again once the tree is built. Before the
tree the clocks are ideal, and the delays count from the clock edge itself.

The macro's insertion delay up to the mean therefore lies outside both
shares. On the final database of run r15 at SS it is 260.7 ps for ``clk``
and 120.0 ps for ``apb_clk``. The SoC clock tree must count it as the
latency behind the clock pin, so that the SoC's registers and the macro's
mean register see the same edge. Between two abutted copies whose clock
pins see the same edge it cancels.

Inside the macro, the arrival of a port register relative to the mean
counts against its share. An input register clocked *d* ps before the mean,
or an output register clocked *d* ps after it, has *d* ps less. On the final
database of run r15 at SS, the registers that capture ``feed_in`` or launch
``feed_out`` lay from 1.1 to 15.9 ps after the mean.

The only register-to-register exception is a two-cycle path. The
correlator bank keeps a copy of the target (three taps) and the terms
*R*\ :sub:`0` to *R*\ :sub:`2` of section 6.2 on the free clock. They
change only in the few cycles after a target write, which is accepted only
while the enable bit is clear and the macro is idle (section 8), so the edge 10
products that multiply them never capture valid data at the edge after a
change. Their paths into those products are timed as two-cycle setup
paths, with hold at the launch edge. The RTL asserts the condition
(``coefficients_settled`` in the correlator bank: whenever the edge 10
clock gate is open for a valid token, no coefficient changed at the edge
before), so every bench run checks it, and a planted fault that changes a
tap while tokens flow makes the assertion fail. ``make prove`` proves the
assertion for every input sequence of the functional mode (section 11.2). A capture that the core
reset opens may take mixed coefficients; it is harmless, since every
product register is written again at the first valid edge. On the routed
database of run r14 these paths held the five worst setup endpoints, up
to −22.3 ps at SS, with a single-cycle check; as two-cycle paths the
worst setup endpoint there read −10.3 ps. Run r15 closed with them.

13.7 Scan chains
----------------

The chains of section 11 are stitched after global placement, by clock
branch and location. The scan flops of each domain are grouped by the net
on their clock pin, which is the free clock or the output of one clock
gate, so that a shift hop joins two branches only where one of them ends.
The branches are taken by the centres of their flops in a snake of 20 um
bands from the south, and the flops of each branch in a snake of 2.7 um
(ten-row) bands. The order of the core domain is cut into eight equal
parts, chains 0 to 7, and the APB domain forms chain 8. Each chain starts
at the flop nearest its ``scan_in`` pin and ends at the flop nearest its
``scan_out`` pin, because the ports' functional budget leaves about 300 ps
for the wire, and a BUFx2 sits at every scan pin.

The chain lengths of run r14, read from its placement report after
stitching, are as follows.

=======  ========  ======
Chain    Clock     Flops
=======  ========  ======
0        clk       1,349
1        clk       1,350
2        clk       1,349
3        clk       1,350
4        clk       1,350
5        clk       1,349
6        clk       1,350
7        clk       1,350
8        apb_clk   79
total              10,876
=======  ========  ======

14. Release 1.1: counter ECO
============================

Release 1.1 changes only the counter write of section 8.1. It is made as a
functional ECO on the final database of release 1.0, so every cell, wire,
scan chain and clock of release 1.0 that the change does not touch stays
where it is. The release 1.0 RTL and flow stay unchanged in the
repository, and ``make`` still builds and signs off release 1.0
(``signoff/eepp.toml``).

14.1 Patch and synthesis
------------------------

The RTL, bench and model changes are one patch, ``eco/counters_subtract.patch``.
``make eco-source`` copies the sources to ``build/eco1/src``, applies the
patch there and writes the copy's design file. The patched RTL adds one
pair of 16-bit subtractors, shared by the five counters because a write
selects one counter, with a floor at 0. The pair forms the outcome with
and without an event in the write's cycle from the registers alone, and
the event, which reaches the registers late in the cycle, only selects
one of them.

A counter takes its write in the fetch cycle of the access, which is
then the core cycle that serves the write (section 8.1), one cycle after
the decode cycle in which the other registers take theirs. The access
registers (address, write data and direction) are loaded at the edge
before the decode cycle, and no access starts while the decode or fetch
step is high, so they hold for both cycles. The patched constraints
therefore time the paths from the access registers into the counters
over two cycles, with hold at the launch edge (``flow/constraints/
eepp_func.sdc`` of the copy), and the RTL assertion ``access_settled``
checks at every counter write of every bench run that the access
registers did not change at the edge before it. The fault
``tests/faults/counter_write_decode.patch`` moves the write back to the
decode cycle, and the assertion stops the events run. ``make prove``
proves the assertion on the patched copy for every input sequence of the
functional mode (section 11.2). The write's cycle
is internal: the APB reply follows the fetch cycle as in release 1.0, and
an event in the decode cycle is counted before the write. With the write
in the decode cycle, the access registers began the worst routed path of
attempts 3, 6 and 10 to 13 of run r17. The counters' clock-gate enables
open in the fetch cycle for a write, so their enable cones change with
the counters'.
The copy is synthesised with the release settings (``eco/config.mk``
includes ``flow/config.mk`` and changes only the source list), which
keeps the module hierarchy, so the change stays inside
``eepp_core_regs``. That module grows from 951 to 1,680 cells, with the
same 224 flops: the copies that the assertion reads drive nothing and
are removed.

14.2 The ECO
------------

The ECO stages start from the release database ``build/eepp/6_final.odb``
and make these steps:

1. The release database is timed on its own extraction at SS and FF, and
   the release nets on paths with less than 50 ps of setup slack or less
   than 20 ps of hold slack are listed (``flow/scripts/eco_critical.tcl``).
2. The fillers are removed (``flow/scripts/eco_functional.tcl`` from here
   to step 8).
3. The D pins of the 80 counter registers and the enable pins of their
   five clock gates are cut loose, and every cell of ``core_regs`` in
   their old fan-in cones that then drives nothing is removed, repeatedly.
   Logic that still serves other registers stays, and so do the drivers of
   the count events outside ``core_regs``, which the new cones read.
4. The fan-in cones of the same registers and clock-gate enables in the
   resynthesised netlist are built, back to registers and ports
   (``scripts/eco_cones.py``). Their
   edge is joined to the nets of the registers and ports of the same names
   in the database. Register names match, and gate and net names get the
   prefix ``eco1_``.
5. Each release net that now feeds new cells reaches them through a buffer
   of its own (``eco1_edge_*``), so its driver sees one more pin and not
   the new loads, and every net that a new cell reaches is a new net.
6. Each new cell starts at the mean place of the placed pins on its nets.
   The new cells alone are then placed globally (target density 0.7, two
   sites of padding on each side, stopped at an overflow of 0.15, where
   the placer settles with the release cells locked), the edge buffers
   are put back beside
   their release drivers, and the new cells are legalized, with every
   other cell locked.
7. The new logic is repaired on placement parasitics, with twice the
   platform's signal wire resistance and capacitance, to a setup margin of
   20 ps at the counters' D pins (``repair_design`` and ``repair_timing``),
   with every release cell and net held, so that only the new cells are
   sized and buffers go only on the nets inside the new cones. Cells and
   nets that repair adds get the prefix ``eco1_`` too.
8. The wires of the nets of the new cells, of the nets that lost a pin,
   and of the signal nets of every cell within 1 um of a new cell are
   taken up, except clock nets and the nets of step 1 whose pins did not
   change, and the database is written (``build/eco1/eepp/5_func_place.odb``).
9. The routing stage (``flow/scripts/eco_route.tcl``) routes the nets
   without wires: global routing with the release's layer adjustments,
   which leaves the wired nets as they are, then detailed routing in a
   session of its own (``flow/scripts/eco_droute.tcl``), and extracts the
   result (``5_func.odb``). Where the router stops on a pin without an
   access point (``DRT-1231``), the nets of that pin's cell are taken up
   and routed globally, and detailed routing starts again in a new
   session, up to eight times.
10. Five repair rounds on the extraction (``flow/scripts/eco_repair.tcl``;
    ``5_func_1.odb`` to ``5_func_5.odb``) first put a buffer beside the
    driver of each net with a pin over the 320 ps slew limit at SS, which
    takes the net's loads more than 10 um from the driver. Where setup or
    hold is missed, they then size the new logic to a setup margin of
    20 ps, with the release cells and nets held. On the worst
    path to each counter still below the margin, a new gate with three
    loads or more moves its loads with 60 ps of slack or more behind a
    buffer, or, where all are near-critical, a copy of the gate beside it
    takes them (``flow/scripts/eco_split.tcl``). Buffers and copies that a
    round added are not split again. The nets of the cells that a round
    changes are routed again and extracted. A round that starts with
    setup, hold and slew met passes its database on unchanged.
11. Fillers are placed again (``flow/scripts/eco_final.tcl``).

Registers, scan chains and the clock tree are not changed. The counters'
scan order and their clock-gate cells are release 1.0's; only the gates'
enable logic is new.

14.3 ECO targets
----------------

The targets are derived before any routing, from the patched netlist
(the cone script's count of new cells and edge nets, ``build/eco1/cones.txt``)
and from the placement stage's counts on the release database (the cut
and sweep of step 3 and the nets taken up in step 8), and are held as
bounds. Repair adds cells that no count before routing gives, so the
cells added may exceed the cones and their edge buffers by a tenth of the
cones' cells, and the nets rerouted may exceed those taken up in step 8
by a tenth for the repair rounds. The counts are those of attempt 14 of
run r17, whose stages up to placement the release run repeats exactly at
``THREADS=8``.

==========================  ==========  ==========================================
Figure                      Target      Derivation
==========================  ==========  ==========================================
cells added                 1,284 to    1,168 cells of the new cones and 116 edge
                            1,401       buffers; at most 117 more (a tenth of the
                                        cones) from repair
cells removed               236         old cone cells in ``core_regs``
cells moved                 0           every cell that the patch does not touch
cells resized               0           every release cell
nets rerouted               at most     5,934 nets taken up in step 8 (1,444 with
                            6,528       changed pins, the rest the nets of cells
                                        within 1 um of a new cell), and 594 more
                                        (a tenth) for the repair rounds
==========================  ==========  ==========================================

A net counts as rerouted when its wires differ from the release's, so a
net that the router routes again the same way does not count. Run r18,
the release run, gave 1,364 cells added, 236 removed, none moved or
resized and 5,836 nets rerouted, the counts of attempt 14.
``signoff/eepp_eco1.toml`` holds these targets as goals, with the locked
limits of release 1.0 unchanged, and a frozen table that keeps ports,
pins, pin order, outline, clock tree and placement from the release
database, with the 236 removed cells listed as its exceptions
(``scripts/eco_except.py`` writes the list from the ECO stage's
``5_func_place_removed.txt``).

15. Release 1.2: compact derivative
===================================

Release 1.2 adds ``eepp_compact``, a copy of the macro on a die at least
10% smaller, for an SoC that has less room. It has the function of the
repaired copy of section 16, the same clock of 889 ps at SS, the same
ports, port budgets, pin rules and limits, and the cell name ``eepp``, so
it replaces the macro in an SoC and is not used beside it. It is laid out
from the synthesis of the repaired copy, which uses the release settings,
on an outline of its own, and has its own
sign-off configuration (``signoff/eepp_compact.toml``) and hand-off views
(``views/compact``). Releases 1.0 and 1.1 are not changed.

The derivative reuses the stage scripts of the released macro. ``make``
runs them with ``VARIANT=compact`` into ``build/compact`` at a thread
count of its own (``COMPACT_THREADS``, 7), with the repaired copy's
constraints and the settings file ``flow/settings/compact.tcl``. The
settings of the released macro are in ``flow/settings/eepp.tcl``.

15.1 Outline
------------

The outline follows the rules of section 13.1 (a 1.5:1 rectangle, a
margin of four rows, whole rows of 0.270 um, a width on the 1.728 um grid)
and is solved for the die-area goal of at most 21,300 um2, 10% below the
released 23,698.4 um2. The floorplan stage takes the most rows whose
outline meets the goal: 433 rows give a die of 177.984 x 119.070 um
(21,192.6 um2), and 434 rows would give 179.712 x 119.340 um
(21,446.8 um2). The synthesized netlist of the patched copy then starts
at 61.1%.

The released macro's area grew from 12,472.2 um2 of synthesized cells and
register files (54.2%) to 13,744 um2 at placement and 13,886 um2 in the
final database (60.3%), by 10.2% and then 1.0%. The same growth takes the
derivative from 12,568.8 um2 to about 13,994 um2, which predicts a final
utilization of 68.1%. The table gives the figures.

======================  ==========================================  =============  ============
Quantity                Rule                                        Release 1.0    Derivative
======================  ==========================================  =============  ============
cell area               synthesized standard cells                  11,829.5 um2   11,926.1 um2
macro area              four 32x46 and one 64x64 register file      642.7 um2      642.7 um2
rows                    fixed at run r13 / most within the goal     458            433
die height              rows x 0.270 um + 2 *m*                     125.820 um     119.070 um
die width               1.5 x die height, on the 1.728 um grid      188.352 um     177.984 um
core area               (die width − 2 *m*) (die height − 2 *m*)    23,024.5 um2   20,555.6 um2
die area                                                            23,698.4 um2   21,192.6 um2
starting utilization    (cells + macros) / core area                54.2%          61.1%
final utilization       release: run r18; derivative: predicted     60.3%          68.1%
======================  ==========================================  =============  ============

The released figures are those of the netlist of the frozen RTL (run r15),
and the derivative's those of the patched copy's synthesis (run r18). The
final database of run r22 ended at 67.3%, 0.8 points below the
prediction. From release 1.2 the derivative lays out the repaired copy
(section 16), whose 11,973.4 um2 of synthesized cells start at 61.4% on
the same outline, and its final database in run r26 ends at 67.5%.

15.2 Macros and pins
--------------------

The register files are placed by the rules of section 13.2 and the pins by
those of section 13.3, from the new outline. The x positions of the
register files depend only on the channel width and the site grid, so
they equal the released ones, and the y positions follow the core top,
6.720 um lower. The table gives the places read from the derivative's
floorplan database.

============  =================  ======  ===================  ===================
Instance      Macro              Orient  x (um)               y (um)
============  =================  ======  ===================  ===================
lane 0        fakeregfile_32x46  MY      1.080 to 7.160       101.184 to 117.984
lane 1        fakeregfile_32x46  MY      12.582 to 18.662     101.184 to 117.984
lane 2        fakeregfile_32x46  MY      24.084 to 30.164     101.184 to 117.984
lane 3        fakeregfile_32x46  MY      35.586 to 41.666     101.184 to 117.984
delay buffer  fakeregfile_64x64  MY      47.088 to 55.448     89.952 to 117.952
============  =================  ======  ===================  ===================

The table gives the pin offsets read from the same database, as pin
centres from the south-west corner of the die. The corrected outputs keep
their offsets, because they follow the delay buffer. No core chain pair
falls within 2 um of the central group.

=====  ==============================================  =====  =================
Edge   Pins, in order of rising offset                 Layer  Offset (um)
=====  ==============================================  =====  =================
west   ``feed_in[0]`` to ``feed_in[40]``               M4     49.932 to 69.132
east   ``feed_out[0]`` to ``feed_out[40]``             M4     49.932 to 69.132
north  ``corr_valid``, ``corr_bits[0]`` to             M5     61.884 to 63.036
       ``corr_bits[3]``, ``corr_sos``, ``corr_eos``
south  ``scan_in[0]``, ``scan_out[0]``                 M5     11.148, 11.340
south  ``scan_in[1]``, ``scan_out[1]``                 M5     33.372, 33.564
south  ``scan_in[2]``, ``scan_out[2]``                 M5     55.644, 55.836
south  ``scan_in[3]``, ``scan_out[3]``                 M5     77.868, 78.060
south  ``scan_en`` to ``apb_pslverr``, in the order    M5     80.748 to 97.068
       of section 13.3
south  ``scan_in[8]``, ``scan_out[8]``                 M5     97.452, 97.644
south  ``scan_in[4]``, ``scan_out[4]``                 M5     100.140, 100.332
south  ``scan_in[5]``, ``scan_out[5]``                 M5     122.364, 122.556
south  ``scan_in[6]``, ``scan_out[6]``                 M5     144.636, 144.828
south  ``scan_in[7]``, ``scan_out[7]``                 M5     166.860, 167.052
=====  ==============================================  =====  =================

15.3 Power grid and IR drop
---------------------------

The grid is that of section 13.4, with the same layers, widths, pitches
and offsets, over the smaller core, and the M9 straps are again the
supply pins. The derivative has 32 VDD and 33 VSS straps on M9, against
34 and 35 on the released macro.

In run r18 the worst drop on each rail lay at a lane table, 0.81% on VDD
at lane 3 and 0.89% on VSS at lane 1, where the register files' own
grids carry their fixed 2.0 mW each. Those grids and the register files
are unchanged. The standard cells draw about the same current from 10.6%
less core, so the drop in the cell area rises by about 12%. If every part
of the drop rose by that much, the derivative would read 0.90% on VDD and
1.00% on VSS, so the estimate lies between the released figures and
those, within the macro's 1.0% share on each rail but with no margin on
VSS. The sign-off run measures it. A miss would be closed by a denser M5
and M6 grid over the lane tables' south edge, where the core grid joins
theirs, and not by a change to the register file grid.

Run r22 measured 0.77% on VDD and 0.86% on VSS, below both ends of the
estimate. The sign-off command's voltage maps of runs r18 and r22
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) were then read side
by side:

=====================================  ===============  ===============
Figure (VDD / VSS)                     Run r18          Run r22
=====================================  ===============  ===============
worst drop, a register file pin        0.81% / 0.89%    0.77% / 0.86%
worst drop of a standard cell          0.75% / 0.77%    0.60% / 0.53%
mean drop of the standard cells        0.061% / 0.051%  0.066% / 0.057%
=====================================  ===============  ===============

On both designs and both rails the worst point is a register file's pin
row 8.544 um above its south edge. The cells' mean drop rose by 8% and
12%, as the estimate assumed, and their worst points are clock buffers
beside the register files. The estimate's error was to scale the register
files' share with the cell density: the worst drop is set by the register
files' own grids and where the core grid meets them, which did not scale.
The one difference found near them is the place of the M8 straps: the
register files lie 6.72 um lower on the smaller outline, against a strap
pitch of 5.4 um, so each strap lies 1.32 um differently relative to them.
That this gives the fall of 0.03 points was not tested by a run.

15.4 Expected difficulties
--------------------------

The same logic in less area is harder to place, route and time in four
places, and each is judged at placement or global routing before detailed
routing starts:

- Routing demand. The wire length falls roughly with the square root of
  the area, by about 5%, while the routing tracks fall by 10.6%, so the
  demand for each track rises by about 6%. Global routing must end with
  no overflow, and the congestion map must show no hot spot over the
  correlator bank or the lane tables' pin channels.
- Correlator and whitening paths. These held the worst setup paths of
  the released macro at placement (section 13.2). With the free rows
  about 69% full, repair has less room for buffers and sizing. The placed
  setup slack at SS is compared with the released macro's placement, and
  detailed routing starts only when it is near that figure.
- Hold on the feed hop. The feed registers of abutted copies meet across
  0.042 um of wire, so the port-register window of section 13.5 sets
  their hold margin. The window is read after the clock tree stage and
  the pair of abutted copies is timed on the routed views.
- Clock balance. The same registers in less area give a shorter tree, but
  more sinks for each cluster. The balance pass of section 13.5 may not
  converge. Insertion delay, skew and the port-register window are read
  from the clock tree stage's report against the limits of section 13.5.

16. Release 1.2: core reset notice
==================================

Release 1.2 repairs the handshake of a core reset with the APB side
(section 3.1) and lays out the repaired copy twice: ``eepp_full`` on the
outline, pins and settings of release 1.0, so that it replaces release 1.0
or 1.1 in the same place, and ``eepp_compact`` on the outline of section
15. Both have the same function, and their cell name is ``eepp``.

16.1 Patch and synthesis
------------------------

The RTL and bench changes are one patch, ``eco/core_reset_notice.patch``,
applied after the counter patch of section 14.1. ``make repair-source``
copies the sources to ``build/repair/src``, applies both patches there and
writes the copy's design file.
The repair adds one flip-flop on each side. The reset notice in
``eepp_core_regs`` is set while the synchronized reset is asserted and
cleared by the synchronized acknowledge, and the acknowledge in
``eepp_apb_slave`` follows the synchronized notice and is cleared by the
APB reset. Both cross through the existing two-stage synchronizers, which
grow from two to three bits. The APB side treats the core as out of reset
only while the synchronized ready flag is high and the synchronized notice
is low, and the core sets its ready flag only when the notice and its
synchronized acknowledge are both low and the request is seen low.

The bench run ``reset_access`` of the copy adds a sweep of short core
resets, because the bench has twelve runs at most. It writes TARGET,
writes CTRL with ENABLE set and reads TARGET, each with a core reset of
two, three and four ``clk`` cycles asserted at every ``clk`` edge from the
rise of ``apb_psel`` to the ready cycle of the access, and writes TARGET
with a reset of 40 cycles. It fails on an OKAY completion later than the
bound of section 3.1, on an OKAY read that returns the value from after
the reset, on any configuration register that does not read its reset
value after the reset, and on an access refused after the window of
section 3.1. The run also fails on an OKAY completion served after a
reset from before it. On the copy without the repair it fails with 30
errors, and on the repaired copy it passes. The fault
``tests/faults/core_reset_unnoticed.patch`` restores the ready rule of
release 1.1 in the repaired copy, and the bench must fail on it.

Three harder cases of the notice are simulated outside the bench, by
``make reset-handshake`` (``tb/eepp_reset_handshake_tb.sv``, Icarus) on the
repaired copy's RTL, with the core idle and ID reads issued back to back:

- ``apb_clk`` is stopped low, ``rst_n`` is low for three ``clk`` cycles,
  and ``apb_clk`` runs again 20.3 to 150.9 ns later, for nine clock pairs
  from ``clk`` 0.889 ns with ``apb_clk`` 4 ns to ``clk`` 8.9 ns with
  ``apb_clk`` 4.3 or 7.8 ns. The read set up at the first edge must end
  with PSLVERR, and no read set up later than 7 ``clk`` and 7 ``apb_clk``
  cycles after the first edge may.
- ``rst_n`` is low for three ``clk`` cycles twice, the second time from 3%
  to 87% of the first window after the first rise, for six of the clock
  pairs. No read set up later than 7 ``clk`` and 7 ``apb_clk`` cycles
  after the second rise may end with PSLVERR.
- ``rst_n`` is low for three ``clk`` cycles, and ``apb_rst_n`` for three
  cycles of the slower clock at the same times, for the same six pairs.
  Section 3.2 gives no bound here, so no read set up later than 20 ``clk``
  and 20 ``apb_clk`` cycles after ``apb_rst_n`` rises may end with
  PSLVERR.

Every OKAY read must return the ID value. Three faults must fail the run:
``tests/faults/core_notice_unacknowledged.patch`` lets the notice fall
without the acknowledge, ``notice_ack_delayed.patch`` acknowledges it 16
``apb_clk`` cycles late, and ``notice_ack_waits_ready.patch`` acknowledges
it only while the core is ready, so the handshake never ends.

The copy is synthesized with the release settings, as in section 14.1.

16.2 Layout
-----------

The repaired copy is laid out from synthesis rather than as a second ECO
on the database of release 1.1. That ECO left hold margins of 3.1 ps and a
slew of 318 ps against the 320 ps limit on release nets beside its new
wires, which a further ECO could not widen, and a new layout is built
from a clean checkout in one pass beside the derivative. ``make`` runs the
stage scripts with ``VARIANT=full`` into ``build/full`` at a thread count
of its own (``FULL_THREADS``, 8), with the repaired copy's constraints and
``flow/settings/full.tcl``, which takes the settings of release 1.0
unchanged. The derivative runs beside it with ``VARIANT=compact``
(``COMPACT_THREADS``, 7). ``make signoff`` builds and signs off both. The
two repair rounds on the routed database (``flow/scripts/eco.tcl``) pass a
database on unchanged only when setup, hold and slew are all met. Slew
joined the test with release 1.2, because the first layout of
``eepp_full`` met setup and hold after routing with five pins of the LMS
unit at up to 362 ps against the 320 ps limit at SS (run r26).

Release 1.0 and the counter ECO of release 1.1 are no longer built by
``make signoff``. Their RTL, patch, ECO scripts and sign-off
configurations (``signoff/eepp.toml`` and ``signoff/eepp_eco1.toml``) stay
in the repository, and they are built and signed off at the commit that
the README names.
