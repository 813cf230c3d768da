# Fernie-EEPP

Fernie-EEPP is the data-dependent noise-predictive error-event post-processor
of a perpendicular-recording read channel, hardened as an arrayable ASAP7
macro for 1.125 GHz. It takes the detector's samples and hard decisions four
positions per cycle, ranks the likely error events of each 64-position
parity block, and flips the best single event or pair that clears the
block's 2-bit parity syndrome, while its pattern tables adapt by LMS on the
corrected sequence. Four copies sit in the SoC, two abutted in a row per
actuator. The feed enters on the west edge and is repeated on the east edge
one cycle later, and corrected decisions leave on the north edge.

![Routed layout, coloured by unit](doc/images/routed.png)

The picture is the final database of release 1.0 (run r16), drawn by `make
final` with `flow/scripts/image.tcl` in the colours below. The register files
are the five plain blocks along the north edge, and the APB slave, the
synchronizers and the top-level clock, port and hold buffers are not coloured.

| Colour       | Unit                                          | Instance           |
|--------------|-----------------------------------------------|--------------------|
| green        | correlators                                   | `correlator_bank`  |
| yellow       | whitening and normalization                   | `whiten`           |
| cyan         | LMS adaptation                                | `lms`, `lms_error` |
| magenta      | syndrome, ranker, delay buffer and correction | `backend`          |
| red          | core registers, counters and handshake        | `core_regs`        |
| dark green   | reconvolution                                 | `reconv`           |
| dark magenta | pattern index and lane table reads            | `pattern_fetch`    |
| blue         | feed registers and sector framing             | `feed`             |

The placed layout of that run is in [placed.png](doc/images/placed.png).
The new cells of the counter ECO of release 1.1 are drawn in red in
[eco1_new_cells_release11.png](doc/images/eco1_new_cells_release11.png).
The compact derivative's routed layout (run r22) is in
[compact_routed.png](doc/images/compact_routed.png).

## Targets and results

The table gives the targets of the specification against the results of
each design ([run table](runs/index.rst)). Timing is the sign-off
command's and the clock figures are those of `make check-final`, both on the
final database with extracted parasitics and propagated clocks. Both meet
every limit, and the record of run r18 also gives release 1.0's figures.

| Target                                                     | Limit                                                                       | `eepp` release 1.1, run r18                                                                | `eepp_compact`, release 1.2, runs r22 and r25                         |
|------------------------------------------------------------|-----------------------------------------------------------------------------|--------------------------------------------------------------------------------------------|-----------------------------------------------------------------------|
| Throughput, block latency                                  | at least 4.0 positions/cycle, at most 26 cycles                             | 4.0, 23 cycles                                                                             | 4.0, 23 cycles                                                        |
| Bench on RTL, gate-level runs                              | all pass                                                                    | 16 of 16 items with the counter tests, 24 of 24 items (synthesis and final netlists)       | 16 of 16 items, 24 of 24 items (synthesis and final netlists)         |
| Coverage, lines / branches                                 | 90%                                                                         | 99.47% / 98.65%                                                                            | 99.47% / 98.65%                                                       |
| Mutants, all modules / control                             | 85% / 70%                                                                   | 100% / 95% (survivor 98, section 11.1)                                                     | 100% / 95% (survivor 98, section 11.1)                                |
| Setup, SS / TT / FF                                        | slack ≥ 0                                                                   | 7.4 / 82.9 / 120.5 ps                                                                      | 11.4 / 91.5 / 130.7 ps                                                |
| Hold, SS / TT / FF                                         | slack ≥ 0                                                                   | 23.4 / 13.4 / 3.1 ps                                                                       | 24.5 / 13.6 / 2.7 ps                                                  |
| Clock insertion delay, SS / TT / FF                        | at most 350 ps                                                              | 316.7 / 255.9 / 226.2 ps                                                                   | 303.3 / 244.5 / 215.5 ps                                              |
| Clock skew, SS / TT / FF                                   | at most 80 ps                                                               | 57.0 / 52.6 / 51.9 ps                                                                      | 55.4 / 47.9 / 45.7 ps                                                 |
| West and east port registers                               | within 40 ps                                                                | 15.5 / 15.9 / 16.8 ps                                                                      | 18.9 / 17.1 / 16.6 ps                                                 |
| SLVT share                                                 | at most 28%                                                                 | 18.6% of the final cells                                                                   | 18.0% of the final cells                                              |
| Placed cells                                               | about 89,000, corrected from 50,000 (section 12)                            | 88,238 placed, 92,238 final after the ECO (91,378 synthesized from the patched RTL)        | 89,152 placed, 91,988 final (91,378 synthesized from the patched RTL) |
| Outline                                                    | 1.5:1, 54% at floorplan, die at most 23,700 um2 (`eepp_compact` 61.1%, 21,300 um2) | 188.352 x 125.820 um, 23,698.4 um2, 54.2%                                                  | 177.984 x 119.070 um, 21,192.6 um2, 61.1%                             |
| Pins, macros, chains, layers                               | floorplan targets                                                           | 32 of 32 checks pass                                                                       | 32 of 32 checks pass                                                  |
| Routing, DRC, LVS                                          | no marker, no open                                                          | 0 router markers, drc and lvs pass                                                         | 0 router markers, drc and lvs pass                                    |
| Static IR drop, VDD / VSS                                  | 1.0% each of the 2%                                                         | 0.81% / 0.89%                                                                              | 0.77% / 0.86%                                                         |
| Power, workload                                            | no limit                                                                    | 57.8 mW                                                                                    | 57.8 mW                                                               |
| Crossings, equivalence, exceptions                         | as the sign-off command judges                                              | pass                                                                                       | pass                                                                  |
| Two-cycle paths (section 11.2)                             | assertion holds for every input                                             | `coefficients_settled` and `access_settled` proved by k-induction, 3 faults fail (run r19) | both proved by k-induction (patched RTL, as release 1.1)              |
| Four-state reset (R7)                                      | no unknown control output                                                   | 13,760 values, 0 unknown (patched RTL)                                                     | no unknown control output (patched RTL)                               |
| Scan shift                                                 | 9 chains                                                                    | 8 x 1,349 to 1,350 and 79 flops, all pass                                                  | 8 x 1,349 to 1,350 and 79 flops, all pass                             |
| Pair timing against flat netlists                          | within 15 ps                                                                | largest 2.3 ps setup, 1.7 ps hold (SS), 41 paths a corner pass                             | largest 2.3 ps setup, 1.7 ps hold (SS), 41 paths a corner pass        |
| ECO cells added / removed / moved / resized, nets rerouted | 1,284 to 1,401 / 236 / 0 / 0, at most 6,528 (section 14.3)                  | 1,364 / 236 / 0 / 0, 5,836                                                                 | not an ECO                                                            |

