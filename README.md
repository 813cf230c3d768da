# Fernie-EEPP

Fernie-EEPP is the data-dependent noise-predictive error-event post-processor
of a perpendicular-recording read channel, hardened as an arrayable ASAP7
macro for 1.125 GHz. It takes the detector's samples and hard decisions four
positions per cycle, ranks the likely error events of each 64-position
parity block, and flips the best single event or pair that clears the
block's 2-bit parity syndrome. Its pattern tables adapt by LMS while it runs.
Four copies sit in the SoC, two abutted in a row per actuator: the feed
enters on the west edge and is repeated on the east edge one cycle later,
and corrected decisions leave on the north edge.

![Routed layout, coloured by unit](doc/images/routed.png)

The picture shows the final database of run r12, coloured by unit
(`make final` writes it with `flow/scripts/image.tcl`). The colours stand
for the units below. The register files are the five plain blocks along
the north edge, and the APB slave, the synchronizers and the top-level
clock, port and hold buffers are left uncoloured.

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
[doc/images/placed.png](doc/images/placed.png). It has the same colours,
except that reconvolution is red and the core registers dark green.

The macro is **signed off**. Run r12 built the layout from a clean
checkout of commit `98dd816` to GDS with the committed flow, and
`make signoff` on it gave `SIGNOFF PASS eepp: 29 passed; not applicable:
frozen, antenna, rebuilt, levels, record`, with the project's own checks
(floorplan and scan, final clock and share checks, scan shift, four-state
reset) passing. The first `make signoff` of run r12 gave SIGNOFF FAIL only
on five pending rows under which nothing failed any more; the rows were
removed and the second run, on the same build folder, reran the checks
alone. The pair comparison (`make views pair-timing`) passes at every
corner with the early timing views that the views stage now writes beside
the models; with the models alone, hold at SS was 19.0 ps apart.
The planned size is the one open target, and the only row of
`signoff/pending`.

## Targets and results

The table lists the targets of the specification against the measured
results, with the run that gave each figure. Runs are described in
[runs/](runs/index.rst), run r12 in
[runs/r12_signoff.rst](runs/r12_signoff.rst). Figures come from
`signoff run signoff/eepp.toml` and the project's checks on the final
database of run r12, at eight threads.

| Target                               | Limit                  | Measured                                  | Run   | Status |
|--------------------------------------|------------------------|-------------------------------------------|-------|--------|
| Throughput                           | 4.0 positions/cycle    | 4.0                                       | r12 bench | met |
| Block latency                        | at most 26 cycles      | 23                                        | r12 bench | met |
| Bench runs, gate-level runs          | all pass               | 12 of 12 on RTL, 24 of 24 on both netlists | r12   | met    |
| Coverage, lines / branches           | 90%                    | 99.7% / 99.0%                             | r12   | met    |
| Mutants, all modules / control       | 85% / 70%              | 100% / 95%                                | r12   | met    |
| Setup, SS / TT / FF                  | slack ≥ 0              | 3.4 / 81.8 / 121.1 ps (TNS 0)             | r12   | met    |
| Hold, SS / TT / FF                   | slack ≥ 0              | 26.9 / 14.1 / 4.3 ps                      | r12   | met    |
| Slew, capacitance, fanout            | Liberty and SDC limits | 0 pins over; worst slew 287.2 ps (320)    | r12   | met    |
| Clock insertion delay, SS / TT / FF  | at most 350 ps         | 297.0 / 237.4 / 209.4 ps                  | r12   | met    |
| Clock skew, SS / TT / FF             | at most 80 ps          | 41.5 / 37.7 / 37.7 ps                     | r12   | met    |
| West and east port registers         | within 40 ps           | 23.2 / 22.3 / 22.6 ps                     | r12   | met    |
| SLVT share                           | at most 28%            | 18.5%                                     | r12   | met    |
| Placed cells                         | about 50,000           | 85,894 (synthesis 85,494)                 | r12   | open   |
| Outline                              | 1.5:1, 54% at floorplan | 184.896 x 123.120 um, 22,764 um2, 54.0% | r12   | met    |
| Pins, macros, chains, layers         | floorplan targets      | 32 of 32 checks pass                      | r12   | met    |
| Routing                              | no marker, no open     | 0 markers, 0 opens, 0 shorts              | r12   | met    |
| DRC, LVS                             | clean                  | 0 judged markers, LVS pass                | r12   | met    |
| Static IR drop, VDD / VSS            | 2% per rail            | 0.79% / 0.86%                             | r12   | met    |
| Crossings, structure, equivalence    | listed and proved      | pass                                      | r12   | met    |
| Four-state reset (R7), scan shift    | no unknown; 9 chains   | 0 of 12,656 unknown; 9 chains, 10,485 flops | r12 | met    |
| Pair timing against flat netlists    | within 15 ps           | setup within 2.3 ps, hold within 1.7 ps at SS, TT and FF | r12 | met |

The size is the open target. At `NUM_EVENTS` = 6, the lowest accepted
value, synthesis gives 85,494 cells against the planned 44,000; the
reasons are in [run r01](runs/r01_trial_synthesis.rst). The locked limits
give `cells = 100000`, which their comment calls a ceiling of twice the
planned 50,000, and the sign-off command reads it as the planned size
(`80346 cells (at most 1.5e+05), buffers and ties aside; 100000 planned`).
The target in this table stays the specification's, about 50,000 placed
cells, and it is missed.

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
ones, runs `signoff run signoff/eepp.toml --only
lock,design,bench,mutants,coverage`, builds the layout through placement
(`make place`), runs `signoff run --early` on the placed database, runs the
floorplan and scan check and shows that it fails on a layout with one feed
pin moved, runs the four-state reset simulation, and shifts patterns
through every scan chain of the placed database. It ends with a line
`N passed, N failed`. On this machine `.ci/run` on commit `52d8c6e`, with
`THREADS=4`, took 42 minutes, 34 of them in synthesis and
placement.

The sign-off command is

    make signoff

It builds the layout to GDS (`make gds`: placement, clock tree, global and
detailed routing, the ECO stage on the routed database, fillers and the
final views), builds the hand-off views (`make views`), runs `signoff run
signoff/eepp.toml --record` with every check in both modes and at every
corner, and then the project's own checks, which `signoff` does not make:

| Target                  | Check                                                             |
|-------------------------|-------------------------------------------------------------------|
| `make check-floorplan`  | outline, utilization, pins, macros, chains and layers (32 checks) |
| `make check-final`      | insertion delay, skew and port-register window at SS, TT and FF, SLVT share, extracted parasitics |
| `make scan-sim`         | shift through all nine chains of the final netlist                |
| `make reset-xcheck`     | four-state reset simulation in Icarus (review finding R7)         |
| `make pair-timing`      | two abutted copies, committed timing models and their early views against flat netlists of the build |

Each check has a deliberate fault beside it (`*-fault` targets and the
`[[fault]]` entries of `signoff/eepp.toml`). Items that are not met stand
in `signoff/pending` with their figures and causes.

`make views` writes the hand-off views from the final database into
`build/views`: the abstract LEF, the pin order, the Liberty models at SS,
TT and FF with their early views, the SDC of each mode, the netlist and
the SPEF. All but the netlist and the SPEF are also committed in `views/`,
and the sign-off run compares them with the ones just built. `make
views-commit` copies a new build there. The integration notes (section
Hand-off views) describe them.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make gds`, `make
views`, `make bench`, `make model`, `make vectors`, `make clean`. A stage
runs again only when the content of its inputs changes. `THREADS` (default
8) sets the threads of every layout stage, and runs repeat exactly at a
fixed count.
