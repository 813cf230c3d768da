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

The picture shows the final database of release 1.0 (run r16), coloured by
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
Release 1.1 adds the counter ECO to this layout:
[doc/images/eco1_attempt14.png](doc/images/eco1_attempt14.png) shows its
new cells in red beside the counters (`make eco1-image`). From run r18's
final databases, both the routed picture above and this one were written
again equal byte for byte.

## Status

**Signed off, release 1.1.** Release 1.1 is commit `f41b0f0`, and it is
an ECO of release 1.0. Run r18, its release run, built both from a clean
clone into an empty build folder in one `make signoff` at `THREADS=8` and
`SIGNOFF_JOBS=8`, in 3 h 3 min: release 1.0 from synthesis to GDS, then
the counter ECO on its final database (86.8 min), each with its views,
its sign-off and the project's own checks. `signoff run --release` on
that build gave `SIGNOFF PASS eepp: 31 passed` and `SIGNOFF PASS
eepp_eco1: 32 passed`, and the own floorplan, final, scan, reset and pair
checks passed on both databases
([runs/r18_release11.rst](runs/r18_release11.rst)). The ECO added 1,364
cells, removed 236, moved and resized none, and rerouted 5,836 nets,
within the targets that the specification derives before routing
(section 14.3). Nothing stands in a pending list.

Release 1.1 changes the counter write from a clear to a subtraction
(specification, section 8.1): the counters take the write in the fetch
cycle of the access, with the paths from the access registers timed over
two cycles and checked by the RTL assertion `access_settled` (section
14.1). Its views are committed in `views/eco1/`, and the integration
notes say what changed for software.

Release 1.0 is commit `b3730ab` (run r16), and stays buildable: `make
gds` builds its database, `signoff/eepp.toml` signs it off with its
views in `views/`, and run r18 built it again with every figure of run
r16. Its RTL is frozen at commit `0aaef2f` (specification, section 12),
and the outline at 188.352 x 125.820 um (section 13.1) is the
`die_area_um2` goal of the locked limits.

## Targets and results

The table lists the targets of the specification against the measured
results of release 1.1, with the run that gave each figure; the record of
run r18 also gives release 1.0's figures beside them. Runs are
described in [runs/](runs/index.rst). Timing is the sign-off command's, on
the final database with extracted parasitics and propagated clocks; clock
figures are those of `make check-final` on the same database.

| Target                               | Limit                  | Measured, current design                  | Run   | Status |
|--------------------------------------|------------------------|-------------------------------------------|-------|--------|
| Throughput                           | 4.0 positions/cycle    | 4.0                                       | r18 bench | met |
| Block latency                        | at most 26 cycles      | 23                                        | r18 bench | met |
| Bench runs on RTL                    | all pass               | 16 of 16 items, with the counter tests    | r18   | met    |
| Gate-level runs                      | all pass               | 24 of 24 items (synthesis and final netlists) | r18 | met |
| Coverage, lines / branches           | 90%                    | 99.47% / 98.65%                           | r18   | met    |
| Mutants, all modules / control       | 85% / 70%              | 100% / 95% (survivor 98, section 11.1)    | r18   | met    |
| Setup, SS / TT / FF                  | slack ≥ 0              | 7.4 / 82.9 / 120.5 ps                     | r18   | met    |
| Hold, SS / TT / FF                   | slack ≥ 0              | 23.4 / 13.4 / 3.1 ps                      | r18   | met    |
| Clock insertion delay, SS / TT / FF  | at most 350 ps         | 316.7 / 255.9 / 226.2 ps                  | r18   | met    |
| Clock skew, SS / TT / FF             | at most 80 ps          | 57.0 / 52.6 / 51.9 ps                     | r18   | met    |
| West and east port registers         | within 40 ps           | 15.5 / 15.9 / 16.8 ps                     | r18   | met    |
| SLVT share                           | at most 28%            | 18.6% of the final cells                  | r18   | met    |
| Placed cells                         | about 89,000           | 88,238 after placement, 92,238 final after the ECO (synthesis of the patched RTL 91,378) | r18 | met |
| Outline                              | 1.5:1, 54% at floorplan | 188.352 x 125.820 um, 23,698.4 um2, 54.2% | r18  | met    |
| Pins, macros, chains, layers         | floorplan targets      | 32 of 32 checks pass                      | r18   | met    |
| Routing, DRC, LVS                    | no marker, no open     | 0 router markers; drc and lvs pass        | r18   | met    |
| Static IR drop, VDD / VSS            | 1.0% each of the 2%    | 0.81% / 0.89%                             | r18   | met    |
| Power, workload                      | no limit               | 57.8 mW                                   | r18   | reported |
| Crossings, equivalence, exceptions   | as the sign-off command judges | pass                              | r18   | met    |
| Two-cycle paths (section 11.2)       | assertion holds for every input | `coefficients_settled` and `access_settled` proved by k-induction; 3 faults fail | r19 | met |
| Four-state reset (R7)                | no unknown control output | 13,760 values, 0 unknown (patched RTL) | r18   | met    |
| Scan shift                           | 9 chains               | 8 x 1,349 to 1,350 and 79 flops, all pass | r18   | met    |
| Pair timing against flat netlists    | within 15 ps           | largest 2.3 ps setup, 1.7 ps hold (SS); 41 paths a corner pass | r18   | met    |
| ECO cells added / removed            | 1,284 to 1,401 / 236 (section 14.3) | 1,364 / 236                  | r18   | met    |
| ECO cells moved / resized            | 0 / 0                  | 0 / 0                                     | r18   | met    |
| ECO nets rerouted                    | at most 6,528          | 5,836                                     | r18   | met    |