## Status

**Release 1.1 is signed off by run r18.** It is commit `f41b0f0`, an ECO of
release 1.0 in which a counter write subtracts in place of clearing
(specification, section 8.1). Run r18 built both from a clean clone in one
`make signoff`, and `signoff run --release` gave `SIGNOFF PASS eepp: 31
passed` and `SIGNOFF PASS eepp_eco1: 32 passed`, with the own checks passed
on both databases. The views of release 1.1 are in `views/eco1/`, and the
integration notes say what changed for software. Release 1.0 is commit
`b3730ab` (run r16), with its RTL frozen at `0aaef2f` (section 12) and its
views in `views/`, and `make gds` still builds it. No item stands in
`signoff/pending`.

**Release 1.2 is signed off on a build but not yet released.** It adds
`eepp_compact` (section 15), a copy of the macro on a die 10.6% smaller
(21,192.6 um2 against the goal of at most 21,300 um2), with the same clock
of 889 ps at SS, the same port budgets and limits and the function of
release 1.1. It lays out the ECO's patched copy in `build/compact` with
the stage scripts of the macro and its own settings
(`flow/settings/compact.tcl`), and its views are in `views/compact/`. In
run r25, at commit `4841fff`, one build from a clean clone of all three
designs gave `SIGNOFF PASS eepp: 31 passed`, `SIGNOFF PASS eepp_eco1: 32
passed` and `SIGNOFF PASS eepp_compact: 31 passed` with `--release`, and
every own check passed on it. That build needed three `make signoff`
runs, because the machine ran out of memory twice in the ECO's detailed
routing before the sign-off runs were made to take turns, so the one
uninterrupted `make signoff` from an empty folder that a release needs
is still to run. Every database of the build equals that of runs r18 and
r22 byte for byte.

Known weaknesses:

- Control mutant 98 survives. That it changes no output was argued by
  reading the RTL and is not proved (specification, section 11.1).
- The proofs of the two-cycle paths are made on the RTL, not the netlist,
  with the APB side and the register files' read data free in every cycle
  rather than modelled (section 11.2).
- The clock balance pass does not always converge, because a bypass slows
  the siblings on the net above it (section 13.5).
- The register files have a typical timing view only, so every path that
  touches them is an estimate at SS and FF (section 10).
- Static IR drop is computed with ideal supplies at the M9 pin shapes
  (section 13.4).
- The early views move only the clock-to-output tables, and their slew
  tables are the late ones (integration notes, section 6).
- The ECO's bench saturates only SECTORS and FRAMING. BLOCKS, CORRECTED and
  FAILED would need about 2.1 million core cycles, beyond the bench's time,
  and they share the counter logic of the two that are tested.
- The ECO's bench checks a write to a saturated counter that is still
  counting against a range of about 45 counts, not an exact value, and its
  read and write-back loop in the workload run sees no FRAMING events.
- The margins on release nets beside the ECO's new wires are small. Hold at
  FF is +3.1 ps on an LMS path (4.3 ps in release 1.0), and the worst slew
  at SS is 318 ps against 320 ps on an LMS scan input. The ECO holds
  release cells, so it cannot widen them.
- The repair rounds judge their split buffers on the extraction before the
  new nets are routed. In attempt 14 (run r17) rounds 1 and 2 lost 15.9 and
  8.5 ps of their estimate once routed, and three rounds were needed.
