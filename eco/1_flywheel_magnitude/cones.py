#!/usr/bin/env python3
"""Fan-in cones of the patched registers."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"cones: FAIL: {message}")
    sys.exit(1)


# Read the pin directions of every cell
def read_directions(lef_paths):
    directions = {}
    macro = pin = None
    for path in lef_paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


# Read the instances of a flat netlist
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(");", text.index("module")) + 2:]
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign", "module", "endmodule"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net.strip().lstrip("\\")
        instances[name.lstrip("\\")] = (cell, connections)
    if "assign " in body:
        fail(f"{path} has assign statements, which this reader does not follow")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patched", nargs="+", required=True,
                        help="regular expressions of the registers whose D cones are taken")
    parser.add_argument("--new", nargs="+", required=True,
                        help="regular expressions of the registers that the patch adds")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    instances = read_netlist(args.netlist)
    print(f"cones: {len(instances)} instances in {args.netlist}")

    # Find each net's driver
    driver = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            fail(f"no LEF for cell {cell} of {name}")
        for pin, net in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"cell {cell} has no pin {pin} ({name})")
            if direction == "OUTPUT":
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    def is_register(cell):
        return cell.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))

    patched = [re.compile(pattern) for pattern in args.patched]
    new = [re.compile(pattern) for pattern in args.new]
    roots = sorted(name for name, (cell, _) in instances.items()
                   if is_register(cell) and any(p.fullmatch(name) for p in patched + new))
    added = {name for name in roots if any(p.fullmatch(name) for p in new)}
    print(f"cones: {len(roots)} registers to patch, {len(added)} of them new")
    if not roots:
        fail("no register matches the patterns")

    # Walk each D cone back to registers, ports and ties
    cone = set()
    boundary = {}
    stack = [instances[name][1]["D"] for name in roots]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            boundary[net] = ("port", net)
            continue
        name, pin = driver[net]
        cell, pins = instances[name]
        if is_register(cell) or cell.startswith("fake"):
            boundary[net] = ("register", f"{name}/{pin}")
            continue
        cone.add(name)
        for in_pin, in_net in pins.items():
            if directions[cell][in_pin] == "INPUT":
                stack.append(in_net)

    # Write the patch description
    with open(args.out, "w") as handle:
        handle.write(f"# Cones of {len(roots)} registers in the resynthesised netlist; written by cones.py\n")
        handle.write("set eco_registers {\n")
        for name in roots:
            cell, pins = instances[name]
            kind = "new" if name in added else "changed"
            handle.write(f"  {{{{{name}}} {cell} {kind} {{{{D}} {{{pins['D']}}} {{QN}} {{{pins['QN']}}}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for name in sorted(cone):
            cell, pins = instances[name]
            pairs = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{{{name}}} {cell} {{{pairs}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_boundary {\n")
        for net, (kind, source) in sorted(boundary.items()):
            handle.write(f"  {{{{{net}}} {kind} {{{source}}}}}\n")
        handle.write("}\n")

    # Report the cone
    kinds = {}
    for net, (kind, source) in boundary.items():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"cones: {len(cone)} gates, boundary {kinds}")
    for net, (kind, source) in sorted(boundary.items(), key=lambda item: item[1]):
        print(f"  {kind:9} {source}")
    print(f"cones: wrote {args.out}")


if __name__ == "__main__":
    main()
