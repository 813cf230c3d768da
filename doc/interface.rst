..
   ===========================================================================
   interface.rst : EEPP ports, registers and access rules
   ===========================================================================

=====================================
EEPP post-processor: interface
=====================================

1. Feed and output
==================

The feed and the corrected output are described in sections 2, 4 and 6.5 of
the macro specification. In short, ``feed_out`` is ``feed_in`` one cycle
later in every cycle, and each cycle of a selected sector leaves on
``corr_*`` exactly 38 cycles after it is sampled on ``feed_in``. The
corrected output has no back-pressure.

2. APB transfers
================

The APB3 port is a slave on ``apb_clk``. A transfer starts with ``apb_psel``
high and ``apb_penable`` low, and is held with ``apb_penable`` high until
``apb_pready`` is high. Every transfer crosses to the core by a four-phase
request and acknowledge. At the nominal clocks it takes 7 ``apb_clk``
cycles from the setup phase to the cycle with ``apb_pready`` high, which
is five wait states (28 ns). With ``clk`` at 889 ps it takes 6 or 7 cycles
at an ``apb_clk`` period of 5 ns, and 6 from 6 ns up. ``apb_prdata`` is valid only in the cycle with
``apb_pready`` high and ``apb_pwrite`` low, and is 0 otherwise.
``apb_pslverr`` is valid only with ``apb_pready``.

A transfer completes with PSLVERR and has no effect in these cases:

- the address is not in the register map, or is not word aligned;
- a write to a read-only register (ID, STATUS);
- a configuration write while ENABLE is set or STATUS.BUSY is set;
- the core is seen in reset by the APB side when the transfer starts.

A transfer during which the core is reset ends with PSLVERR, unless the
APB side saw the core's acknowledge first. A table write may have been made
before the reset, and no write is made after it (section 3.1 of the
specification, from release 1.2).

Bits of a register that are not listed read as 0 and are ignored on write.

3. Register map
===============

The registers are listed in the table below. Configuration registers are
marked C, and follow the write rule of section 4.

=======  ==========  ====  ====================================================  ==========
Offset   Name        Type  Fields                                                Reset
=======  ==========  ====  ====================================================  ==========
0x000    ID          RO    [31:8] 0x454550, [7:0] NUM_EVENTS                     constant
0x004    CTRL        RW    [0] ENABLE                                            0
0x008    COPY        C     [1:0] copy number                                     0
0x00C    STATUS      RO    [0] ACTIVE, [1] BUSY                                  0
0x010    TARGET      C     [5:0] g0, [13:8] g1, [21:16] g2, two's complement     0
0x014    STEP        C     [3:0] tap step shift, [11:8] inverse-std step shift   0
0x018    NORM        C     [9:0] normalization target K, unsigned                0
0x020    SECTORS     CNT   [15:0] selected sectors started                       0
0x024    BLOCKS      CNT   [15:0] whole blocks ranked                            0
0x028    CORRECTED   CNT   [15:0] blocks corrected                               0
0x02C    FAILED      CNT   [15:0] blocks with nonzero syndrome and no option     0
0x030    FRAMING     CNT   [15:0] selected sectors with a framing error          0
0x400    TABLE       C     master table, entry n at 0x400 + 32 n                 not reset
=======  ==========  ====  ====================================================  ==========

STATUS.ACTIVE is high while a selected sector is on the feed. STATUS.BUSY is
high from the start of a selected sector until it has drained (section 8 of
the specification). With edges counted as in section 9 of the
specification, ACTIVE and BUSY rise at edge *S* + 2 and ACTIVE falls at
edge *L* + 3, where *S* and *L* are the edges that sample the sector's
first and last cycles on ``feed_in``. ACTIVE stays high across
back-to-back selected sectors, and BUSY falls at edge *L* + 50 (*L* + 41
for a one-cycle sector). RO registers refuse writes.

CNT registers can be read at any time. A write of value *V* subtracts
*V*\ [15:0] from the counter with a floor at 0, and an event counted in the
core cycle that serves the write is kept (section 8.1 of the specification).
A write of 0 leaves the counter as it is, and a write of 0xFFFF clears it.
This rule holds from release 1.1. In release 1.0 a write of any value cleared
the counter.

Each table entry has five words. Reserved words 5 to 7 of an entry refuse
reads and writes with PSLVERR.

=======  =========  ============================================================
Word     Field      Format
=======  =========  ============================================================
+0x00    P1         [24:0] tap on e[k-1], signed, read sign-extended to 32 bits
+0x04    P2         [24:0] tap on e[k-2], signed, read sign-extended
+0x08    P3         [24:0] tap on e[k-3], signed, read sign-extended
+0x0C    S          [24:0] inverse standard deviation, unsigned
+0x10    L          [5:0] log-variance term
=======  =========  ============================================================

A table write changes one field of the master entry, and the whole entry is
written to the four lane tables in the next core cycle.

4. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
register or resource.

================================================  ==================================================================
Case                                              Outcome
================================================  ==================================================================
configuration write while ENABLE or BUSY          PSLVERR, nothing changes
ENABLE written during a sector                    the sector finishes under the old setting; the new one acts at the
                                                  next sos
ENABLE and sos in the same core cycle             the write is seen by the next sos, not this one
APB table write against an LMS update             cannot meet: table writes are accepted only while idle, and no
                                                  update is made while idle
APB table read during an LMS update               the read returns the entry as it is in the core cycle that serves
                                                  it; the order of the read and the update is free
lane read and lane write of one entry, one edge   the read returns the old word (section 7.3 of the specification)
counter write and count in one core cycle         the count is kept, and *V*\ [15:0] of the write is subtracted from
                                                  the sum with a floor at 0 (section 8.1 of the specification)
access in flight at a core reset                  PSLVERR, unless the APB side saw the acknowledge first; a table
                                                  write may have been made before the reset, and no write is made
                                                  after it
access during a core reset                        PSLVERR at once, no effect
access in flight at an APB reset                  abandoned, no completion; a write may or may not have taken effect
first access after a core reset                   may end with PSLVERR if its setup phase starts within 7 clk cycles
                                                  and 7 apb_clk cycles after rst_n rises, and completes normally
                                                  after that (section 3.1 of the specification)
first access after an APB reset                   completes normally once the core's acknowledge is seen low
================================================  ==================================================================