- The derivative's hold margin at FF is 2.7 ps, on a path from
  `lms_error` into `lms` (run r22), about as small as release 1.1's.
- The IR estimate of section 15.3 scaled the register files' share of the
  drop with the cell density, and the voltage maps show that it does not:
  the worst point of both designs is a register file pin. How much of the
  derivative's lower figure comes from the M8 straps' new place relative
  to the register files was not isolated by a run.
- `make signoff` with the three designs has not run uninterrupted from
  an empty folder, so its wall time and its memory peak are not measured.
  With the sign-off runs taking turns, its ECO part peaked at 41.2 GB of
  the 48 GB (run r25).
- The config run's drain probes depend on where the two clocks stand when
  they start, so its counter checks keep the accesses and waits of release
  1.0, and the new arithmetic checks are in the events run.

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the machine's sign-off command, which is the project's sign-off
  and judges every check of the design;
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with `read_slang`;
- Verilator, Icarus Verilog, KLayout, Python 3 and GNU make;
- SymbiYosys (`sby`, `yosys-smtbmc`) with the Yices solver (`yices-smt2`).

## Commands

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs `make model`, `vectors`, `bench`, `reset-xcheck`, `repair-bench`
and `prove` beside the layout build to `build/eepp/3_place.odb`, then the
early sign-off, the floorplan check, its fault and the scan shift on that
database. `bench` and `reset-xcheck` run on the release 1.0 RTL,
`repair-bench` runs the bench of the repaired copy, and the placement is
release 1.0's, which uses the same stage scripts and settings as
`eepp_full`. The steps and their times by commit are in the record of the
[CI times](runs/ci_times.rst).

The sign-off command is

    make signoff

It synthesizes the repaired copy once and builds its two layouts side by
side, `eepp_full` at `FULL_THREADS` (8) and `eepp_compact` at
`COMPACT_THREADS` (7), each to GDS with its views. It then runs `signoff
run`, whose record check compares the figures with `runs/signoff.csv`,
and the own checks on both, and writes each step's verdict to
`build/signoff-steps.txt`. It fails when any step fails. The two sign-off
runs take turns on a lock (`build/signoff.lock`), since two of them beside
a detailed router used all of the machine's 48 GB in run r25.
@@WALL@@ The release bars are then checked on the same build with

    signoff run signoff/eepp_full.toml --release --out build/signoff-release/eepp_full
    signoff run signoff/eepp_compact.toml --release --out build/signoff-release/eepp_compact

Releases 1.0 and 1.1 are not built by `make signoff`. Their sign-off
configurations (`signoff/eepp.toml`, `signoff/eepp_eco1.toml`), the counter
ECO's scripts (`mk/eco.mk`, `flow/scripts/eco_*.tcl`, `scripts/eco_*.py`)
and its patch stay in the tree, outside `make signoff` and CI. `make
signoff` at commit `f41b0f0` builds and signs off both (run r18), and
`make gds`, `make views` and `make eco1-gds` still build them here.

The own checks are these targets, each with a deliberate fault beside it
(`*-fault` targets and the `[[fault]]` entries of the sign-off
configurations). Without a prefix they read release 1.0's databases. The
checks of the two layouts of the repaired copy are the same targets with
the prefix `full-` or `compact-` (for example `make full-check-final`),
on their own databases.

| Target                 | Check                                                                                                                                                                                 |
|------------------------|---------------------------------------------------------------------------------------------------------------------------------------------------------------------------------------|
| `make check-floorplan` | outline, utilization, pins, macros, chains and layers (32 checks)                                                                                                                     |
| `make check-final`     | insertion delay, skew and port-register window at SS, TT and FF, SLVT share, extracted parasitics                                                                                     |
| `make scan-sim`        | shift through all nine chains of the final netlist                                                                                                                                    |
| `make reset-xcheck`    | four-state reset simulation in Icarus (review finding R7)                                                                                                                             |
| `make bench-run`       | one bench run in Verilator with assertions on (`BENCH_ROOT=build/repair/src` for the repaired copy), whose faults fail `coefficients_settled` and, on the copy, `access_settled` |
| `make prove`           | k-induction proofs of `coefficients_settled` and `access_settled`, and their faults (`make prove-fault`)                                                                              |
| `make pair-timing`     | two abutted copies, committed timing models and early views against flat netlists                                                                                                     |

Other targets are `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`,
`eco`, `final`, `gds`, `views`, `views-commit`, `repair-source`,
`repair-synth`, `repair-bench`, `eco-source`, `eco-synth`, `eco1`,
`eco1-gds`, `eco1-image`, `bench`, `model`, `vectors`, `clean`, and for
each layout of the repaired copy `full-` or `compact-` with `floorplan`,
`place`, `cts`, `grt`, `congestion`, `route`, `gds`, `views` and
`views-commit`. A stage runs again only when the content of its inputs
changes, so a fresh checkout reuses a build folder whose stages match it.
`THREADS` (default 8) sets the threads of every layout stage, and runs
repeat exactly at a fixed count. CI builds only release 1.0's placement,
which already takes most of its 25 minutes, so the placements of the two
layouts of the repaired copy are left out of CI.
