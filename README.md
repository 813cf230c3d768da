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

![Routed layout of eepp_full, coloured by unit](doc/images/full_routed.png)

The picture is the final database of `eepp_full`, the macro of release 1.2
(run r26), drawn by `make final` with `flow/scripts/image.tcl` in the
colours below. The register files are the five plain blocks along the
north edge, and the APB slave, the synchronizers and the top-level clock,
port and hold buffers are not coloured.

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

The compact derivative's routed layout (run r26) is in
[compact_routed.png](doc/images/compact_routed.png). Release 1.0's routed
and placed layouts (run r16) are in [routed.png](doc/images/routed.png) and
[placed.png](doc/images/placed.png), and the new cells of the counter ECO
of release 1.1 are drawn in red in
[eco1_new_cells_release11.png](doc/images/eco1_new_cells_release11.png).

## Targets and results

The table gives the targets of the specification against the results of
the two designs of release 1.2 ([run table](runs/index.rst)). Timing is
the sign-off command's and the clock figures are those of the final
checks (`make full-check-final`, `make compact-check-final`), both on the
final database with extracted parasitics and propagated clocks. Both meet
every limit. The figures of releases 1.0 and 1.1 are in the record of run
r18.

| Target                              | Limit                                                                | `eepp_full`, release 1.2, run r26                                | `eepp_compact`, release 1.2, run r26                             |
|-------------------------------------|----------------------------------------------------------------------|------------------------------------------------------------------|------------------------------------------------------------------|
| Throughput, block latency           | at least 4.0 positions/cycle, at most 26 cycles                      | 4.0, 23 cycles                                                   | 4.0, 23 cycles                                                   |
| Bench on RTL, gate-level runs       | all pass                                                             | 16 of 16 items, 24 of 24 items (synthesis and final)             | 16 of 16 items, 24 of 24 items (synthesis and final)             |
| Coverage, lines / branches          | 90%                                                                  | 99.48% / 98.68%                                                  | 99.48% / 98.68%                                                  |
| Mutants, all modules / control      | 85% / 70%                                                            | 100% / 95% (survivor 97, section 11.1)                           | 100% / 95% (survivor 97, section 11.1)                           |
| Setup, SS / TT / FF                 | slack ≥ 0                                                            | 12.0 / 94.6 / 129.4 ps                                           | 9.8 / 86.4 / 125.6 ps                                            |
| Hold, SS / TT / FF                  | slack ≥ 0                                                            | 25.9 / 12.8 / 5.0 ps                                             | 21.7 / 11.3 / 4.2 ps                                             |
| Clock insertion delay, SS / TT / FF | at most 350 ps                                                       | 328.0 / 263.2 / 230.6 ps                                         | 299.1 / 239.2 / 209.7 ps                                         |
| Clock skew, SS / TT / FF            | at most 80 ps                                                        | 78.6 / 63.7 / 56.7 ps                                            | 52.9 / 46.7 / 44.5 ps                                            |
| West and east port registers        | within 40 ps                                                         | 13.8 / 11.5 / 10.8 ps                                            | 11.3 / 11.0 / 11.5 ps                                            |
| SLVT share                          | at most 28%                                                          | 18.8% of the final cells                                         | 18.3% of the final cells                                         |
| Placed cells                        | about 89,000, corrected from 50,000 (section 12)                     | 89,651 placed, 92,370 final (91,838 synthesized)                 | 89,500 placed, 92,224 final (91,838 synthesized)                 |
| Outline                             | 1.5:1, 54% at floorplan, die at most 23,700 um2 (compact 21,300 um2) | 188.352 x 125.820 um, 23,698.4 um2, 54.8%                        | 177.984 x 119.070 um, 21,192.6 um2, 61.4%                        |
| Pins, macros, chains, layers        | floorplan targets                                                    | 32 of 32 checks pass                                             | 32 of 32 checks pass                                             |
| Routing, DRC, LVS                   | no marker, no open                                                   | 0 router markers, drc and lvs pass                               | 0 router markers, drc and lvs pass                               |
| Static IR drop, VDD / VSS           | 1.0% each of the 2%                                                  | 0.81% / 0.89%                                                    | 0.77% / 0.86%                                                    |
| Power, workload                     | no limit                                                             | 57.9 mW                                                          | 57.7 mW                                                          |
| Crossings, equivalence, exceptions  | as the sign-off command judges                                       | pass                                                             | pass                                                             |
| Two-cycle paths (section 11.2)      | assertion holds for every input                                      | both proved by k-induction on the repaired RTL                   | both proved by k-induction on the repaired RTL                   |
| Four-state reset (R7)               | no unknown control output                                            | 13,760 values, 0 unknown (repaired RTL)                          | 13,760 values, 0 unknown (repaired RTL)                          |
| Scan shift                          | 9 chains                                                             | 8 x 1,350 and 82 flops, all pass                                 | 8 x 1,350 and 82 flops, all pass                                 |
| Pair timing against flat netlists   | within 15 ps                                                         | largest +3.8 ps setup, −3.2 ps hold (SS), 41 paths a corner pass | largest +4.6 ps setup, −3.9 ps hold (SS), 41 paths a corner pass |

