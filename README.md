# Fernie-EEPP

Fernie-EEPP is the data-dependent noise-predictive error-event post-processor
of a perpendicular-recording read channel, hardened as an arrayable ASAP7
macro for 1.125 GHz. It takes the detector's samples and hard decisions four
positions per cycle, ranks the likely error events of each 64-position
parity block, and flips the best single event or pair that clears the
block's 2-bit parity syndrome. Its pattern tables adapt by LMS on the
corrected sequence while it runs.
Four copies sit in the SoC, two abutted in a row per actuator: the feed
enters on the west edge and is repeated on the east edge one cycle later,
and corrected decisions leave on the north edge.

![Routed layout, coloured by unit](doc/images/routed.png)

The picture shows the signed-off final database of run r15, coloured by
unit (`make final` writes it with `flow/scripts/image.tcl`). The colours
stand for the units below. The register files are the five plain blocks
along the north edge, and the APB slave, the synchronizers and the
top-level clock, port and hold buffers are left uncoloured.

| Colour       | Unit                                              | Instance               |
|--------------|---------------------------------------------------|------------------------|
| green        | correlators                                       | `correlator_bank`      |
| yellow       | whitening and normalization                       | `whiten`               |
| cyan         | LMS adaptation                                    | `lms`, `lms_error`     |
| magenta      | syndrome, ranker, delay buffer and correction     | `backend`              |
| red          | core registers, counters and handshake            | `core_regs`            |
| dark green   | reconvolution                                     | `reconv`               |
| dark magenta | pattern index and lane table reads                | `pattern_fetch`        |
| blue         | feed registers and sector framing                 | `feed`                 |

The placed layout of the same run is in
[doc/images/placed.png](doc/images/placed.png), with the same colours.

The design is **signed off**. Run r15 built it from a clean clone into an
empty build folder with `make signoff`: synthesis and placement at commit
`0aaef2f`, the clock tree to the views with the scripts of commit
`46d7d3a`, which changed only clock-tree and ECO scripts and documents,
and the sign-off steps at commit `e0f776e`, which added the views. The
sign-off command gave `SIGNOFF PASS eepp: 30 passed; not applicable:
frozen, antenna, levels, record`, and the project's own checks, the pair
comparison and its fault run passed in the same build
([runs/r15_closure.rst](runs/r15_closure.rst)). Nothing stands open in a
pending list. The figures below come from run r15 unless a row names
another run.

**RTL freeze** is declared at commit `0aaef2f`: the RTL that run r15 signed
off is that of `0aaef2f`, and the outline is fixed at the figures that
54% starting utilization gives for it (specification, sections 12 and
13.1). A later RTL change needs a reason from a report, a review or a
failing test.

Release 1.0 is not made. The release bars passed on the same build
(`signoff run signoff/eepp.toml --release`: `SIGNOFF PASS eepp: 31
passed`), but the release is to carry the frozen outline as a
`die_area_um2` goal in the locked limits (188.352 x 125.820 um, 23,698.4
um2), and the locked limits hold no such goal yet.

The earlier RTL, with adaptation from the forward path, was signed off in
run r12 from a clean checkout of commit `98dd816`
([runs/r12_signoff.rst](runs/r12_signoff.rst)).

## Targets and results

The table lists the targets of the specification against the measured
results of the current design, with the run that gave each figure. Runs are
described in [runs/](runs/index.rst). Timing is the sign-off command's, on
the final database with extracted parasitics and propagated clocks; clock
figures are those of `make check-final` on the same database.

