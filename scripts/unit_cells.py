#!/usr/bin/env python3
# Cells by design unit

import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

# Units of the top level, in pipeline order
UNITS = [
    (r"u_ingress\b", "ingress"),
    (r"u_history\b", "history"),
    (r"u_slot_control\b", "slot control"),
    (r"u_window\b", "window"),
    (r"u_corr\b", "correlator"),
    (r"g_row\[\d+\]\.u_accum\b", "segment accumulator"),
    (r"g_row\[\d+\]\.u_search\b", "frequency search"),
    (r"u_peaks\b", "peak ordering"),
    (r"u_estimator\b", "estimator"),
    (r"u_stamp_store\b", "stamp store"),
    (r"u_delay_line\b", "delay line"),
    (r"u_ring_node\b", "ring node"),
    (r"u_ring_regs\b", "ring registers"),
    (r"u_core_config\b", "core configuration"),
    (r"u_time_sync\b", "station time"),
    (r"u_template\b", "template memory"),
    (r"u_\w+_clock_mux\b", "clock muxes"),
    (r"u_\w+_reset\b", "reset synchronisers"),
]
CLOCK_MUXES = "clock muxes"
TOP_LEVEL = "top level"

# Cells added by the layout flow, by instance name
LAYOUT = [
    (r"clkbuf_|skew_|scan_clk_trunk|shift_balance", "clock tree"),
    (r"hold\d+$", "hold buffers"),
    (r"(input|output)\d+$|port_buffer_", "port buffers"),
]
CLOCK_TREE = "clock tree"

PHYSICAL_MASTER = re.compile(r"TAPCELL|FILLER|DECAP")
PHYSICAL_CLASS = {"WELLTAP", "SPACER", "ANTENNACELL", "ENDCAP"}
BUFFER_MASTER = re.compile(r"BUF|INV|HB\d|CKINV")
STANDARD_MASTER = re.compile(r".*_ASAP7_75t_[A-Z]+$")

# Pin roles when no LEF is given
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out", "rdata_out"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SUPPLY_PINS = {"VDD", "VSS"}

DECLARATION = re.compile(r"(input|output|inout|wire|tri|supply0|supply1)\b\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)", re.S)
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.\s*([\w$]+)\s*\(([^()]*)\)")
OPERAND = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$")
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+$|\d+$")
INSTANCE_LINE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


class Problems(list):
    def add(self, message):
        self.append(message)
        if len(self) <= 10:
            print(f"unit_cells: error: {message}", file=sys.stderr)


def read_lefs(paths, problems):
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text(errors="replace").splitlines()
        except OSError as error:
            problems.add(f"cannot read {path}: {error.strerror}")
            continue
        master = pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"area": None, "class": [], "pins": {}})
                pin = None
            elif master is None:
                continue
            elif words[0] == "PIN":
                pin = master["pins"].setdefault(words[1].split("[")[0], {"direction": "INPUT", "use": "SIGNAL"})
            elif words[0] == "END" and len(words) > 1:
                if pin is not None:
                    pin = None
                elif words[1] in masters:
                    master = None
            elif pin is not None:
                if words[0] in ("DIRECTION", "USE"):
                    pin[words[0].lower()] = words[1]
            elif words[0] == "SIZE":
                master["area"] = float(words[1]) * float(words[3])
            elif words[0] == "CLASS":
                master["class"] = words[1:]
    return masters


def identifier(token):
    # An escaped name that is a plain identifier is the same net as the plain name.
    if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", token[1:]):
        return token[1:]
    return token