The planned size was corrected from 50,000 to about 89,000 placed cells
(specification, section 12), with `NUM_EVENTS` at its lowest value of 6.

Known weaknesses:

- Control mutant 98 survives. The argument that it changes no output was
  made by reading the RTL and is not proved (specification, section 11.1).
- The proofs of the two-cycle paths (`make prove`) are made on the RTL,
  with the APB side and the register files' read data free in every cycle
  rather than modelled. They do not cover the netlist, which the sign-off
  command's equivalence check ties to the RTL (specification, section
  11.2).
- The clock balance pass does not always converge, because a bypass slows
  the siblings on the net above it (specification, section 13.5).
- The register files have a typical timing view only, so every path that
  touches them is an estimate at SS and FF (specification, section 10).
- Static IR drop is computed with ideal supplies at the M9 pin shapes
  (specification, section 13.4).
- The early views move only the clock-to-output tables, and their slew
  tables are the late ones (integration notes, section 6).
- The ECO's bench saturates only SECTORS and FRAMING. BLOCKS, CORRECTED
  and FAILED would need about 2.1 million core cycles, beyond the bench's
  time, and they share the counter logic of the two that are tested.
- The ECO's bench checks a write to a saturated counter that is still
  counting against a range of about 45 counts, not an exact value, and its
  read and write-back loop in the workload run sees no FRAMING events.
- In release 1.1 the margins left on release nets beside the ECO's new
  wires are small: hold at FF +3.1 ps on an LMS path (4.3 ps in release
  1.0) and the worst slew at SS 318 ps against 320 ps on an LMS scan
  input. The ECO holds release cells, so it cannot widen them.
- The ECO's repair rounds judge their split buffers on the extraction
  before the new nets are routed; in attempt 14 rounds 1 and 2 lost 15.9
  and 8.5 ps of their estimate once routed, and three rounds were needed.
- The config run's drain probes depend on where the two clocks stand when
  they start, so its counter checks keep the accesses and waits of
  release 1.0, and the new arithmetic checks are in the events run.

## Repository

| Folder      | Content                                                        |
|-------------|----------------------------------------------------------------|
| `rtl/`      | SystemVerilog RTL of release 1.0, one module per file, top module `eepp` |
| `eco/`      | the counter ECO of release 1.1: patch of RTL, bench and model, and its synthesis settings |
| `tb/`       | self-checking testbench, the SRAM behavioural models and the environment of the formal proofs |
| `model/`    | bit-exact reference model and its self-test                    |
| `tests/`    | generated vectors with their generator, and deliberate faults  |
| `flow/`     | constraints by mode, ORFS synthesis settings, Tcl flow stages  |
| `scripts/`  | cell count, floorplan, final, scan and pair checks, CI and sign-off steps |
| `mk/`       | make rules of the verification, scan and view checks           |
| `signoff/`  | sign-off configurations of release 1.0 and of the ECO, and the locked limits |
| `views/`    | hand-off abstract, timing models, pin order and SDC, generated by `make views` |
| `doc/`      | specification, interface, design review, integration notes     |
| `runs/`     | run table and records                                          |

## Tools

The project needs these tools, as installed on the build machine:

- `signoff`, the sign-off command, which judges every check of the design;
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with `read_slang`;
- Verilator and Icarus Verilog;
- SymbiYosys (`sby`, `yosys-smtbmc`) with the Yices solver (`yices-smt2`);
- KLayout, Python 3 and GNU make.

## Use

The test command, which CI runs on every landing, is

    make ci

