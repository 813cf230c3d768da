#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Chains and clocks of the specification
# ----------------------------------------------------------------------------

CHAIN_CLOCKS = ["clk"] * 8 + ["apb_clk"]
CLOCK_BITS = {"clk": 9, "apb_clk": 10}

# ----------------------------------------------------------------------------
# Pattern sizes
# ----------------------------------------------------------------------------

# Every candidate delay is judged on at least this many shifted bits, so a
# chance match of random data is out of reach.
COMPARE_BITS = 256
FLUSH_MARGIN = 64
MAX_STEPS = 16384

# Cell libraries, as the flow loads them. Cell functions do not depend on
# the corner, and the typical views are read.
LIBRARY_GROUPS = {
    "AO": "211120.lib.gz",
    "OA": "211120.lib.gz",
    "SIMPLE": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "SEQ": "220123.lib",
}
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

TIMEOUTS = {"openroad": 900, "yosys": 600, "verilator": 2400, "simulation": 900}


class CheckError(Exception):
    pass


def run(name, command, log_path, env=None):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUTS[name])
        except subprocess.TimeoutExpired:
            raise CheckError(f"{name} timed out after {TIMEOUTS[name]} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"{name} exited with {result.returncode}, see {log_path}")
    print(f"{name:<11} {time.time() - start:6.1f} s")


# ============================================================================
# Chains traced in the database, and the netlist
# ============================================================================

def trace_database(odb, build):
    for name in ("chains.txt", "eepp.v"):
        if os.path.exists(os.path.join(build, name)):
            os.remove(os.path.join(build, name))

    env = dict(os.environ, SCAN_ODB=odb, SCAN_DIR=build)
    run("openroad", [os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-no_splash",
                     "scripts/scan_netlist.tcl"], os.path.join(build, "openroad.log"), env)

    flop_total = None
    chains = []
    with open(os.path.join(build, "chains.txt")) as report:
        for line in report:
            fields = line.split()
            if fields[:1] == ["flops"]:
                flop_total = int(fields[1])
            elif fields[:1] == ["chain"]:
                chains.append({"index": int(fields[1]), "length": int(fields[2]), "links": int(fields[3]),
                               "status": fields[4]})
    if flop_total is None:
        raise CheckError("chains.txt holds no flop count")
    return flop_total, chains


# ============================================================================
# Cell models
# ============================================================================

def netlist_masters(netlist):
    defined = set()
    used = set()
    instance = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(netlist) as source:
        for line in source:
            if line.startswith("module "):
                defined.add(line.split()[1].split("(")[0])
                continue
            match = instance.match(line)
            if match:
                used.add(match.group(1))
    return used - defined


def split_modules(text):
    modules = {}
    for match in re.finditer(r"^module\s+([\w$]+)\s*\(.*?^endmodule\s*$", text, re.M | re.S):
        modules[match.group(1)] = match.group(0)
    return modules


def build_models(masters, build):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")

    cells = sorted(master for master in masters if re.search(r"_ASAP7_75t_(L|SL|R)$", master))
    clock_gates = [cell for cell in cells if cell.startswith("ICG")]
    memories = sorted(master for master in masters if master.startswith("fakeregfile_"))
    unknown = sorted(masters - set(cells) - set(memories))
    if unknown:
        raise CheckError("no model for " + ", ".join(unknown))

    libraries = []
    for flavour in sorted({cell.rsplit("_", 1)[1] for cell in cells}):
        for group, release in LIBRARY_GROUPS.items():
            path = os.path.join(library_dir, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_{release}")
            if not os.path.exists(path):
                raise CheckError(f"missing Liberty file {path}")
            libraries.append(path)

    # Cells without a function, such as the ICG state table, come out empty
    # and are replaced below.
    all_cells = os.path.join(build, "liberty_cells.v")
    if os.path.exists(all_cells):
        os.remove(all_cells)
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in libraries)
    script += f"write_verilog -noattr {all_cells}\n"
    script_path = os.path.join(build, "liberty_cells.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    run("yosys", ["yosys", "-q", "-s", script_path], os.path.join(build, "yosys.log"))

    with open(all_cells) as handle:
        modules = split_modules(handle.read())
    missing = [cell for cell in cells if cell not in modules and cell not in clock_gates]
    if missing:
        raise CheckError("Liberty gives no model for " + ", ".join(missing))

    models = os.path.join(build, "cells.v")
    with open(models, "w") as handle:
        for cell in cells:
            if cell in clock_gates:
                handle.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                             f"  asap7_clock_gate model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                             f"endmodule\n\n")
            else:
                handle.write(modules[cell] + "\n\n")

    sources = [models, os.path.join(ROOT, "tb", "models", "asap7_clock_gate.sv")]
    for memory in memories:
        path = os.path.join(ROOT, "tb", "models", memory + ".sv")
        if not os.path.exists(path):
            raise CheckError(f"no behavioural model {path}")
        sources.append(path)
    return sources, len(cells), len(clock_gates)


# ============================================================================
# Shift schedule
# ============================================================================

def make_schedule(chain_count, pulses, seed):
    generator = random.Random(seed)
    flush = (pulses - COMPARE_BITS) // 2 + FLUSH_MARGIN

    # Each chain starts with 0011 repeated over its whole length, so every
    # flop holds both values and makes both transitions, then random bits.
    patterns = []
    for chain in range(chain_count):
        bits = [((index + chain) >> 1) & 1 for index in range(flush)]
        bits += [generator.getrandbits(1) for _ in range(pulses - flush)]
        patterns.append(bits)

    # Steps pulse both clocks or only one, so a chain that shifts on the
    # wrong clock, or on both, loses its pattern.
    steps = []
    counts = {"clk": 0, "apb_clk": 0}
    while min(counts.values()) < pulses:
        draw = generator.random()
        pulsed = {"clk": draw < 0.8, "apb_clk": draw >= 0.2}
        word = 0
        for clock, bit in CLOCK_BITS.items():
            if pulsed[clock]:
                word |= 1 << bit
        for chain in range(chain_count):
            clock = CHAIN_CLOCKS[chain]
            if pulsed[clock] and counts[clock] < pulses:
                value = patterns[chain][counts[clock]]
            else:
                value = generator.getrandbits(1)
            word |= value << chain
        for clock in counts:
            if pulsed[clock]:
                counts[clock] += 1
        steps.append(word)
    return steps


# ============================================================================
# Verilator build and run
# ============================================================================

def simulate(sources, netlist, build, steps, jobs, seed):
    schedule_path = os.path.join(build, "schedule.hex")
    record_path = os.path.join(build, "record.hex")
    with open(schedule_path, "w") as handle:
        for word in steps:
            handle.write(f"{word:03x}\n")
    if os.path.exists(record_path):
        os.remove(record_path)

    object_dir = os.path.join(build, "verilator")
    shutil.rmtree(object_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "eepp_scan_tb",
               "--Mdir", object_dir, "-j", str(jobs), "--build-jobs", str(jobs),
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-CFLAGS", "-O1",
               os.path.join(ROOT, "tb", "eepp_scan_tb.sv"), netlist] + sources
    run("verilator", command, os.path.join(build, "verilator.log"))

    # Flops start from random values, as a tester finds them at power-up.
    command = [os.path.join(object_dir, "Veepp_scan_tb"), f"+schedule={schedule_path}",
               f"+record={record_path}", f"+steps={len(steps)}",
               f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    log_path = os.path.join(build, "simulation.log")
    run("simulation", command, log_path)
    with open(log_path) as handle:
        if f"SHIFT DONE {len(steps)} steps" not in handle.read():
            raise CheckError(f"simulation did not finish its steps, see {log_path}")

    records = []
    with open(record_path) as handle:
        for line in handle:
            try:
                records.append(int(line, 16))
            except ValueError:
                raise CheckError(f"unreadable scan_out record '{line.strip()}' in {record_path}")
    if len(records) != len(steps):
        raise CheckError(f"{len(records)} records for {len(steps)} steps")
    return records


# ============================================================================
# Delay and polarity of every chain
# ============================================================================

def as_integer(bits):
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return value


# A match is {source chain, clock, delay, inverted} such that scan_out of
# the chain equals scan_in of the source, delayed by that many pulses of
# the clock, over every pulse after the delay.
def find_matches(chain, chain_count, steps, records):
    matches = []
    for clock, bit in CLOCK_BITS.items():
        pulses = [step for step in range(len(steps)) if steps[step] >> bit & 1]
        observed = as_integer([records[step] >> chain & 1 for step in pulses])
        for source in range(chain_count):
            applied = as_integer([steps[step] >> source & 1 for step in pulses])
            for delay in range(len(pulses) - COMPARE_BITS + 1):
                mask = ((1 << (len(pulses) - delay)) - 1) << delay
                difference = (observed ^ (applied << delay)) & mask
                if difference == 0:
                    matches.append((source, clock, delay, False))
                elif difference == mask:
                    matches.append((source, clock, delay, True))
    return matches


def judge(chain, database, matches):
    expected_clock = CHAIN_CLOCKS[chain]
    expected_inverted = (database["length"] + database["links"]) % 2 == 1
    reasons = []
    if database["status"] != "ok":
        reasons.append(f"database: {database['status']}")
    elif database["length"] == 0:
        reasons.append("database: no flops")

    own = [match for match in matches if match[0] == chain and match[1] == expected_clock]
    if len(matches) == 0:
        reasons.append(f"simulation: scan_out[{chain}] follows no scan_in on any clock")
        simulated = "no match"
    elif len(matches) > 1:
        reasons.append(f"simulation: {len(matches)} candidate delays")
        simulated = "ambiguous"
    else:
        source, clock, delay, inverted = matches[0]
        simulated = f"{delay:5d} cycles, {'inverted' if inverted else 'direct  '}"
        if not own:
            reasons.append(f"simulation: scan_out[{chain}] follows scan_in[{source}] on {clock}")
        elif database["status"] == "ok":
            if delay != database["length"]:
                reasons.append(f"simulation: {delay} cycles against {database['length']} flops")
            if inverted != expected_inverted:
                reasons.append("simulation: polarity differs from the netlist")
    expected = f"{database['length']:5d} flops, {'inverted' if expected_inverted else 'direct  '}"
    return expected, simulated, reasons


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a layout database")
    parser.add_argument("--odb", default="build/eepp/6_final.odb")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    start = time.time()
    build = os.path.abspath(os.path.join(ROOT, arguments.build))
    odb = os.path.abspath(os.path.join(ROOT, arguments.odb))
    os.makedirs(build, exist_ok=True)
    print(f"database    {arguments.odb}")

    try:
        for tool in (os.environ.get("OPENROAD", "openroad"), "yosys", "verilator"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found")
        if not os.path.exists(odb):
            raise CheckError(f"missing database {arguments.odb}")

        flop_total, chains = trace_database(odb, build)
        if not chains:
            raise CheckError("no scan_in ports, so no chains")
        if len(chains) != len(CHAIN_CLOCKS):
            raise CheckError(f"{len(chains)} chains, {len(CHAIN_CLOCKS)} expected")

        netlist = os.path.join(build, "eepp.v")
        sources, cell_count, gate_count = build_models(netlist_masters(netlist), build)
        print(f"models      {cell_count} cell types, {gate_count} of them clock gates")

        # A broken trace must not shorten the pattern, so the longest chain
        # is taken as at least one eighth of the scan flops.
        longest = max([chain["length"] for chain in chains] + [-(-flop_total // 8)])
        pulses = 2 * longest + COMPARE_BITS
        steps = make_schedule(len(chains), pulses, arguments.seed)
        if len(steps) > MAX_STEPS:
            raise CheckError(f"{len(steps)} steps exceed the testbench's {MAX_STEPS}")
        print(f"schedule    {len(steps)} steps, {pulses} pulses of each clock")

        records = simulate(sources, netlist, build, steps, arguments.jobs, arguments.seed)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        print("scan-sim FAIL: the check could not run")
        return 1

    # Table of chains
    print()
    print(f"{'chain':<6} {'clock':<8} {'database':<22} {'simulation':<22} result")
    failed = []
    on_chains = 0
    for database in chains:
        chain = database["index"]
        matches = find_matches(chain, len(chains), steps, records)
        expected, simulated, reasons = judge(chain, database, matches)
        on_chains += database["length"]
        verdict = "PASS" if not reasons else "FAIL  " + "; ".join(reasons)
        print(f"{chain:<6} {CHAIN_CLOCKS[chain]:<8} {expected:<22} {simulated:<22} {verdict}")
        if reasons:
            failed.append(chain)

    print()
    cover = on_chains == flop_total and flop_total > 0
    print(f"cover       {on_chains} of {flop_total} scan flops on chains {'PASS' if cover else 'FAIL'}")
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    print(f"run         {time.time() - start:.0f} s, largest process {usage.ru_maxrss / 1048576:.1f} GB")
    if failed or not cover:
        names = ", ".join(str(chain) for chain in failed) or "none"
        print(f"scan-sim FAIL: chains failing {names}, {on_chains} of {flop_total} flops on chains")
        return 1
    print(f"scan-sim PASS: {len(chains)} chains, {on_chains} scan flops, {len(steps)} shift steps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
