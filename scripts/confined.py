#!/usr/bin/env python3
# Verdict of the confinement check

import argparse
import json
import re
import sys

from confined_netlists import base_name


def say(text):
    print("confined: %s" % text, flush=True)


def ranges(names):
    # Write runs of a last index as a[0..17]
    groups = {}
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        stem, index = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(stem, []).append(index)
    parts = []
    for stem in sorted(groups):
        indices = sorted(index for index in groups[stem] if index is not None)
        if None in groups[stem]:
            parts.append(stem)
        run = []
        for index in indices + [None]:
            if run and (index is None or index != run[-1] + 1):
                parts.append("%s[%d]" % (stem, run[0]) if len(run) == 1 else "%s[%d..%d]" % (stem, run[0], run[-1]))
                run = []
            if index is not None:
                run.append(index)
    return ", ".join(parts) if parts else "none"


def point_name(point):
    # Split a register pin such as a[3]$_DFF_P_:data into register and pin
    if not isinstance(point, str) or not point:
        return None
    match = re.match(r"(.+):(\w+)$", point)
    if match:
        return base_name(match.group(1)), match.group(2)
    return point, None


class Run:
    def __init__(self, path, status, inputs):
        self.points = []
        self.unparsed = []
        self.open = []
        self.exit = None
        try:
            with open(path) as handle:
                self.report = json.load(handle)
        except (OSError, ValueError) as error:
            self.report = None
            self.open.append("no report %s (%s)" % (path, error))
            return
        report = self.report
        self.exit = report.get("exit_code")
        if self.exit != status:
            self.open.append("the run ended with %s but its report says %s" % (status, self.exit))
        designs = report.get("designs") or []
        if [design.get("inputs") for design in designs] != [[path] for path in inputs]:
            self.open.append("the report is not of %s" % " and ".join(inputs))
        if (report.get("mode") or {}).get("strictness") != "strict":
            self.open.append("the registers were not compared one to one")

        # Count the points that were left out
        for design in designs:
            points = design.get("compare_points") or {}
            left = {key: points.get(key) for key in ("one_sided", "open", "broken")}
            left.update((points.get("skipped") or {}).items())
            for key, count in left.items():
                if count:
                    self.open.append("%d points %s in the %s" % (count, key.replace("_", " "), design.get("role")))
        comparison = report.get("comparison") or {}
        if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
            self.open.append("%s of %s points compared" % (comparison.get("compare_points_compared"),
                                                           comparison.get("compare_points_comparable")))

        # Read the points that differ
        for difference in comparison.get("differences") or []:
            names = {point_name(difference.get(side)) for side in ("golden", "candidate") if difference.get(side)}
            if len(names) != 1 or None in names:
                self.unparsed.append(json.dumps(difference)[:300])
            else:
                self.points.append(names.pop())
        if self.exit == 1 and not self.points and not self.unparsed:
            self.unparsed.append("a difference without a point")
        if self.exit not in (0, 1):
            why = report.get("why") or report.get("verdict") or "no reason"
            self.open.append("no answer, exit %s: %s" % (self.exit, why))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("registers")
    parser.add_argument("--list", nargs=3, metavar=("REPORT", "STATUS", "INPUTS"), required=True)
    parser.add_argument("--proof", nargs=3, metavar=("REPORT", "STATUS", "INPUTS"), required=True)
    args = parser.parse_args()
    faults = []
    unknowns = []

    # Compare the register sets
    with open(args.registers) as handle:
        registers = json.load(handle)
    differ = set(registers["differ"])
    new = set(registers["new"])
    golden_only = {base_name(name) for name in registers["golden"]["only"]}
    candidate_only = {base_name(name) for name in registers["candidate"]["only"]}
    for role in ("golden", "candidate"):
        say("%s %s: %d registers and clock gates" % (role, registers[role]["path"], registers[role]["registers"]))
    for role in ("golden", "candidate"):
        dropped = registers[role]["dropped"]
        if dropped:
            kinds = sorted({re.match(r"[A-Z]*", cell).group(0) or cell for cell in dropped})
            say("%s: %d unconnected cells left out (%s)" % (role, sum(dropped.values()), ", ".join(kinds)))
    say("new registers in the candidate: %s" % ranges(candidate_only & new))
    if candidate_only - new:
        faults.append("the candidate has registers that the golden lacks and that are not new: %s" % ranges(candidate_only - new))
    if new - candidate_only:
        faults.append("new registers missing from the candidate: %s" % ranges(new - candidate_only))
    if golden_only:
        faults.append("registers of the golden missing from the candidate: %s" % ranges(golden_only))
    cut = {base_name(name) for name in registers["cut"]}
    if differ - cut:
        say("note: registers allowed to differ that are not on both sides: %s" % ranges(differ - cut))

    # Read both runs
    runs = {}
    for label, (path, status, inputs) in (("list", args.list), ("proof", args.proof)):
        run = Run(path, int(status), inputs.split(","))
        runs[label] = run
        for reason in run.open:
            unknowns.append("%s run: %s" % (label, reason))
        for entry in run.unparsed:
            unknowns.append("%s run: unread difference %s" % (label, entry))

    # Sort the points that differ
    # Every difference of the proof run lies outside the allowed set, since
    # the next state of the registers that may differ is cut there.
    listed = runs["list"].points
    allowed = {name for name, pin in listed if name in differ and pin == "data"}
    outside = {point for point in listed if point[0] not in differ or point[1] != "data"} | set(runs["proof"].points)
    say("registers whose next state differs: %s" % ranges(allowed))
    if cut - allowed and runs["list"].exit == 0 and not runs["list"].open:
        say("registers allowed to differ that are proved equal: %s" % ranges(cut - allowed))
    elif cut - allowed:
        say("registers allowed to differ that the list run did not show to differ: %s" % ranges(cut - allowed))
    if outside:
        say("other registers and ports that differ: %s" % ranges({name for name, _ in outside}))
        faults.append("points outside the allowed set differ: %s"
                      % ", ".join(sorted("%s:%s" % point if point[1] else point[0] for point in outside)))
    if runs["proof"].report and runs["proof"].exit == 0 and not runs["proof"].open:
        comparison = runs["proof"].report.get("comparison") or {}
        say("proof run: all %s points equal, the next state and clock of every paired register, every output"
            " port and every macro pin, with the allowed next states cut" % comparison.get("compare_points_compared"))

    # Decide
    for fault in faults:
        say("fault: %s" % fault)
    for unknown in unknowns:
        say("undecided: %s" % unknown)
    if faults:
        say("FAIL, the change is not confined")
        return 1
    if unknowns:
        say("FAIL, no answer")
        return 2
    added = " and the new registers %s" % ranges(new) if new else ""
    say("PASS, the change is confined to %s%s" % (ranges(differ), added))
    return 0


if __name__ == "__main__":
    sys.exit(main())
