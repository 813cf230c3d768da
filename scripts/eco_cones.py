#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : fan-in cones of the registers that an ECO changes
# ============================================================================
"""Write the cells of the changed registers' fan-in cones as a Tcl list.

Reads the netlist of one module, as Yosys writes it in JSON with the
library cells as black boxes, and the module's instance in the top. A cone
runs back from each changed register's D pin, and from the enable of each
changed clock gate, to registers, ports and constants. The output is sourced by the ECO stage, which builds the cone
in the routed database and connects its edge to the nets found there.
"""

import argparse
import json
import re
import sys

BACKSLASH = "\\"
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeregfile)")


def tcl_word(text):
    return "{" + text + "}"


def register_name(name):
    """Name of a register without the suffix that Yosys gives its flop type."""
    return name.lstrip("\\").split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True, help="Yosys JSON of the netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="instance of the changed module in the top")
    parser.add_argument("--registers", required=True, help="regular expression of the changed registers")
    parser.add_argument("--gates", default=None,
                        help="regular expression of the clock-gate instances whose enable changes")
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.json) as stream:
        modules = json.load(stream)["modules"]

    top = modules[options.top]
    instance = top["cells"][options.instance]
    module = modules[instance["type"]]

    # Names of the top's bits, which become the flat nets at the module's ports
    top_names = {}
    for name, net in sorted(top["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        bits = net["bits"]
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit not in top_names:
                top_names[bit] = name if len(bits) == 1 else f"{name}[{index + net.get('offset', 0)}]"

    # Input ports of the module, bit by bit, as nets of the top
    port_of_bit = {}
    for port, description in module["ports"].items():
        if description["direction"] != "input":
            continue
        outer = instance["connections"][port]
        for bit, outer_bit in zip(description["bits"], outer):
            if isinstance(outer_bit, str):
                port_of_bit[bit] = f"c:{outer_bit}"
            else:
                port_of_bit[bit] = f"p:{top_names[outer_bit]}"

    # Drivers of the module's bits
    driver = {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        if not directions:
            sys.exit(f"eco_cones: cell {cell_name} of type {cell['type']} has no pin directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    driver[bit] = (cell_name, pin)

    changed = re.compile(options.registers)
    endpoints = []
    for cell_name, cell in sorted(module["cells"].items()):
        if SEQUENTIAL.match(cell["type"]) and changed.fullmatch(register_name(cell_name)):
            endpoints.append((register_name(cell_name), "D", cell["connections"]["D"][0]))
    if not endpoints:
        sys.exit("eco_cones: no register matches " + options.registers)

    # A clock gate is an instance of its own module in the netlist and is
    # flat in the database: its endpoint is the pin of the gate cell inside
    # that takes the module's enable, named as the database names it.
    gates = 0
    if options.gates:
        changed_gates = re.compile(options.gates)
        for cell_name, cell in sorted(module["cells"].items()):
            if cell["type"] not in modules or not changed_gates.fullmatch(cell_name.lstrip("\\")):
                continue
            inner = modules[cell["type"]]
            enable_bit = inner["ports"]["enable"]["bits"][0]
            sinks = [(name, pin) for name, inner_cell in inner["cells"].items()
                     for pin, bits in inner_cell["connections"].items()
                     if inner_cell["port_directions"][pin] == "input" and enable_bit in bits]
            if len(sinks) != 1:
                sys.exit(f"eco_cones: the enable of {cell_name} reaches {len(sinks)} pins, 1 expected")
            inner_name, inner_pin = sinks[0]
            endpoints.append((f"{cell_name.lstrip(BACKSLASH)}/{inner_name}", inner_pin, cell["connections"]["enable"][0]))
            gates += 1
        if not gates:
            sys.exit("eco_cones: no clock gate matches " + options.gates)

    # Walk back from each D pin
    cone = {}
    edges = {}

    def edge_of(bit):
        if isinstance(bit, str):
            return f"c:{bit}"
        if bit in port_of_bit:
            return port_of_bit[bit]
        if bit not in driver:
            sys.exit(f"eco_cones: bit {bit} has no driver")
        cell_name, pin = driver[bit]
        cell = module["cells"][cell_name]
        if SEQUENTIAL.match(cell["type"]):
            return f"q:{register_name(cell_name)}:{pin}"
        return None

    pending = [bit for _, _, bit in endpoints]
    seen = set()
    while pending:
        bit = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        edge = edge_of(bit)
        if edge is not None:
            edges[bit] = edge
            continue
        cell_name, _ = driver[bit]
        if cell_name in cone:
            continue
        cell = module["cells"][cell_name]
        cone[cell_name] = cell
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] == "input":
                pending.extend(bits)

    def net_key(bit):
        if bit in edges:
            return edges[bit]
        if isinstance(bit, str):
            return f"c:{bit}"
        return f"n:{options.prefix}n{bit}"

    def cell_key(name):
        return options.prefix + re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))

    with open(options.out, "w") as stream:
        stream.write("# Generated by scripts/eco_cones.py from the resynthesised netlist\n")
        stream.write(f"set eco_cells {{\n")
        for cell_name, cell in sorted(cone.items()):
            pins = []
            for pin, bits in sorted(cell["connections"].items()):
                pins.extend([pin, tcl_word(net_key(bits[0]))])
            stream.write(f"  {{{cell_key(cell_name)} {cell['type']} {{{' '.join(pins)}}}}}\n")
        stream.write("}\n")
        stream.write("set eco_endpoints {\n")
        for name, pin, bit in endpoints:
            stream.write(f"  {{{tcl_word(name)} {pin} {tcl_word(net_key(bit))}}}\n")
        stream.write("}\n")

    used_edges = sorted(set(edges.values()))
    print(f"changed registers {len(endpoints) - gates}, clock gates {gates}, cone cells {len(cone)}, "
          f"edge nets {len(used_edges)}")
    for edge in used_edges:
        print(f"  edge {edge}")


if __name__ == "__main__":
    main()