def read_netlist(path, problems):
    raw = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), raw, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    # Find the one module
    headers = list(re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)", text))
    if len(headers) != 1:
        problems.add(f"{path}: {len(headers)} modules, expected one")
        if not headers:
            return None, [], {}, raw
    module = identifier(headers[0].group(1))
    body_start = text.find(";", headers[0].end()) + 1
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        problems.add(f"{path}: module {module} has no endmodule, so the netlist is cut short")
        body_end = len(text)

    # Read the statements of the body
    widths = {}
    instances = []
    statements = text[body_start:body_end].split(";")
    tail = statements.pop()
    if tail.strip():
        line = text.count("\n", 0, body_end - len(tail.lstrip())) + 1
        problems.add(f"{path}:{line}: statement without a closing semicolon ({tail.split()[0]} ...)")
    offset = body_start
    for statement in statements:
        start = offset + len(statement) - len(statement.lstrip())
        offset += len(statement) + 1
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            high, low, names = declaration.groups()[1:]
            for name in names.split(","):
                if name.strip() and high is not None:
                    widths[identifier(name.strip())] = (int(high), int(low))
            continue
        match = INSTANCE.match(statement)
        if match and not CONNECTION.sub("", match.group(3)).strip(" \t\n,"):
            master, name, ports = match.groups()
            instances.append((master, name.lstrip("\\"), CONNECTION.findall(ports)))
        else:
            line = text.count("\n", 0, start) + 1
            problems.add(f"{path}:{line}: cannot read {statement.splitlines()[0][:60]!r}")
    return module, instances, widths, raw


def net_bits(expression, widths):
    bits = []
    for item in expression.replace("{", " ").replace("}", " ").split(","):
        item = item.strip()
        if not item or CONSTANT.match(item):
            continue
        match = OPERAND.match(item)
        if not match:
            raise ValueError(item)
        name, high, low = match.groups()
        name = identifier(name)
        if high is None and name in widths:
            high, low = widths[name]
        elif high is not None and low is None:
            low = high
        if high is None:
            bits.append(name)
            continue
        high, low = int(high), int(low)
        step = -1 if high >= low else 1
        bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return bits


def unit_of(name, table):
    for pattern, unit in table:
        if pattern.match(name):
            return unit
    return None


def cone(roots, children, direct):
    # Reuse a child's endpoint set where a node adds nothing, to keep memory low.
    empty = frozenset()
    memo = {}
    for root in roots:
        if root in memo:
            continue
        stack = [(root, iter(children[root]))]
        open_nodes = {root}
        while stack:
            node, pending = stack[-1]
            for child in pending:
                if child not in memo and child not in open_nodes:
                    stack.append((child, iter(children[child])))
                    open_nodes.add(child)
                    break
            else:
                stack.pop()
                open_nodes.discard(node)
                parts = {id(memo[child]): memo[child] for child in children[node] if child in memo and memo[child]}
                if direct[node]:
                    parts[0] = frozenset(direct[node])
                if not parts:
                    memo[node] = empty
                elif len(parts) == 1:
                    memo[node] = next(iter(parts.values()))
                else:
                    memo[node] = frozenset().union(*parts.values())
    return memo


def tied(votes):
    top = votes.most_common(2)
    return not top or len(top) == 2 and top[0][1] == top[1][1]


