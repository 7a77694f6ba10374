#!/usr/bin/env python3
# Netlist copies for the confinement check

import argparse
import collections
import gzip
import itertools
import json
import re
import sys


def fail(message):
    sys.exit("confined_netlists: %s" % message)


def expand(spec):
    # Expand index ranges such as a[0..3][0..17]
    parts = re.split(r"\[(\d+)\.\.(\d+)\]", spec)
    texts = parts[0::3]
    ranges = [range(int(low), int(high) + 1) for low, high in zip(parts[1::3], parts[2::3])]
    names = []
    for indices in itertools.product(*ranges):
        name = texts[0]
        for index, text in zip(indices, texts[1:]):
            name += "[%d]%s" % (index, text)
        names.append(name)
    return names


def base_name(instance):
    # Strip the escape and the suffix that synthesis gives a register
    name = instance[1:] if instance.startswith("\\") else instance
    return re.sub(r"\$_\w+_$", "", name)


def read_libraries(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for match, following in zip(starts, starts[1:] + [None]):
            body = text[match.end():following.start() if following else len(text)]
            sequential = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M))
            outputs = set()
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.M | re.S):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    outputs.add(pin.group(1))
            cells[match.group(1)] = {"sequential": sequential, "outputs": outputs}
    return cells


def split_connections(text):
    pins = {}
    position = 0
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        if match.start() < position:
            continue
        depth, end = 1, match.end()
        while depth:
            if end >= len(text):
                return None
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        pins[match.group(1)] = text[match.end():end - 1].strip()
        position = end
    return pins


