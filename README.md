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

![Placed layout, coloured by unit](doc/images/placed.png)

The macro is **not signed off**. The committed flow and CI reach placement,
and a trial of the clock tree and global routing stages (run r06) has no
overflow but misses setup at SS by 98 ps. Detailed routing and the full
sign-off run are the next work.

## Targets and results

The table lists the targets of the specification against the measured
results, with the run that gave each figure. Runs are described in
[runs/](runs/index.rst). Figures come from runs on the RTL and flow of commit `7832500`, on which `make ci` last passed from a clean checkout.

| Target                               | Limit              | Measured                 | Run          | Status |
|--------------------------------------|--------------------|--------------------------|--------------|--------|
| Throughput                           | 4.0 positions/cycle | 4.0                     | bench workload | met  |
| Block latency                        | at most 26 cycles  | 23                       | bench workload | met  |
| Bench runs against the model         | all pass           | 12 of 12                 | bench        | met    |
| Mutants, all modules / control       | 26 of 30 / 14 of 20 | 30 of 30 / 19 of 20     | mutants      | met    |
| Setup at SS, placed, ideal clocks    | WNS ≥ 0 (−45 ps at placement) | WNS −19.2 ps, TNS −254.9 ps | r05   | open   |
| Hold at FF, placed, ideal clocks     | 0                  | −4.6 ps                | r05          | open   |
| Placed cells                         | about 50,000       | 84,939                  | r05          | open   |
| SLVT share                           | at most 28%        | 16.2%                  | r05          | met    |
| Outline                              | 1.5:1, 54% at floorplan | 184.896 x 123.120 um, 54.0%     | r05          | met    |
| Pins, macros, chains, layers         | floorplan targets  | 26 of 26 checks pass     | r05          | met    |
| Clock insertion, skew, port window   | 350 ps, 80 ps, 40 ps | 333.4 ps, 48.9 ps, 7.4 ps at SS (placement parasitics) | r06 | open |
| Global routing overflow              | none               | none                     | r06          | met    |
| Setup at SS after global routing     | WNS ≥ 0            | WNS −97.7 ps, TNS −6,938.8 ps | r06     | open   |
| Detailed routing, DRC, LVS, antennas | clean              | not built yet            |              | open   |
| Static IR drop                       | 2% per rail        | not run yet              |              | open   |
| Pair timing against flat netlists    | within 15 ps       | not run yet              |              | open   |

The size is the main open item. At `NUM_EVENTS` = 6, the lowest accepted
value, synthesis gives 85,900 cells against the planned 44,000; the
reasons are in [run r01](runs/r01_trial_synthesis.rst).

## Repository

| Folder      | Content                                                        |
|-------------|----------------------------------------------------------------|
| `rtl/`      | SystemVerilog RTL, one module per file, top module `eepp`      |
| `tb/`       | self-checking testbench and the SRAM behavioural models        |
| `model/`    | bit-exact reference model and its self-test                    |
| `tests/`    | generated vectors with their generator, and deliberate faults  |
| `flow/`     | constraints by mode, ORFS synthesis settings, Tcl flow stages  |
| `scripts/`  | cell count, floorplan and scan check, CI steps                 |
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