def main():
    usage = "usage: unit_cells.py [--map FILE] NETLIST [LEF ...]"
    arguments = sys.argv[1:]
    map_file = None
    if "--map" in arguments:
        at = arguments.index("--map")
        if at + 1 >= len(arguments):
            sys.exit(usage)
        map_file = arguments[at + 1]
        del arguments[at:at + 2]
    if not arguments:
        sys.exit(usage)
    sys.stdout.reconfigure(line_buffering=True)
    started = time.time()
    netlist, lef_files = arguments[0], arguments[1:]
    problems = Problems()
    unit_table = [(re.compile(pattern), unit) for pattern, unit in UNITS]
    layout_table = [(re.compile(pattern), unit) for pattern, unit in LAYOUT]

    # Read the kit and the netlist
    masters = read_lefs(lef_files, problems)
    if lef_files:
        print(f"unit_cells: {len(masters)} masters from {len(lef_files)} LEF files")
    try:
        module, instances, widths, raw = read_netlist(netlist, problems)
    except OSError as error:
        sys.exit(f"unit_cells: error: cannot read {netlist}: {error.strerror}")
    counted = sum(1 for match in INSTANCE_LINE.finditer(raw) if match.group(1) != "module")
    print(f"unit_cells: {netlist}: module {module}, {raw.count(chr(10))} lines, {len(instances)} instances read")

    # Give every pin a role
    def pin_role(master, pin):
        lef = masters.get(master)
        if lef and pin in lef["pins"]:
            entry = lef["pins"][pin]
            if entry["use"] in ("POWER", "GROUND"):
                return "supply"
            if entry["use"] == "CLOCK" or pin in CLOCK_PINS:
                return "clock"
            return "output" if entry["direction"] == "OUTPUT" else "input"
        if lef:
            problems.add(f"master {master} has no pin {pin} in the LEF files")
        if pin in SUPPLY_PINS:
            return "supply"
        if pin in CLOCK_PINS:
            return "clock"
        return "output" if pin in OUTPUT_PINS else "input"

    # Build the connectivity
    net_index = {}
    drivers = defaultdict(list)
    loads = defaultdict(list)
    inputs = defaultdict(list)
    clock_nets = set()
    roles = {}
    physical = Counter()
    missing = set()
    kind = []
    for index, (master, name, pins) in enumerate(instances):
        lef = masters.get(master)
        if lef_files and not lef and master not in missing:
            missing.add(master)
            problems.add(f"no LEF for master {master} ({name})")
        klass = lef["class"] if lef else []
        if PHYSICAL_MASTER.match(master) or klass[1:2] and klass[1] in PHYSICAL_CLASS:
            kind.append("physical")
            physical[re.sub(r"x\w+|_ASAP7.*", "", master)] += 1
            continue
        clocked = False
        for pin, expression in pins:
            if (master, pin) not in roles:
                roles[(master, pin)] = pin_role(master, pin)
            role = roles[(master, pin)]
            if role == "supply":
                continue
            try:
                bits = net_bits(expression, widths)
            except ValueError as error:
                problems.add(f"cannot read connection .{pin}({error}) of {name}")
                continue
            for bit, net in enumerate(bits):
                net = net_index.setdefault(net, len(net_index))
                if role == "output":
                    drivers[net].append(index)
                    continue
                loads[net].append((index, pin, bit))
                inputs[index].append(net)
                if role == "clock":
                    clocked = True
                    clock_nets.add(net)
        if klass[:1] == ["BLOCK"] or not lef and clocked and not STANDARD_MASTER.match(master):
            kind.append("macro")
        else:
            kind.append("register" if clocked else "logic")
    print(f"unit_cells: {len(net_index)} nets, {kind.count('register')} registers and clock gates, "
          f"{kind.count('macro')} macros, {sum(physical.values())} physical cells")

    # Place registers, macros and layout cells by name
    row = [None] * len(instances)
    for index, (master, name, pins) in enumerate(instances):
        if kind[index] == "physical":
            continue
        layout = unit_of(name, layout_table)
        if layout:
            row[index] = layout
        elif kind[index] != "logic":
            row[index] = unit_of(name, unit_table) or TOP_LEVEL

    # Collect the logic that feeds clock pins
    clock_logic = set()
    todo = list(clock_nets)
    seen = set(todo)
    while todo:
        net = todo.pop()
        for driver in drivers[net]:
            if kind[driver] == "logic" and driver not in clock_logic:
                clock_logic.add(driver)
                fresh = [net for net in inputs[driver] if net not in seen]
                seen.update(fresh)
                todo.extend(fresh)

    # Split it into tree buffers and mux logic
    # A buffer counts as tree only where it reaches clock pins through
    # buffers alone, so the select inverter of a clock mux stays with the mux.
    tree = set()
    todo = list(clock_nets)
    while todo:
        net = todo.pop()
        for driver in drivers[net]:
            if driver in clock_logic and driver not in tree and BUFFER_MASTER.match(instances[driver][0]):
                tree.add(driver)
                todo.extend(inputs[driver])
    for index in clock_logic:
        if row[index] is None:
            row[index] = CLOCK_TREE if index in tree else CLOCK_MUXES
    print(f"unit_cells: {len(clock_logic)} cells feed clock pins")

    # Link the logic to the registers and macro pins around it
    endpoint_unit = {}
    forward_children = defaultdict(list)
    forward_direct = defaultdict(list)
    backward_children = defaultdict(list)
    backward_direct = defaultdict(list)
    for net in range(len(net_index)):
        for driver in drivers[net]:
            for load, pin, bit in loads[net]:
                if kind[driver] != "logic":
                    if kind[load] == "logic":
                        backward_direct[load].append(driver)
                        endpoint_unit[driver] = row[driver]
                elif kind[load] == "logic":
                    forward_children[driver].append(load)
                    backward_children[load].append(driver)
                elif kind[load] == "register":
                    forward_direct[driver].append(load)
                    endpoint_unit[load] = row[load]
                else:
                    forward_direct[driver].append((load, pin, bit))
                    endpoint_unit[(load, pin, bit)] = row[load]

    # Attribute the logic forward, else backward
    # A tie forward is settled by the registers behind the cell, so the
    # inverter on a register output stays with its register.
    open_logic = [index for index in range(len(instances)) if kind[index] == "logic" and row[index] is None]
    forward = cone(open_logic, forward_children, forward_direct)
    ahead = {index: Counter(endpoint_unit[endpoint] for endpoint in forward[index]) for index in open_logic}
    unsettled = [index for index in open_logic if tied(ahead[index])]
    backward = cone(unsettled, backward_children, backward_direct)
    order = {unit: place for place, (pattern, unit) in enumerate(UNITS)}
    directions = Counter()
    for index in open_logic:
        behind = Counter(endpoint_unit[endpoint] for endpoint in backward.get(index, ()))
        votes = ahead[index] or behind
        if not votes:
            row[index] = TOP_LEVEL
            directions["unreached"] += 1
            continue
        best = max(votes.values())
        row[index] = min((unit for unit in votes if votes[unit] == best),
                         key=lambda unit: (-behind[unit], order.get(unit, len(order))))
        directions["forward" if ahead[index] else "backward"] += 1
    print(f"unit_cells: {len(open_logic)} logic cells attributed, {directions['forward']} forward, "
          f"{directions['backward']} backward, {directions['unreached']} reach no register")

    # Sum cells and area a row
    cells = Counter()
    area = Counter()
    for index, (master, name, pins) in enumerate(instances):
        if kind[index] != "physical":
            cells[row[index]] += 1
            if masters.get(master) and masters[master]["area"]:
                area[row[index]] += masters[master]["area"]
    rows = [unit for pattern, unit in UNITS] + [TOP_LEVEL] + [unit for pattern, unit in LAYOUT]
    rows += sorted(set(cells) - set(rows))
    total = sum(cells.values())
    total_area = sum(area.values())

    # Print the table
    heading = f"{'unit':<22}{'cells':>9}{'share':>8}" + (f"{'area um2':>12}{'share':>8}" if lef_files else "")
    print()
    print(heading)
    print("-" * len(heading))
    for unit in rows + ["total"]:
        count, size = (total, total_area) if unit == "total" else (cells[unit], area[unit])
        if unit == "total":
            print("-" * len(heading))
        line = f"{unit:<22}{count:>9}{100.0 * count / max(total, 1):>7.1f}%"
        if lef_files:
            line += f"{size:>12.1f}{100.0 * size / max(total_area, 1e-9):>7.1f}%"
        print(line)
    print()
    macros = kind.count("macro")
    kinds = ", ".join(f"{count} {name}" for name, count in sorted(physical.items()))
    print(f"standard cells {total - macros}, macros {macros}")
    print(f"physical cells {sum(physical.values())}, not in the table" + (f" ({kinds})" if kinds else ""))

    # Check that no instance went missing
    listed = total + sum(physical.values())
    print(f"instances in the netlist {counted}, in the table or physical {listed}")
    if listed != counted:
        problems.add(f"the table holds {listed} of the {counted} instances of the netlist")

    # Write the map only after a clean count
    # A picture must not take its colours from a table that failed.
    if map_file and problems:
        print(f"unit_cells: {map_file} not written")
    elif map_file:
        lines = [f"{name}\t{row[index]}\n" for index, (master, name, pins) in enumerate(instances)
                 if kind[index] != "physical"]
        Path(map_file).parent.mkdir(parents=True, exist_ok=True)
        partial = Path(f"{map_file}.partial")
        partial.write_text("".join(lines))
        partial.replace(map_file)
        print(f"unit_cells: {len(lines)} instances and their units written to {map_file}")
    print(f"unit_cells: {time.time() - started:.1f} s")
    if problems:
        print(f"unit_cells: FAIL, {len(problems)} problem{'s' * (len(problems) > 1)}, the first: {problems[0]}")
        sys.exit(1)
    print("unit_cells: PASS, every instance is counted once")


if __name__ == "__main__":
    main()
