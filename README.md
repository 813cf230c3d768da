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
(`make final` writes it with `flow/scripts/image.tcl`). The placed layout
of the same run is in [doc/images/placed.png](doc/images/placed.png).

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
| Pair timing against flat netlists    | within 15 ps           | setup within 5.3 ps, hold within 4.5 ps at SS, TT and FF | r12 | met |

The size is the open target. At `NUM_EVENTS` = 6, the lowest accepted
value, synthesis gives 85,494 cells against the planned 44,000; the
reasons are in [run r01](runs/r01_trial_synthesis.rst). The locked limits
give `cells = 100000`, which their comment calls a ceiling of twice the
planned 50,000, and the sign-off command reads it as the planned size
(`80346 cells (at most 1.5e+05), buffers and ties aside; 100000 planned`).
The target in this table stays the specification's, about 50,000 placed
cells, and it is missed.

Known weaknesses, as the runs found them:

- One control mutant survives (mutant 98: the core reset stuck at 0 in the
  lane table's capture gate enable, `rtl/eepp_lane_table.sv`); the
  control figure is 95% against 70%. No test kills it yet, and none may
  be able to: the gated register `entry` has no reset, so the reset term
  only loads it with the register file's read data during reset, and the
  pattern fetch sets `entry_valid` (reset to 0) only in the cycle that
  captures. This was read in the lane table, the pattern fetch and the
  top-level wiring to the whitening unit, not through the whitening unit's
  own use of `entry`, so the mutant is not shown to be equivalent.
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
them in synthesis and placement. Most of the placement time is spent in
the first timing-driven repair of global placement, which estimates the
parasitics of the scan enable and scan input nets (over 10,000 pins each)
again after every change to a scan flop.

The sign-off command is

    make signoff

It builds the layout to GDS (`make gds`: placement, clock tree, global and
detailed routing, the ECO stage on the routed database, fillers and the
final views), runs `signoff run signoff/eepp.toml --record` with every
check in both modes and at every corner, and then the project's own
checks, which `signoff` does not make:

| Target                  | Check                                                             |
|-------------------------|-------------------------------------------------------------------|
| `make check-floorplan`  | outline, utilization, pins, macros, chains and layers (26 checks) |
| `make check-final`      | insertion delay, skew and port-register window at SS, TT and FF, SLVT share, extracted parasitics |
| `make scan-sim`         | shift through all nine chains of the final netlist                |
| `make reset-xcheck`     | four-state reset simulation in Icarus (review finding R7)         |
| `make pair-timing`      | two abutted copies, timing models and their early views against flat netlists (`make views` first) |

Each check has a deliberate fault beside it (`*-fault` targets and the
`[[fault]]` entries of `signoff/eepp.toml`). Items that are not met stand
in `signoff/pending` with their figures and causes.

`make views` writes the hand-off views from the final database into
`build/views`: the abstract LEF, the pin order, the Liberty models at SS,
TT and FF with their early views, the SDC of each mode, the netlist and
the SPEF. The integration notes (section Hand-off views) describe them.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make gds`, `make
views`, `make bench`, `make model`, `make vectors`, `make clean`. A stage
runs again only when the content of its inputs changes. `THREADS` (default
8) sets the threads of every layout stage, and runs repeat exactly at a
fixed count.
