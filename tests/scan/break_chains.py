#!/usr/bin/env python3
"""Faulty scan chains for the shift check's own test."""

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def fail(message):
    print(f"break_chains: {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("chain "):
                current = chains.setdefault(int(line.split()[1]), [])
            elif line[:1].isspace() and line.strip() and current is not None:
                current.append(line.strip().replace("\\", ""))
    return chains


def flop_at(chains, chain, position):
    flops = chains.get(chain, [])
    if not 1 <= position <= len(flops):
        fail(f"chain {chain} has no position {position}")
    return flops[position - 1]


def find_blocks(lines, names):
    """Map each instance name to the lines of its SI connection."""
    wanted = set(names)
    starts = {}
    for number, line in enumerate(lines):
        found = re.match(r"^\s*SDFH\w+\s+\\?(\S+)\s", line)
        if found and found.group(1) in wanted:
            starts[found.group(1)] = number
    missing = wanted - set(starts)
    if missing:
        fail(f"the netlist has no scan flop {sorted(missing)[0]}")
    pins = {}
    for name, number in starts.items():
        while not SCAN_INPUT.search(lines[number]):
            if lines[number].rstrip().endswith(";"):
                fail(f"{name} has no SI connection")
            number += 1
        pins[name] = number
    return pins


def scan_input(lines, pins, name):
    return SCAN_INPUT.search(lines[pins[name]]).group(1)


def connect(lines, pins, name, net):
    lines[pins[name]] = SCAN_INPUT.sub(f".SI({net})", lines[pins[name]], count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chain_list")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--swap", action="append", default=[], metavar="CHAIN:I:J",
                        help="exchange the flops at positions I and J")
    parser.add_argument("--skip", action="append", default=[], metavar="CHAIN:I",
                        help="take the flop at position I out of the chain")
    parser.add_argument("--cut", action="append", default=[], metavar="CHAIN:I",
                        help="tie the scan input of the flop at position I low")
    args = parser.parse_args()

    chains = read_chains(args.chain_list)
    with open(args.netlist) as handle:
        lines = handle.readlines()

    # Find every flop that a fault touches
    faults = []
    for text in args.swap:
        chain, first, second = (int(field) for field in text.split(":"))
        if not 1 <= first < second - 1 or second >= len(chains.get(chain, [])):
            fail(f"--swap {text}: positions must be apart and not at the tail")
        faults.append(("swap", chain, [flop_at(chains, chain, position)
                                       for position in (first, first + 1, second, second + 1)]))
    for text in args.skip:
        chain, position = (int(field) for field in text.split(":"))
        faults.append(("skip", chain, [flop_at(chains, chain, position),
                                       flop_at(chains, chain, position + 1)]))
    for text in args.cut:
        chain, position = (int(field) for field in text.split(":"))
        faults.append(("cut", chain, [flop_at(chains, chain, position)]))
    pins = find_blocks(lines, [name for _, _, names in faults for name in names])

    # Rewire the scan inputs
    for kind, chain, names in faults:
        if kind == "swap":
            first, after_first, second, after_second = names
            nets = [scan_input(lines, pins, name) for name in names]
            connect(lines, pins, first, nets[2])
            connect(lines, pins, second, nets[0])
            connect(lines, pins, after_first, nets[3])
            connect(lines, pins, after_second, nets[1])
            print(f"break_chains: chain {chain}: {first} and {second} exchanged")
        elif kind == "skip":
            flop, after = names
            connect(lines, pins, after, scan_input(lines, pins, flop))
            print(f"break_chains: chain {chain}: {flop} bypassed")
        else:
            connect(lines, pins, names[0], "1'b0")
            print(f"break_chains: chain {chain}: cut before {names[0]}")

    with open(args.output, "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