| Target                               | Limit                  | Measured, current design                  | Run   | Status |
|--------------------------------------|------------------------|-------------------------------------------|-------|--------|
| Throughput                           | 4.0 positions/cycle    | 4.0                                       | r15 bench | met |
| Block latency                        | at most 26 cycles      | 23                                        | r15 bench | met |
| Bench runs on RTL                    | all pass               | 16 of 16 items                            | r15   | met    |
| Gate-level runs                      | all pass               | 24 of 24 items (synthesis and final netlists) | r15 | met |
| Coverage, lines / branches           | 90%                    | 99.46% / 98.60%                           | r15   | met    |
| Mutants, all modules / control       | 85% / 70%              | 100% / 95% (survivor 98, below)           | r15   | met    |
| Setup, SS / TT / FF                  | slack ≥ 0              | 10.0 / 84.3 / 121.4 ps                    | r15   | met    |
| Hold, SS / TT / FF                   | slack ≥ 0              | 25.5 / 14.0 / 4.3 ps                      | r15   | met    |
| Clock insertion delay, SS / TT / FF  | at most 350 ps         | 315.8 / 255.1 / 225.5 ps                  | r15   | met    |
| Clock skew, SS / TT / FF             | at most 80 ps          | 56.9 / 52.5 / 51.8 ps                     | r15   | met    |
| West and east port registers         | within 40 ps           | 14.8 / 15.4 / 16.3 ps                     | r15   | met    |
| SLVT share                           | at most 28%            | 17.8% of the final cells                  | r15   | met    |
| Placed cells                         | about 89,000           | 88,238 after placement, 91,110 final (synthesis 90,316) | r15 | met |
| Outline                              | 1.5:1, 54% at floorplan | 188.352 x 125.820 um, 23,698.4 um2, 54.2% | r15  | met    |
| Pins, macros, chains, layers         | floorplan targets      | 32 of 32 checks pass                      | r15   | met    |
| Routing, DRC, LVS                    | no marker, no open     | 0 router markers; drc and lvs pass        | r15   | met    |
| Static IR drop, VDD / VSS            | 1.0% each of the 2%    | 0.81% / 0.89%                             | r15   | met    |
| Power, workload                      | no limit               | 58.0 mW                                   | r15   | reported |
| Crossings, equivalence, exceptions   | as the sign-off command judges | pass                              | r15   | met    |
| Four-state reset (R7)                | no unknown control output | 13,760 values, 0 unknown             | r15   | met    |
| Scan shift                           | 9 chains               | 8 x 1,349 to 1,350 and 79 flops, all pass | r15   | met    |
| Pair timing against flat netlists    | within 15 ps           | largest 2.3 ps setup, 1.7 ps hold (SS); 41 paths a corner pass | r15   | met    |