## Status

**Release 1.2 is signed off by run r26.** It is commit `1d01017`. It
repairs the handshake of a core reset with the APB side, which missed a
core reset of two to four `clk` cycles early in an access, so that a write
could be made after the reset (specification, sections 3.1 and 16). The
repair is a second patch after the counter patch of release 1.1
(`eco/core_reset_notice.patch`), and the repaired copy is laid out from
synthesis twice:

- `eepp_full`, on the outline, pins, pin order and settings of release
  1.0, so it replaces release 1.0 or 1.1 in the same place (its LEF and
  pin order equal release 1.0's). Its views are in `views/full/`.
- `eepp_compact`, the derivative on a die 10.6% smaller (21,192.6 um2
  against the goal of at most 21,300 um2, section 15), with the same
  clock, port budgets and limits. Its views are in `views/compact/`.

In run r26 `signoff run --release` gave `SIGNOFF PASS eepp_full: 31
passed` and `SIGNOFF PASS eepp_compact: 31 passed` on the development
build. In run r27 one `make signoff` from a clean clone with an empty
build folder passed all 27 steps in 2 h 5 min, both sign-off runs and the
ten own checks of each layout among them, and `--release` then gave
`SIGNOFF PASS eepp_full: 31 passed` and `SIGNOFF PASS eepp_compact: 31
passed` on that build. Its `eepp_full` databases equal the development
build's byte for byte. The compact databases from the tree stage on
differ from them in 55 to 99 bytes, while the DEF written from each is
equal, and so are the final netlists and pictures. The
integration notes say what changed for software. No item stands in
`signoff/pending`.

Release 1.1 is commit `f41b0f0` (run r18), an ECO of release 1.0 in which
a counter write subtracts in place of clearing (section 8.1), with its
views in `views/eco1/`. Release 1.0 is commit `b3730ab` (run r16), with
its RTL frozen at `0aaef2f` (section 12) and its views in `views/`. Both
lack the reset notice.

Known weaknesses:

- Control mutant 97 survives (number 98 in releases 1.0 and 1.1). That it
  changes no output was argued by reading the RTL and is not proved
  (specification, section 11.1).
- The proofs of the two-cycle paths are made on the RTL, not the netlist,
  with the APB side and the register files' read data free in every cycle
  rather than modelled (section 11.2).
- The bench judges an OKAY completion after a core reset by time, from the
  ports: the bound of section 3.1 rests on the synchronizer depths of the
  RTL, and the sweep runs at one APB phase in the bench (eleven other
  phases were tried once outside it, in run r26).
- A core reset with `apb_clk` stopped, a second core reset during the
  notice handshake and an APB reset during it are simulated by `make
  reset-handshake` in CI, outside the sign-off bench: on the RTL only,
  with the core idle and ID reads alone, so no write across these resets
  is checked. Section 3.2 gives no bound for an APB reset during the
  handshake, so that group checks only that the handshake ends within 20
  `clk` and 20 `apb_clk` cycles of the APB reset's release (run r27).
- The older `reset_access` check that an OKAY is served before the reset
  uses a bound of 3 `clk` and 5 `apb_clk` periods after `rst_n` falls,
  looser than the exact bound, and its resets are released on an
  `apb_clk` edge, so on the unrepaired copy only the new sweep fails.
- The clock balance pass does not always converge, because a bypass slows
  the siblings on the net above it (section 13.5).
- On `eepp_full` the skew at SS is 78.6 ps against the 80 ps limit (run
  r26), and 58.7 ps at the tree stage. The early end is the lane tables'
  read captures, which the tree stage clocks early on purpose. The late
  end is the registers of LMS entry 14, whose gated subtree slows by more
  than the others' at first routing, for a reason not found (run r27).
- The compact layout's databases from the tree stage on are not
  reproduced byte for byte (55 to 99 bytes differ), although the DEF
  written from them is; the cause was not found (run r27).
- The register files have a typical timing view only, so every path that
  touches them is an estimate at SS and FF (section 10).
- Static IR drop is computed with ideal supplies at the M9 pin shapes
  (section 13.4).
- The early views move only the clock-to-output tables, and their slew
  tables are the late ones (integration notes, section 6).
- The bench saturates only SECTORS and FRAMING. BLOCKS, CORRECTED and
  FAILED would need about 2.1 million core cycles, beyond the bench's time,
  and they share the counter logic of the two that are tested.
- The bench checks a write to a saturated counter that is still counting
  against a range of about 45 counts, not an exact value, and its read and
  write-back loop in the workload run sees no FRAMING events.
- The config run's drain probes depend on where the two clocks stand when
  they start, so its counter checks keep the accesses and waits of release
  1.0, and the new arithmetic checks are in the events run.
- Hold margins at FF are small on both designs: +5.0 ps on `eepp_full`, on a
  scan path from `core_regs` into `lms`, and +4.2 ps on `eepp_compact`
  (run r26).
- The IR estimate of section 15.3 scaled the register files' share of the
  drop with the cell density, and the voltage maps show that it does not:
  the worst point of both designs is a register file pin. How much of the
  derivative's lower figure comes from the M8 straps' place relative to
  the register files was not isolated by a run.
- The memory peak of `make signoff` (38.1 GB of 47 GB in run r27) was
  sampled every 20 s, so a shorter peak may be higher. Nothing else
  should run beside it.
- In release 1.1 the margins on release nets beside the ECO's new wires
  are small: hold at FF is +3.1 ps on an LMS path and the worst slew at SS
  is 318 ps against 320 ps on an LMS scan input (run r18).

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

It runs `make model`, `vectors`, `bench`, `reset-xcheck`, `repair-bench`,
`prove` and `reset-handshake` with its faults beside the layout build to
`build/eepp/3_place.odb`, then the
early sign-off, the floorplan check, its fault and the scan shift on that
database. `bench` and `reset-xcheck` run on the release 1.0 RTL,
`repair-bench` and `reset-handshake` run on the repaired copy, and the placement is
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
a detailed router used all of the machine's 48 GB in run r25. From an
empty build folder it took 2 h 5 min on the build machine's 15 cores in
run r27, with up to 38.1 GB in use. The release bars are then checked on
the same build with

    signoff run signoff/eepp_full.toml --release --out build/signoff-release/eepp_full
    signoff run signoff/eepp_compact.toml --release --out build/signoff-release/eepp_compact

Releases 1.0 and 1.1 are not built by `make signoff`. Their sign-off
configurations (`signoff/eepp.toml`, `signoff/eepp_eco1.toml`), the counter
ECO's scripts (`mk/eco.mk`, `flow/scripts/eco_*.tcl`, `scripts/eco_*.py`)
and its patch stay in the tree, outside `make signoff` and CI. `make
signoff` at commit `f41b0f0` builds and signs off both (run r18).
`make gds`, `make views` and `make eco1-gds` still build them here, but
the routed-database rounds now also test slew (specification, section
16.2), so a database built here may differ from release 1.0's, and that
commit stays the reference.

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
| `make reset-handshake` | core reset notice on the repaired copy in Icarus, over 108 cases: with `apb_clk` stopped, with a second core reset and with an APB reset during the handshake (`make reset-handshake-fault`, three faults) |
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
