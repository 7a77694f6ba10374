#!/usr/bin/env python3
# Netlist copy with one register's next state inverted

import argparse
import re
import sys

from confined_netlists import base_name, expand, split_connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skip", action="append", default=[], help="registers to leave alone, as a[0..3]")
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    skip = {name for spec in args.skip for name in expand(spec)}

    # Read the instances
    with open(args.netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    instances = []
    for match in pattern.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = split_connections(match.group(3)) or {}
        instances.append((match, pins))

    # Count the loads of each net
    header = re.search(r"^\s*module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    ports = {name.strip() for name in header.group(1).split(",")}
    loads = {}
    for match, pins in instances:
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK", "CON", "SN"):
                loads[net] = loads.get(net, 0) + 1

    # Pick the first register whose D pin is an inverter's only load
    # Swapping that inverter for a buffer inverts the next state of this one
    # register and of no other, so a net that is also a port is passed over.
    inverters = {pins.get("Y"): (match, pins) for match, pins in instances
                 if re.match(r"INVx\w+_ASAP7_75t_\w+$", match.group(1))}
    for match, pins in instances:
        if "D" not in pins or "CLK" not in pins or base_name(match.group(2)) in skip:
            continue
        driver = inverters.get(pins["D"])
        if driver and loads.get(pins["D"]) == 1 and re.sub(r"\[.*", "", pins["D"]) not in ports:
            break
    else:
        sys.exit("break_register: no register of %s has an inverter of its own before D" % args.netlist)

    # Write the copy
    inverter, _ = driver
    buffer = re.sub(r"^INVx\w+?_", "BUFx2_", inverter.group(1))
    start, end = inverter.span(1)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + buffer + text[end:])
    print("break_register: %s (%s) before the D pin of %s is now %s"
          % (inverter.group(2), inverter.group(1), match.group(2), buffer), file=sys.stderr)
    print(base_name(match.group(2)))


if __name__ == "__main__":
    main()