class Netlist:
    def __init__(self, path, top, cells):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"^\s*module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S | re.M)
        if not module:
            fail("no module %s in %s" % (top, path))
        end = re.search(r"^\s*endmodule\b", text[module.end():], re.M)
        if not end or re.search(r"^\s*module\b", text[module.end():module.end() + end.start()], re.M):
            fail("%s must hold %s alone, flat" % (path, top))
        self.text = text
        self.header = module
        self.body_start = module.end()
        self.instances = []
        self.unknown = collections.Counter()
        self.dropped = collections.Counter()
        pattern = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
        for match in pattern.finditer(text, self.body_start, self.body_start + end.start()):
            cell, name, body = match.group(1), match.group(2), match.group(3)
            if cell in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
                continue
            pins = split_connections(body)
            if pins is None:
                fail("cannot read the pins of %s in %s" % (name, path))
            unconnected = not pins and not body.strip()
            if unconnected:
                self.dropped[cell] += 1
            elif cell not in cells:
                self.unknown[cell] += 1
            self.instances.append({"cell": cell, "name": name, "pins": pins, "span": match.span(),
                                   "unconnected": unconnected,
                                   "register": cells.get(cell, {}).get("sequential", False)})
        self.registers = {item["name"]: item for item in self.instances if item["register"]}

    def outputs(self, name, prefix, cells):
        item = self.registers[name]
        return [(pin, item["pins"][pin], "%s_%s" % (prefix, pin))
                for pin in sorted(cells[item["cell"]]["outputs"]) if item["pins"].get(pin)]

    def write(self, path, removed_ports, added_ports, edits, cells):
        # Drop the unconnected cells and apply the edits
        changes = []
        for item in self.instances:
            if item["unconnected"]:
                changes.append((item["span"], ""))
        for name, action in edits.items():
            item = self.registers[name]
            if action[0] == "cut":
                if "D" not in item["pins"]:
                    fail("register %s (%s) has no D pin" % (name, item["cell"]))
                pins = dict(item["pins"], D=action[1])
                connections = ",\n    ".join(".%s(%s)" % pin for pin in pins.items())
                changes.append((item["span"], " %s %s (%s);" % (item["cell"], name, connections)))
            else:
                lines = [" assign %s = %s;" % (net, port) for _, net, port in self.outputs(name, action[1], cells)]
                changes.append((item["span"], "\n".join(lines)))
        pieces = []
        position = 0
        for (start, end), replacement in sorted(changes):
            pieces += [self.text[position:start], replacement]
            position = end
        text = "".join(pieces) + self.text[position:]

        # Rewrite the port list
        # The removed outputs stay as wires, so that their drivers keep a load.
        header = self.header
        names = [name.strip() for name in header.group(1).split(",")]
        missing = [port for port in removed_ports if port not in names]
        if missing:
            fail("no port %s in %s" % (" ".join(missing), self.path))
        kept = [name for name in names if name not in removed_ports] + sorted(set(added_ports))
        declarations = "".join("\n  input %s;" % port for port in sorted(set(added_ports)))
        body = text[header.end():]
        for port in removed_ports:
            body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body, count=1, flags=re.M)
            if count != 1:
                fail("no output declaration of %s in %s" % (port, self.path))
        text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):header.end()] + declarations + body
        with open(path, "w") as handle:
            handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--differ", action="append", default=[])
    parser.add_argument("--new", action="append", default=[])
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("out_dir")
    args = parser.parse_args()

    # Read the libraries and both netlists
    cells = read_libraries(args.lib)
    print("confined_netlists: %d cells in %d libraries" % (len(cells), len(args.lib)), flush=True)
    golden = Netlist(args.golden, args.top, cells)
    candidate = Netlist(args.candidate, args.top, cells)
    for role, netlist in (("golden", golden), ("candidate", candidate)):
        print("confined_netlists: %s %s: %d instances, %d registers, %d unconnected cells dropped"
              % (role, netlist.path, len(netlist.instances), len(netlist.registers), sum(netlist.dropped.values())), flush=True)
        if netlist.unknown:
            fail("%s holds cells that no library has: %s" % (netlist.path, ", ".join(sorted(netlist.unknown))))
        bases = collections.Counter(base_name(name) for name in netlist.registers)
        twice = sorted(name for name, count in bases.items() if count > 1)
        if twice:
            fail("%s holds several registers named %s" % (netlist.path, ", ".join(twice)))

    # Sort the registers by side
    differ = sorted({name for spec in args.differ for name in expand(spec)})
    new = sorted({name for spec in args.new for name in expand(spec)})
    golden_only = sorted(set(golden.registers) - set(candidate.registers))
    candidate_only = sorted(set(candidate.registers) - set(golden.registers))
    cut = sorted(name for name in set(golden.registers) & set(candidate.registers) if base_name(name) in differ)

    # Write the copies
    # A register on one side alone becomes an input of both copies, so that any
    # use of it outside the cut cones shows as a difference. The D pins of the
    # registers that may differ take a shared input, so that their next state
    # drops out of the proof while their clocks and their loads are compared.
    sides = (("golden", golden, golden_only), ("candidate", candidate, candidate_only))
    free = {name: ("free", "confined_q%d" % index) for index, name in enumerate(golden_only + candidate_only)}
    cuts = {name: ("cut", "confined_d%d" % index) for index, name in enumerate(cut)}
    free_ports = [port for _, netlist, own in sides for name in own
                  for _, _, port in netlist.outputs(name, free[name][1], cells)]
    cut_ports = [port for _, port in cuts.values()]
    for role, netlist, own in sides:
        edits = {name: free[name] for name in own}
        netlist.write("%s/%s.list.v" % (args.out_dir, role), args.remove_port, free_ports, edits, cells)
        edits.update(cuts)
        netlist.write("%s/%s.proof.v" % (args.out_dir, role), args.remove_port, free_ports + cut_ports, edits, cells)
    print("confined_netlists: %d registers on the golden side alone, %d on the candidate side alone, %d with D cut"
          % (len(golden_only), len(candidate_only), len(cut)), flush=True)

    # Record the register sets
    summary = {
        "differ": differ,
        "new": new,
        "golden": {"path": golden.path, "registers": len(golden.registers), "dropped": dict(golden.dropped),
                   "only": golden_only},
        "candidate": {"path": candidate.path, "registers": len(candidate.registers), "dropped": dict(candidate.dropped),
                      "only": candidate_only},
        "cut": cut,
    }
    with open("%s/registers.json" % args.out_dir, "w") as handle:
        json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
