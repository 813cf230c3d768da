..
   ===========================================================================
   design_review.rst : review findings and the tests that cover them
   ===========================================================================

=======================================
EEPP post-processor: design review
=======================================

1. Scope
========

The plan was reviewed against the requirements before design work, which
gave findings 1 to 13. A second reading of the plan and the requirements
added cases 14 to 18, and the specification work added cases 19 and 20.
The change to adaptation from the delay buffer added cases 21 to 23 and
reversed the outcome of case 19. A reviewer who had only the requirements
and the changed specification then worked cases through the change, which
gave cases 24 to 29. Every finding below has been fixed in the
specification. The last column names the testbench run (``+test=NAME``) or
the flow run that must show the fix, with the model case of a run in
parentheses.

2. Findings
===========

The findings are listed in the table below.

====  ========  ====================================================  ====================================================  ==========================
ID    Severity  Failing case                                          Fix                                                   Test or run
====  ========  ====================================================  ====================================================  ==========================
1     serious   A copy's last block and corr_eos stay frozen behind   A valid token travels with the data and gates each    select
                a closed clock gate when the next sector is for       stage, so a sector drains whatever follows.
                another copy or the feed goes idle.
2     serious   Windows at the first and last positions of a sector   Positions outside the sector are pads (decision 0,    neighbours
                read the neighbouring sector, so a result depends on  error 0) in every window.
                what is next to it on the feed.
3     serious   LMS on the 10-bit field truncates small gradients,    The master keeps 15 fraction bits, at least the       lms
                so a converged tap drifts to saturation.              largest step shift. Lanes get the top 46 bits.
4     serious   APB access to a lane table collides with the LMS      APB reads and writes only the master. Lanes are       workload, config
                write and the fetch, and master and lanes diverge.    written only from the master's write-back.
5     serious   An APB write reaches the core two or three cycles     Configuration is written only while disabled and      config, enable
                after the request and a 46-bit entry in two words,    idle. Enable acts at the next sector start.
                so results depend on clock phase.
6     serious   A reset of one copy cuts the next copy's feed.        The repeat register has no reset and a free clock.    every run checks feed_out
7     serious   Registers behind a closed gate miss the synchronous   Every gate enable is ORed with the synchronized       reset_core, four-state
                reset and emit a stale half block.                    reset (the master table, which is not reset, aside).  reset simulation
8     serious   A core reset during an APB read completes it with     Hold registers without reset, reset indications       reset_access
                cleared data, or performs a write twice.              crossed both ways, PSLVERR while the core is in
                                                                      reset, request ignored until seen low.
9     serious   After a core reset the copy number selects another    Enable resets to 0. Copy number and enable act only   reset_core, enable
                copy's sectors with a reset master table.             at sector start.
10    moderate  A gap in valid breaks the delay-buffer bound and the  A gap ends the sector early and is a framing error.   framing
                latency.
11    serious   A 740 ps stage budget leaves out skew and clock       The stage budget is about 630 ps at SS                placed run at SS
                derate and fails by about 96 ps at SS.                (specification, section 9).
12    serious   A two-cycle master update loses the second of two     The master entry is written at the edge of its sum,   lms, placed run at SS
                updates to one pattern on consecutive cycles.         with the read taken a cycle ahead and forwarding.
13    moderate  The size target counts placed cells, which synthesis  NUM_EVENTS is chosen for about 44,000 synthesized     first placed run
                does not see.                                         cells and confirmed after placement.
14    serious   Clearing the enable mid-sector allows configuration   Configuration writes need the enable clear and the    config
                writes under the sector still in flight.              block idle (STATUS.BUSY). An idle feed drains BUSY.
15    serious   A core reset shorter than one APB period is missed    The reset sets a notice that it does not clear, and   reset_access (short
                by the APB side, so the access hangs or a request     which falls only after the APB side has acknowledged  resets of 2 to 4 cycles
                from before the reset is performed after it.          it. The APB side ends every access with PSLVERR       at every clk edge of an
                                                                      while it sees the notice, and the core is ready       access); reset-handshake
                                                                      again only after the acknowledge has fallen and the   (apb_clk stopped, a
                                                                      request is seen low (section 3.1, from release        second core reset, an
                                                                      1.2).                                                 APB reset)
16    serious   A short last block misses the 26-cycle limit, and     A partial last block is a framing error and passes    framing
                its result overwrites the previous block's.           uncorrected. Two block results are kept in flight.
17    serious   An event crossing a block boundary is scored against  A candidate must flip only positions inside one       events
                the wrong syndrome or corrected twice.                whole block.
18    moderate  Zero padding before sos creates false errors at       Positions 0 and 1 have error 0, are never flipped     events
                positions 0 and 1 and trains the tables on them.      and make no LMS update.
19    moderate  The delay buffer word of the plan carries samples     Reversed by case 21: adaptation now reads the         lms (adapt_corrected)
                and pattern indices that no later stage reads.        samples and indices, so the word carries them.
20    moderate  ORing the master table's gates with reset would load  The master's gates open only on a write to their      lms, reset_core
                the write path into every entry during a reset.       entry.
21    serious   A detector 1 flipped to 0 at position 21 changes the  The entry is the stored index with the block's flips  lms (adapt_corrected,
                entry of the update there from 4 to 0, but the        of positions k-2 to k+2 applied, and those of the     adapt_repeat)
                update trains entry 4 with the corrected error, so    next block for positions 62 and 63, so the LMS unit
                the patterns that the detector gets wrong learn the   runs one word behind corr_bits.
                wrong noise.
22    moderate  Adapting after the correction puts the master write   LMS_LAG is 47, the master write is at edge c + 48     lms (adapt_lag), config,
                near edge c + 46, so an update reaches the fetch      and STATUS.BUSY falls at edge c + 50, all fixed in    reset_core (adapt_reset)
                about 47 cycles later, not 10, and the block stays    the specification.
                busy after the last output.
23    moderate  Table writes are taken only when disabled and idle,   Configuration needs the enable clear and the block    config
                so a write can never take an update slot and the      idle, and the dropped-update rule is removed.
                dropped-update branch is dead.
24    minor     A core reset in mid-traffic: the rule that keeps the  The master write is held off while the synchronized   reset_core (adapt_reset)
                master and lane tables equal, and which update is     reset is asserted, and the lane write that follows
                the last, were not stated.                            a master write is always made (section 3.1).
25    minor     The symbol c named the sector cycle, the feed cycle   Sections 7.3 and 8 use t and L for the feed cycle     none (text)
                and an edge, so a lane could be read from the wrong   and the edge of the sector's last cycle.
                count.
26    minor     The block latency and the LMS edges were given more   Each figure is given once, the LMS edges in the       none (text)
                than once.                                            table of section 7.3.
27    minor     "The block is idle" could be read as the 64-position  Section 8 says the macro is idle or busy.             none (text)
                parity block, which would admit a write between two
                blocks of a sector.
28    minor     The size of 89,000 placed cells named no run and was  Section 12 calls it an estimate and cites run r01.    first placed run
                not marked as an estimate.
29    moderate  A one-cycle sector makes no update, so "busy until    Section 8 gives edge L + 41 for a sector that makes   config
                its last update is written" and "falls at L + 50"     no update, where the busy register falls.
                disagree for it (STATUS.BUSY reads 0 earlier).
====  ========  ====================================================  ====================================================  ==========================
