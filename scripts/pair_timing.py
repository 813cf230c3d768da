#!/usr/bin/env python3
# ============================================================================
# pair_timing.py : two abutted copies, hand-off models against flat netlists
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CORNERS = ["ss", "tt", "ff"]
WAYS = ["model", "flat"]
CHECKS = ["setup", "hold"]

# Largest slack difference of one boundary path between the two ways (ps)
TOLERANCE = 15.0

TIMEOUT = 1800


class CheckError(Exception):
    pass


# ============================================================================
# Pair netlist
# ============================================================================

def macro_ports(netlist):
    ports = []
    with open(netlist) as text:
        in_module = False
        for line in text:
            if not in_module:
                in_module = re.match(r"\s*module\s+eepp\s*\(", line) is not None
                continue
            declaration = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if declaration:
                direction, high, low, name = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 0
                ports.append((direction, name, width))
            elif ports:
                break
    if not ports:
        raise CheckError(f"no port declarations of module eepp in {netlist}")
    return ports


def write_pair(netlist, path):
    ports = macro_ports(netlist)
    widths = {name: width for _, name, width in ports}
    for name in ("clk", "feed_in", "feed_out", "scan_en"):
        if name not in widths:
            raise CheckError(f"module eepp in {netlist} has no port {name}")
    if widths["feed_in"] != widths["feed_out"] or widths["feed_in"] == 0:
        raise CheckError(f"feed_in has {widths['feed_in']} bits and feed_out {widths['feed_out']}")

    def vector(width):
        return f"[{width - 1}:0] " if width else ""

    # West feed_out drives east feed_in. The clock is shared, the west
    # feed_in and east feed_out are the row's own ports, and every other
    # port of each copy is brought out under the copy's name.
    top_ports = [("input", "clk", 0), ("input", "feed_in", widths["feed_in"]),
                 ("output", "feed_out", widths["feed_out"])]
    connections = {"west": {}, "east": {}}
    for copy in ("west", "east"):
        for direction, name, width in ports:
            if name == "clk":
                connections[copy][name] = "clk"
            elif (copy, name) == ("west", "feed_out") or (copy, name) == ("east", "feed_in"):
                connections[copy][name] = "feed"
            elif (copy, name) in (("west", "feed_in"), ("east", "feed_out")):
                connections[copy][name] = name
            else:
                connections[copy][name] = f"{copy}_{name}"
                top_ports.append((direction, f"{copy}_{name}", width))

    lines = [f"module eepp_pair ({', '.join(name for _, name, _ in top_ports)});"]
    for direction, name, width in top_ports:
        lines.append(f"  {direction} {vector(width)}{name};")
    lines.append(f"  wire {vector(widths['feed_in'])}feed;")
    for copy in ("west", "east"):
        pins = ",\n".join(f"    .{name}({net})" for name, net in connections[copy].items())
        lines.append(f"  eepp {copy} (\n{pins});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return widths["feed_in"]


# ============================================================================
# Timing sessions
# ============================================================================

def run_session(corner, way, folder, pair, build, threads):
    log_path = os.path.join(build, f"{corner}_{way}.log")
    env = dict(os.environ, PAIR_VIEWS=folder, PAIR_CORNER=corner, PAIR_WAY=way, PAIR_NETLIST=pair)
    command = [os.environ.get("STA", "sta"), "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               "scripts/pair_timing.tcl"]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"sta timed out after {TIMEOUT} s, see {log_path}")
    if result.returncode != 0:
        raise CheckError(f"sta exited with {result.returncode}, see {log_path}")
    print(f"       {corner}  {way:<5}  sta {time.time() - start:6.1f} s")
    return parse_session(log_path, way)


def parse_session(log_path, way):
    labels = ["NOMINAL", "OCV"] if way == "flat" else ["NOMINAL"]
    slacks = {label: {check: {} for check in CHECKS} for label in labels}
    bits = set()
    ended = False
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "BITS" and len(fields) == 2:
                bits.add(int(fields[1]))
            elif fields[0] == "NOPATH":
                raise CheckError(f"no {fields[1]} path through west/feed_out[{fields[2]}], see {log_path}")
            elif fields[0] in labels and len(fields) == 6:
                check, bit, slack, start, finish = fields[1], int(fields[2]), float(fields[3]), fields[4], fields[5]
                if not start.startswith("west/") or not finish.startswith("east/"):
                    raise CheckError(f"{check} path of bit {bit} runs from {start} to {finish}, see {log_path}")
                slacks[fields[0]][check][bit] = slack
            elif fields[0] == "UNANNOTATED" and len(fields) == 4:
                raise CheckError(f"{fields[1]} path of bit {fields[2]} passes {fields[3]}, "
                                 f"whose net has no parasitics, see {log_path}")
            elif fields[0] == "END":
                ended = True
            elif fields[0].startswith("Error") or line.startswith("[ERROR"):
                raise CheckError(f"sta reported an error, see {log_path}")
    if not ended or len(bits) != 1:
        raise CheckError(f"session did not finish its report, see {log_path}")
    count = bits.pop()
    for label in labels:
        for check in CHECKS:
            if sorted(slacks[label][check]) != list(range(count)):
                raise CheckError(f"{label.lower()} {check} slack found for {len(slacks[label][check])} "
                                 f"of {count} bits, see {log_path}")
    return count, slacks


# ============================================================================
# Judgement
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", default="views")
    parser.add_argument("--layout", default="build/views")
    parser.add_argument("--build", default="build/pair")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    os.makedirs(os.path.join(ROOT, options.build), exist_ok=True)
    build = os.path.join(ROOT, options.build)
    models = os.path.join(ROOT, options.models)
    layout = os.path.join(ROOT, options.layout)
    results = []

    def judge(corner, item, passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'}  {corner}  {item:<13} {text}")

    pair = os.path.join(build, "eepp_pair.v")
    bits = None
    try:
        bits = write_pair(os.path.join(layout, "eepp.v"), pair)
    except (CheckError, OSError) as error:
        judge("--", "netlist", False, str(error))

    for corner in options.corners:
        items = [f"{check}_{way}" for way in WAYS for check in CHECKS] + [f"{check}_match" for check in CHECKS]
        if bits is None:
            for item in items:
                judge(corner, item, False, "no pair netlist")
            continue

        found = {}
        for way in WAYS:
            folder = models if way == "model" else layout
            needed = [os.path.join(folder, name) for name in
                      ([f"eepp_{corner}.lib", f"eepp_{corner}_early.lib"] if way == "model"
                       else ["eepp.v", "eepp.spef"])]
            missing = [path for path in needed if not os.path.isfile(path) or os.path.getsize(path) == 0]
            try:
                if missing:
                    raise CheckError(f"missing view {', '.join(missing)}")
                session_bits, found[way] = run_session(corner, way, folder, pair, build, options.threads)
                if session_bits != bits:
                    raise CheckError(f"{session_bits} boundary pins in the session, {bits} in the netlist")
            except (CheckError, OSError, ValueError) as error:
                found[way] = None
                for check in CHECKS:
                    judge(corner, f"{check}_{way}", False, str(error))
                continue
            # The model is met without OCV, which it cannot carry, and the
            # flat netlists with it.
            label = "OCV" if way == "flat" else "NOMINAL"
            for check in CHECKS:
                slacks = found[way][label][check]
                worst = min(slacks, key=slacks.get)
                failing = [bit for bit in slacks if slacks[bit] < 0]
                judge(corner, f"{check}_{way}", not failing,
                      f"{len(slacks)} paths, {len(failing)} failing, worst {slacks[worst]:7.1f} ps at feed[{worst}]"
                      f"{' with 5% OCV' if label == 'OCV' else ''}")

        for check in CHECKS:
            if found.get("model") is None or found.get("flat") is None:
                judge(corner, f"{check}_match", False, "one of the two ways did not run")
                continue
            model = found["model"]["NOMINAL"][check]
            flat = found["flat"]["NOMINAL"][check]
            differences = {bit: model[bit] - flat[bit] for bit in range(bits)}
            largest = max(differences, key=lambda bit: abs(differences[bit]))
            outside = [bit for bit in differences if abs(differences[bit]) > TOLERANCE]
            judge(corner, f"{check}_match", not outside,
                  f"{len(outside)} of {bits} paths apart by more than {TOLERANCE:.0f} ps, largest "
                  f"{differences[largest]:+6.1f} ps at feed[{largest}] (model minus flat, per path)")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if results and passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
