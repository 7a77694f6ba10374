#!/usr/bin/env python3
"""Standard-cell power by group, from the sign-off power run."""

import argparse
import csv
import json
import re
import sys

GROUPS = [
    "clock tree buffers",
    "clock gates",
    "registers",
    "combinational logic",
    "hold buffers",
    "port buffers",
]


def fail(message):
    print(f"power_groups: FAIL: {message}")
    sys.exit(1)


def group_of(instance, cell):
    """Name the group of one instance, or None for fill, taps and SRAMs."""
    name = instance.replace("\\", "")
    if cell.startswith("fake"):
        return "SRAMs"
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return None
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(clkbuf_|skew_|scan_clk_trunk|shift_balance|port_buffer_core_clk)", name):
        return "clock tree buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "registers"
    if re.match(r"(input|output)\d+$", name) or name.startswith("port_buffer_"):
        return "port buffers"
    return "combinational logic"


def read_instances(path):
    totals = {}
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        want = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != want:
            fail(f"{path}: header {header}, expected {want}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(want):
                fail(f"{path}:{number}: {len(row)} fields")
            try:
                values = [float(field) for field in row[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number")
            group = group_of(row[0], row[1])
            if group is None:
                continue
            entry = totals.setdefault(group, [0, 0.0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for k in range(4):
                entry[k + 1] += values[k] * 1e3
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("report", help="report.json of the same run")
    parser.add_argument("--csv", help="also write the table here")
    args = parser.parse_args()

    totals = read_instances(args.instances)
    try:
        with open(args.report) as handle:
            figures = json.load(handle)["figures"]
        signoff_total = figures["power_mw"]
        signoff_macros = figures["macro_power_mw"]
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read the power figures of {args.report}: {error}")

    print(f"power_groups: {args.instances}")
    print(f"{'group':22s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s}  (mW)")
    rows = []
    cells_total = [0, 0.0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        entry = totals.get(group, [0, 0.0, 0.0, 0.0, 0.0])
        rows.append([group] + entry)
        for k in range(5):
            cells_total[k] += entry[k]
        print(f"{group:22s} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.3f} {entry[4]:8.3f}")
    print(f"{'standard cells':22s} {cells_total[0]:7d} {cells_total[1]:9.3f} {cells_total[2]:9.3f} "
          f"{cells_total[3]:8.3f} {cells_total[4]:8.3f}")

    # The sign-off total less its macro figure is the standard cells' power.
    expected = signoff_total - signoff_macros
    print(f"sign-off: {signoff_total:.3f} mW in all, {signoff_macros:.3f} mW in the SRAMs, "
          f"{expected:.3f} mW in standard cells")
    if abs(cells_total[4] - expected) > 0.005 * expected:
        fail(f"the groups add up to {cells_total[4]:.3f} mW against {expected:.3f} mW of sign-off")
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
            for row in rows:
                writer.writerow([row[0], row[1]] + [f"{value:.4f}" for value in row[2:]])
    print("power_groups: the groups add up to sign-off's standard-cell power")


if __name__ == "__main__":
    main()