It runs the model's self-test, compares the committed vectors with fresh
ones, and runs `signoff run signoff/eepp.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation,
the bench of the ECO's patched copy (`make eco-bench`, which runs `signoff
run signoff/eepp_eco1.toml --only lock,design,bench`) and the proofs of the
two-cycle paths with their faults (`make prove`) while it builds the
layout through placement
and scan stitching (`build/eepp/3_place.odb`, without the report and
picture of `make place`). On the placed database it then runs four steps
at once: `signoff run --early`, the floorplan and scan check, the same
check on a layout with one feed pin moved, which must fail, and a shift
of patterns through every scan chain. The steps share `CI_THREADS` cores,
by default all of the machine's. The run ends with the result and time of
each step and a line `N passed, N failed`. On this machine `.ci/run` on
commit `8cd30d4`, with `CI_THREADS=6` beside an ECO run, took 42 minutes
(10 passed, 0 failed), of which placement took 38. The eco-bench step took
50 s and ran beside placement. On the machine of run r18, `.ci/run` on
commit `f41b0f0` with an empty HOME, beside the first stages of that run,
took 1,269 s (21 min; 10 passed, 0 failed; placement 1,202 s, eco-bench
23 s). With the proofs, `.ci/run` on commit `e201484` with an empty HOME
(run r19), beside a copy of an 18 GB build folder and two short proof
runs, took 1,526 s (25 min; 11 passed, 0 failed; placement 1,437 s,
prove 109 s, which ended before placement did). On commit `b59d2f8`, with an
empty HOME and nothing beside it, it took 1,391 s (23 min; 11 passed, 0
failed; placement 1,312 s, prove 88 s). The record of run r16 gives the earlier CI
times ([runs/r16_release.rst](runs/r16_release.rst)).

The sign-off command is

    make signoff

It builds the layout to GDS (`make gds`: placement, clock tree, global and
detailed routing, two ECO rounds on the routed database, fillers and the
final views), builds the hand-off views (`make views`), runs `signoff run
signoff/eepp.toml --record` with every check in both modes and at every
corner, and then the project's own checks, which `signoff` does not make,
among them the proofs of `make prove` on both designs and their faults.
It fails when any step fails. From a clean clone, with the ECO below,
it took 3 h 3 min at `THREADS=8` and `SIGNOFF_JOBS=8` (run r18). With
the proofs added, run r20 passed its 21 steps in 74 min on a copy of run
r18's build folder, reusing every stage but the routed extraction and the
first ECO round, whose database came out equal to run r18's
([runs/r20_signoff_proofs.rst](runs/r20_signoff_proofs.rst)). The
release bars are then checked on the same build with

    signoff run signoff/eepp.toml --release --out build/signoff-release/eepp
    signoff run signoff/eepp_eco1.toml --release --out build/signoff-release/eepp_eco1

After release 1.0, `make signoff` goes on with the counter ECO: the
patched copy and its synthesis (`make eco-source`, `make eco-synth`), the
ECO stages on the release 1.0 database (`make eco1`: the list of release
nets that keep their wires, placement and repair of the new cones, their
routing, five repair rounds on the extraction and the fillers), its GDS
(`make eco1-gds`), its views into `build/eco1/views`, `signoff run
signoff/eepp_eco1.toml --record`, and the own checks on the ECO database
and the patched RTL. The release 1.0 sign-off and own checks run beside
the ECO's layout stages, and the ECO's sign-off beside its own checks;
`build/signoff-steps.txt` holds each step's verdict. The ECO's views
are written from the patched copy's constraints (`VIEWS_SDC_DIR`), which
add the two-cycle paths of the counter writes.

| Target                  | Check                                                             |
|-------------------------|-------------------------------------------------------------------|
| `make check-floorplan`  | outline, utilization, pins, macros, chains and layers (32 checks) |
| `make check-final`      | insertion delay, skew and port-register window at SS, TT and FF, SLVT share, extracted parasitics |
| `make scan-sim`         | shift through all nine chains of the final netlist                |
| `make reset-xcheck`     | four-state reset simulation in Icarus (review finding R7)         |
| `make bench-run`        | one bench run on the RTL in Verilator with assertions on (`BENCH_ROOT=build/eco1/src` for the patched copy); its faults make the assertions `coefficients_settled` and, on the patched copy, `access_settled` of the two-cycle paths fail |
| `make prove`            | proofs of the assertions `coefficients_settled` (release 1.0 and the ECO's copy) and `access_settled` (the ECO's copy) by k-induction, with a cover of each assertion's enable; `make prove-fault` runs the three faults on which they must fail (specification, section 11.2) |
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
views-commit` copies a new build there. The committed views in `views/`
are those of release 1.0, and runs r16 and r18 built them again equal;
those of release 1.1 are in `views/eco1/`, and run r18 built them again
equal. The integration notes
(section 6) describe them.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco`, `make final`, `make gds`, `make
views`, `make bench`, `make model`, `make vectors`, `make eco1-image`
(the picture of the counter ECO's area), `make clean`. A stage
runs again only when the content of its inputs changes, so a fresh
checkout reuses a build folder whose stages match it. `THREADS` (default
8) sets the threads of every layout stage, and runs repeat exactly at a
fixed count.
