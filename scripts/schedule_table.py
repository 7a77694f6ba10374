#!/usr/bin/env python3
"""Schedule table for the specification, from make check-schedule's CSV."""

import csv
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: schedule_table.py schedule_achieved.csv")
    with open(sys.argv[1], newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"schedule_table: {sys.argv[1]} holds no sink")

    # Keep each SRAM clock pin, and fold each register group into one row
    lines = []
    groups = {}
    for row in rows:
        if row["pin"].endswith(("/clk", "/rclk", "/wclk")):
            lines.append([f"``{row['pin']}``", row["plan_ss_ps"], row["achieved_ss_ps"],
                          row["plan_ff_ps"], row["achieved_ff_ps"]])
        else:
            groups.setdefault(row["group"], []).append(row)
    for group, members in groups.items():
        line = [f"{group} registers ({len(members)})"]
        for corner in ("ss", "ff"):
            achieved = [float(member[f"achieved_{corner}_ps"]) for member in members]
            line += [members[0][f"plan_{corner}_ps"], f"{min(achieved):+.1f} to {max(achieved):+.1f}"]
        lines.append(line)

    # Print the table in the document's form
    header = ["Sink", "Plan SS", "Achieved SS", "Plan FF", "Achieved FF"]
    for line in lines:
        for column in (1, 3):
            line[column] = f"{float(line[column]):+.0f}"
        for column in (2, 4):
            if " to " not in line[column]:
                line[column] = f"{float(line[column]):+.1f}"
    widths = [max(len(str(line[index])) for line in lines + [header]) for index in range(5)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
