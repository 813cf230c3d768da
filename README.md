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

The picture shows the final database of run r07, coloured by unit
(`make final` writes it with `flow/scripts/image.tcl`). The placed layout
of the same run is in [doc/images/placed.png](doc/images/placed.png).

The macro is **not signed off**. Run r07 went from synthesis to GDS with
the committed flow, and `make signoff` gave SIGNOFF FAIL on four checks,
which `signoff/pending` lists: 3,574 router markers at the register
files' pins, setup 2.7 ps short at SS on two endpoints, 30 scan-input
slews over the limit, and one fault that cannot be judged while the final
check fails. The floorplan on main now mirrors the register files (MY),
with a pin channel east of each, so that M4 tracks enter their pins. Run
r09 routed that floorplan in four capped iterations to 74 markers, none
at a macro, with setup WNS −17.7 ps at SS after global routing. It has
not reached the final stages or sign-off, so the r07 figures below come
from the old floorplan.

## Targets and results

The table lists the targets of the specification against the measured
results, with the run that gave each figure. Runs are described in
[runs/](runs/index.rst). The r07 figures come from `make signoff` on the
RTL and flow of commit `4356994`, with `DETAILED_ROUTE_END_ITER=6`. The RTL
has since changed once (run r08: the whitening unit forms the square of
the energy scale), which was taken through global routing only, with
setup WNS −10.6 ps at SS there against −33.2 ps in run r07.

| Target                               | Limit                  | Measured                                  | Run   | Status |
|--------------------------------------|------------------------|-------------------------------------------|-------|--------|
| Throughput                           | 4.0 positions/cycle    | 4.0                                       | r07 bench | met |
| Block latency                        | at most 26 cycles      | 23                                        | r07 bench | met |
| Bench runs, gate-level runs          | all pass               | 12 of 12 on RTL, 24 of 24 on both netlists | r07  | met    |
| Coverage, lines / branches           | 90%                    | 99.7% / 99.0%                             | r07   | met    |
| Mutants, all modules / control       | 85% / 70%              | 100% / 95%                                | r07   | met    |
| Setup, SS / TT / FF                  | slack ≥ 0              | −2.7 / 79.3 / 120.4 ps (TNS −4.6 ps)      | r07   | open   |
| Hold, SS / TT / FF                   | slack ≥ 0              | 22.3 / 12.0 / 3.6 ps                      | r07   | met    |
| Slew, capacitance, fanout            | Liberty and SDC limits | 30 scan inputs over 320 ps (worst 374.8)  | r07   | open   |
| Clock insertion delay, SS / TT / FF  | at most 350 ps         | 350.3 / 276.2 / 239.0 ps                  | r07   | open   |
| Clock skew, SS / TT / FF             | at most 80 ps          | 70.7 / 59.1 / 53.8 ps                     | r07   | met    |
| West and east port registers         | within 40 ps           | 11.0 / 10.7 / 10.9 ps                     | r07   | met    |
| SLVT share                           | at most 28%            | 20.7%                                     | r07   | met    |
| Placed cells                         | about 50,000           | 86,931 (synthesis 85,716)                 | r07   | open   |
| Outline                              | 1.5:1, 54% at floorplan | 184.896 x 123.120 um, 22,764 um2, 54.0% | r07   | met    |
| Pins, macros, chains, layers         | floorplan targets      | 26 of 26 checks pass (32 of 32 with the MY floorplan, r09) | r07, r09 | met |
| Routing                              | no marker, no open     | 3,574 markers at the register-file pins   | r07   | open   |
| DRC, LVS                             | clean                  | 0 judged markers, LVS pass                | r07   | met    |
| Static IR drop, VDD / VSS            | 2% per rail            | 0.78% / 1.01%                             | r07   | met    |
| Crossings, structure, equivalence    | listed and proved      | pass                                      | r07   | met    |
| Four-state reset (R7), scan shift    | no unknown; 9 chains   | 0 of 12,656 unknown; 9 chains, 10,477 flops | r07 | met    |
| Pair timing against flat netlists    | within 15 ps           | setup within 4.8 ps; hold 20.3 / 14.7 / 11.5 ps apart at SS / TT / FF | r07 | open |

The size is the other open item. At `NUM_EVENTS` = 6, the lowest accepted
value, synthesis gives 85,716 cells against the planned 44,000; the
reasons are in [run r01](runs/r01_trial_synthesis.rst).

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
ones, runs `signoff run signoff/eepp.toml --only
lock,design,bench,mutants,coverage`, builds the layout through placement
(`make place`), runs `signoff run --early` on the placed database, runs the
floorplan and scan check and shows that it fails on a layout with one feed
pin moved, runs the four-state reset simulation, and shifts patterns
through every scan chain of the placed database. It ends with a line
`N passed, N failed`. On this machine it takes about an hour, most of it in
synthesis and global placement.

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
| `make pair-timing`      | two abutted copies, timing models against flat netlists (`make views` first) |

Each check has a deliberate fault beside it (`*-fault` targets and the
`[[fault]]` entries of `signoff/eepp.toml`). Items that are not met stand
in `signoff/pending` with their figures and causes.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make gds`, `make
views`, `make bench`, `make model`, `make vectors`, `make clean`. A stage
runs again only when the content of its inputs changes. `THREADS` (default
8) sets the threads of every layout stage, and runs repeat exactly at a
fixed count.