The planned size was corrected from 50,000 to about 89,000 placed cells
(specification, section 12), which runs r01, r03, r13 and r15 measured:
98,932 synthesized cells at `NUM_EVENTS` = 8 and 85,494 at 6 (runs r01 and
r03), and 90,316 synthesized and 88,238 placed with adaptation from the
delay buffer (run r15; run r13 read 90,353 and 89,043 before the
coefficients' assertion). The final count adds the clock tree and the hold
and repair buffers.

Known weaknesses, as the runs found them:

- Control mutant 98 survives: the core reset stuck at 0 in the capture
  gate enable `capture | reset` of the lane table
  (`rtl/eepp_lane_table.sv`). It changes no output, so no test can kill
  it. The gated register `entry` has no reset. The mutant changes it only
  when a sector is in flight as a core reset begins: the register-file
  read made at the edge that ends the reset's first cycle is then followed
  by no capture, and the design loads the new word during the reset while
  the mutant keeps the old one until the next capture. The only reader
  of `entry` is the whitening unit, whose stage-5 registers (tap products,
  scale and log-variance term) load it when `entry_valid` or the reset is
  high. `entry_valid` is `capture` one edge later, so every load under
  `entry_valid` takes the word captured at that same edge, which is the
  same in both. The loads under reset differ, and through the reset terms
  of the later gates so do the data registers of whitening stages 6 to 8
  and correlator stages 9 to 14. The reset clears every valid token,
  however, and each of those registers is loaded from the stage before it
  in the cycle in which its own token rises, so no value loaded under
  reset is ever carried by a token. The look-ahead windows of the
  correlator bank (`x_window`, `decision_window`, `filtered_next`) read
  the next cycle's data without its token, but only while the current
  cycle holds a token and is not the last of its sector. The next cycle
  then holds a token too, because valid runs unbroken from sos to eos and
  a reset clears all tokens at once. Scores, ranking, corrections and
  `corr_*` are therefore the same, and the LMS unit no longer reads
  `entry`: it takes its error and entry from the delay buffer. This was
  read in `eepp_lane_table`, `eepp_pattern_fetch`, `eepp_whiten`,
  `eepp_correlator_bank` and `eepp_correlator`, and not proved by a tool.
  With the bench of commit `9f45712` the control figure is 95% against
  70%, and every other drawn mutant is caught.
- The two-cycle paths from the correlator coefficients rest on the RTL
  assertion `coefficients_settled`, which every bench run checks; no
  formal proof was run. The argument beside it is in the specification,
  section 13.6.
- The clock balance pass does not always converge: in run r15 it ran four
  rounds and ended at 262.5 to 323.9 ps on placement parasitics, because a
  bypass slows the siblings on the net above it. The routed skew (56.9 ps
  at SS) met its limit, but another placement may need another round or a
  better rule (runs/r15_closure.rst).
- The register files have a typical Liberty view only, so every path that
  touches them is an estimate at SS and FF, derated by 10% instead of 5%.
- Static IR drop is computed with ideal supplies at the M9 pin shapes.
- The pair comparison rests on the early views, which move each
  clock-to-output table of a model by one measured figure per output and
  transition; the slew tables of the early views are the late ones.

## Repository

| Folder      | Content                                                        |
|-------------|----------------------------------------------------------------|
| `rtl/`      | SystemVerilog RTL, one module per file, top module `eepp`      |
| `tb/`       | self-checking testbench and the SRAM behavioural models        |
| `model/`    | bit-exact reference model and its self-test                    |
| `tests/`    | generated vectors with their generator, and deliberate faults  |
| `flow/`     | constraints by mode, ORFS synthesis settings, Tcl flow stages  |
| `scripts/`  | cell count, floorplan, final, scan and pair checks, CI and sign-off steps |
| `mk/`       | make rules of the verification, scan and view checks           |
| `signoff/`  | sign-off configuration and the locked limits                   |
| `views/`    | hand-off abstract, timing models, pin order and SDC, generated by `make views` |
| `doc/`      | specification, interface, design review, integration notes     |
| `runs/`     | run table and records                                          |

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command, which judges every check of the design;
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with `read_slang`;
- Verilator and Icarus Verilog;
- KLayout, Python 3 and GNU make.

## Use

The test command, which CI runs on every landing, is

    make ci

It runs the model's self-test, compares the committed vectors with fresh
ones, and runs `signoff run signoff/eepp.toml --only
lock,design,bench,mutants,coverage` and the four-state reset simulation
while it builds the layout through placement and scan stitching
(`build/eepp/3_place.odb`, without the report and picture of `make
place`). On the placed database it then runs four steps at once:
`signoff run --early`, the floorplan and scan check, the same check on a
layout with one feed pin moved, which must fail, and a shift of patterns
through every scan chain. The steps share `CI_THREADS` cores, by default
all of the machine's. The run ends with the result and time of each step
and a line `N passed, N failed`. On this machine `.ci/run` on commit
`8a0a57d`, with `CI_THREADS=6` beside other jobs, took 32 minutes, 28 of
them in synthesis and placement, on commit `a662bec` with
`CI_THREADS=14` it took 33 minutes, on commit `46d7d3a` with
`CI_THREADS=6` beside an eight-thread layout run 34 minutes, and on commit
`11f7c08` with `CI_THREADS=6` beside an eight-core sign-off run 38
minutes (9 passed, 0 failed each time). Most of the placement time is spent in
the first timing-driven repair of global placement, which estimates the
parasitics of the scan enable and scan input nets (over 10,000 pins each)
again after every change to a scan flop.

The sign-off command is

    make signoff

It builds the layout to GDS (`make gds`: placement, clock tree, global and
detailed routing, two ECO rounds on the routed database, fillers and the
final views), builds the hand-off views (`make views`), runs `signoff run
signoff/eepp.toml --record` with every check in both modes and at every
corner, and then the project's own checks, which `signoff` does not make.
It fails when any step fails.

| Target                  | Check                                                             |
|-------------------------|-------------------------------------------------------------------|
| `make check-floorplan`  | outline, utilization, pins, macros, chains and layers (32 checks) |
| `make check-final`      | insertion delay, skew and port-register window at SS, TT and FF, SLVT share, extracted parasitics |
| `make scan-sim`         | shift through all nine chains of the final netlist                |
| `make reset-xcheck`     | four-state reset simulation in Icarus (review finding R7)         |
| `make bench-run`        | one bench run on the RTL in Verilator with assertions on; its fault makes the assertion `coefficients_settled` of the two-cycle coefficient paths fail |
| `make pair-timing`      | two abutted copies, committed timing models and their early views against flat netlists of the build |

Each check has a deliberate fault beside it (`*-fault` targets and the
`[[fault]]` entries of `signoff/eepp.toml`). An item that is not met
stands in `signoff/pending` with its figures and cause; none stands there
now.

`make views` writes the hand-off views from the final database into
`build/views`: the abstract LEF, the pin order, the Liberty models at SS,
TT and FF with their early views, the SDC of each mode, the netlist and
the SPEF. All but the netlist and the SPEF are also committed in `views/`,
and the sign-off run compares them with the ones just built. `make
views-commit` copies a new build there. The committed views are those
of run r15. The integration notes (section Hand-off views) describe
them.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make gds`, `make
views`, `make bench`, `make model`, `make vectors`, `make clean`. A stage
runs again only when the content of its inputs changes, so a fresh
checkout reuses a build folder whose stages match it. `THREADS` (default
8) sets the threads of every layout stage, and runs repeat exactly at a
fixed count.
