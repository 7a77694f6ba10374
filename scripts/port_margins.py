#!/usr/bin/env python3
"""Setup and hold margins at the ports, from the sign-off timing run."""

import argparse
import os
import re
import sys

# Port groups by mode: name, direction and pattern of the port
GROUPS = {
    "func": [
        ("smp_in", "in", r"smp_in_"),
        ("smp_out", "out", r"smp_out_"),
        ("est", "out", r"est_"),
        ("ring_in", "in", r"ring_in_"),
        ("ring_out", "out", r"ring_out_"),
        ("time_in", "in", r"time_in_value"),
    ],
    "shift": [
        ("scan_in", "in", r"scan_in"),
        ("scan_out", "out", r"scan_out"),
        ("scan_en", "in", r"scan_en$"),
        ("func_in", "in", r"(smp_in_|ring_in_|time_in_)"),
        ("func_out", "out", r"(smp_out_|est_|ring_out_)"),
        ("ring_in", "in", r"ring_in_"),
        ("ring_out", "out", r"ring_out_"),
    ],
}
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"port_margins: FAIL: {message}")
    sys.exit(1)


def read_slacks(path):
    """Worst setup and hold slack in ps of each port group."""
    worst = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = 0
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                fail(f"{path}:{number}: cannot read the slack line")
            try:
                value = float(fields[4]) * 1e3
            except ValueError:
                fail(f"{path}:{number}: a slack that is not a number")
            rows += 1
            side = "setup" if fields[1] == "max" else "hold"
            end, start = fields[5], fields[6]
            yield side, value, end, start
    if not rows:
        fail(f"{path}: no slack lines")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", help="the timing folder of a sign-off run (MODE/CORNER/sta.tsv)")
    args = parser.parse_args()

    print(f"port_margins: {args.timing}, worst slack in ps at each corner ({', '.join(CORNERS)})")
    for mode, groups in GROUPS.items():
        table = {}
        for corner in CORNERS:
            path = os.path.join(args.timing, mode, corner, "sta.tsv")
            for side, value, end, start in read_slacks(path):
                for name, direction, pattern in groups:
                    port = start if direction == "in" else end
                    if not re.match(pattern, port):
                        continue
                    key = (name, side, corner)
                    if key not in table or value < table[key]:
                        table[key] = value
        for name, direction, pattern in groups:
            for side in ("setup", "hold"):
                values = [table.get((name, side, corner)) for corner in CORNERS]
                if any(value is None for value in values):
                    fail(f"{mode}: no {side} path from or to the {name} ports at some corner")
                print(f"{mode:5s} {name:9s} {side:5s} " + " / ".join(f"{value:9.1f}" for value in values))


if __name__ == "__main__":
    main()
