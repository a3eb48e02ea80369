#!/usr/bin/env python3
# Power by class and unit

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict, deque

TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
SKIPPED_PINS = {"CLK", "RESET_B", "SCD", "SCE"}
CLOCK_BUFFERS = re.compile(r"sg13g2_(buf_|inv_|dlygate)")
CLOCK_GATES = re.compile(r"sg13g2_s?lgcp_")
SRAMS = re.compile(r"RM_IHPSG13_")
PHYSICAL_CELLS = re.compile(r"(fill|decap|tap|antenna)", re.IGNORECASE)
SPARE_PREFIX = "spare_"
LANE_NAMES = re.compile(r"u_demod\.g_lane\[(\d+)\]\.")

# A row may differ from the sum of its parts by the table's own rounding,
# which reaches 1.2e-7 of the row on A0.
ROW_TOLERANCE = 1e-6
SUM_TOLERANCE_W = 1e-6

started = time.monotonic()


def say(message):
    print(f"power report: {message}", flush=True)


def fail(message):
    print(f"power report: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(watts, total):
    return f"{100 * watts / total:.1f}%" if total else "-"


# Read the instance power table
def read_table(path):
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    rows = {}
    total = 0.0
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            fail(f"{path}: header is {header}, not {TABLE_HEADER}")
        for number, line in enumerate(text, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                fail(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                internal, switching, leakage, power = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            if min(internal, switching, leakage, power) < 0:
                fail(f"{path}:{number}: negative power in {line.rstrip()!r}")
            if abs(internal + switching + leakage - power) > ROW_TOLERANCE * power + 1e-15:
                fail(f"{path}:{number}: total {power} is not internal + switching + leakage")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, power)
            total += power
    if not rows:
        fail(f"{path} holds no instances")
    return rows, total


# Read the flat netlist into instances and nets
TOKENS = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<select>\[[^\]]*\])
  | (?P<mark>[().,;{}=#:])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def tokenize(text, path):
    position = 0
    for match in TOKENS.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: cannot parse {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)
    if position != len(text):
        fail(f"{path}: cannot parse the end of the file")


def expand(name, select):
    if select is None:
        return [name]
    bounds = select[1:-1].split(":")
    if len(bounds) == 1:
        return [f"{name}[{bounds[0].strip()}]"]
    high, low = int(bounds[0]), int(bounds[1])
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        tokens = list(tokenize(handle.read(), path))
    cells, pins, inputs, aliases = {}, {}, set(), []
    position = 0

    def take(kind=None, text=None):
        nonlocal position
        if position >= len(tokens):
            fail(f"{path}: ends inside a statement")
        token = tokens[position]
        if (kind and token[0] != kind) or (text and token[1] != text):
            fail(f"{path}: expected {text or kind} but found {token[1]!r} after token {position}")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def expression(stop):
        nets, depth = [], 0
        while True:
            kind, text = peek()
            if depth == 0 and text in stop:
                return nets
            take()
            if text in ("(", "{"):
                depth += 1
            elif text in (")", "}"):
                depth -= 1
            elif kind in ("name", "escaped"):
                select = take()[1] if peek()[0] == "select" else None
                nets += expand(text, select)

    take("name", "module")
    while peek()[1] != ";":
        take()
    take()
    while True:
        kind, word = take("name")
        if word == "endmodule":
            break
        if word in DECLARATIONS:
            names = []
            while peek()[1] != ";":
                token = take()
                if token[0] in ("name", "escaped"):
                    names.append(token[1])
            take()
            if word == "input":
                inputs.update(names)
            continue
        if word == "assign":
            left = expression({"="})
            take("mark", "=")
            right = expression({";"})
            take()
            if len(left) != len(right):
                fail(f"{path}: assign of {len(right)} bits to {len(left)} bits ({left[:1]})")
            aliases += zip(left, right)
            continue
        cell = word
        if peek()[1] == "#":
            take()
            take("mark", "(")
            expression({")"})
            take()
        instance = take()[1]
        if instance in cells:
            fail(f"{path}: instance {instance} is declared twice")
        take("mark", "(")
        connections = {}
        while peek()[1] != ")":
            if peek()[1] != ".":
                fail(f"{path}: {instance} connects by position, which this script does not read")
            take()
            pin = take("name")[1]
            take("mark", "(")
            connections[pin] = expression({")"})
            take()
            if peek()[1] == ",":
                take()
        take()
        take("mark", ";")
        cells[instance] = cell
        pins[instance] = connections
    return cells, pins, inputs, aliases


def join_aliases(pins, aliases):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        a, b = root(left), root(right)
        if a != b:
            parent[a] = b
    if parent:
        for connections in pins.values():
            for pin, nets in connections.items():
                connections[pin] = [root(net) for net in nets]
    return root


# Read the switching activity of pins and ports
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}\s*$')


def read_activity(path):
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    toggles = {}
    other = 0
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            if not line.startswith('set "::so::activity('):
                other += 1
                continue
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                rate = float(match.group(2))
                float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            toggles[re.sub(r"\\(.)", r"\1", match.group(1))] = rate
    if not toggles:
        fail(f"{path} holds no activity")
    return toggles, other


# Write tables as aligned text or reStructuredText
def layout(header, rows, rst, literal=()):
    rows = [[str(cell) if str(cell) else "-" for cell in row] for row in rows]
    if rst:
        rows = [[f"``{cell}``" if column in literal and cell != "-" else cell for column, cell in enumerate(row)]
                for row in rows]
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"-?[\d,.]+%?|-", row[column]) for row in rows) if rows else False
               for column in range(len(header))]

    def line(row):
        cells = [cell.rjust(width) if right else cell.ljust(width)
                 for cell, width, right in zip(row, widths, numeric)]
        return "  ".join(cells).rstrip()

    rule = "  ".join("=" * width for width in widths)
    if rst:
        return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])
    return "\n".join([line(header), "  ".join("-" * width for width in widths)] + [line(row) for row in rows])


def main():
    parser = argparse.ArgumentParser(description="Power of a routed layout by class, clock tree level and unit.")
    parser.add_argument("--table", required=True, help="instance power table (TSV) of the sign-off power check")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same layout")
    parser.add_argument("--activity", help="pin activity (Tcl) of the same run, for clock gate and register duties")
    parser.add_argument("--name", required=True, help="label of the layout and run")
    parser.add_argument("--out", required=True, help="report to write (.rst)")
    parser.add_argument("--clocks", default="core_clk adc_clk", help="clock ports, separated by spaces")
    arguments = parser.parse_args()
    clock_ports = arguments.clocks.split()

    # Read the inputs
    say(f"reading {arguments.table}")
    table, table_total = read_table(arguments.table)
    say(f"{len(table)} instances, {table_total * 1e3:.3f} mW")
    say(f"reading {arguments.netlist}")
    cells, pins, inputs, aliases = read_netlist(arguments.netlist)
    join_aliases(pins, aliases)
    say(f"{len(cells)} instances, {len(aliases)} assigned nets")
    toggles = None
    if arguments.activity:
        say(f"reading {arguments.activity}")
        toggles, other_lines = read_activity(arguments.activity)
        say(f"{len(toggles)} pins and ports with activity, {other_lines} other lines skipped")

    # Match the table with the netlist
    missing_rows = sorted(name for name in cells if name not in table)
    if missing_rows:
        fail(f"{len(missing_rows)} netlist instances have no row in the table, such as {missing_rows[0]}")
    absent = [name for name in table if name not in cells and not PHYSICAL_CELLS.search(table[name][0])]
    powered = [name for name in absent if table[name][4] > 0]
    if powered:
        fail(f"{len(powered)} instances with power are not in the netlist, such as {powered[0]}")
    for name, cell in cells.items():
        if table[name][0] != cell:
            fail(f"{name} is a {cell} in the netlist but a {table[name][0]} in the table")

    # Index the loads of every net
    loads = defaultdict(list)
    cell_pins = defaultdict(set)
    for name, connections in pins.items():
        cell_pins[cells[name]].update(connections)
        for pin, nets in connections.items():
            if pin not in OUTPUT_PINS and not pin.startswith("A_DOUT"):
                for net in nets:
                    loads[net].append((name, pin))
    register_cells = {cell for cell, used in cell_pins.items()
                      if "CLK" in used and ("Q" in used or "Q_N" in used) and not CLOCK_GATES.match(cell)}

    # Trace each clock through buffers and gates to its sinks
    tree = {}
    gates = {}
    sinks = {}
    odd_loads = []
    reached_twice = []
    for port in clock_ports:
        if port not in inputs:
            fail(f"clock port {port} is not an input of the netlist")
        if not loads[port]:
            fail(f"clock port {port} drives nothing")
        queue = deque([(port, 0, None)])
        while queue:
            net, level, gate = queue.popleft()
            for name, pin in loads[net]:
                cell = cells[name]
                seen = tree.get(name) or gates.get(name) or sinks.get(name)
                if seen:
                    reached_twice.append((name, seen["port"], port))
                    continue
                if CLOCK_BUFFERS.match(cell) and pin == "A":
                    tree[name] = {"port": port, "level": level + 1, "gate": gate}
                    for out in ("X", "Y"):
                        for next_net in pins[name].get(out, []):
                            queue.append((next_net, level + 1, gate))
                elif CLOCK_GATES.match(cell) and pin == "CLK":
                    gates[name] = {"port": port, "level": level, "gate": gate}
                    for next_net in pins[name].get("GCLK", []):
                        queue.append((next_net, level, name))
                elif (cell in register_cells and pin == "CLK") or (SRAMS.match(cell) and pin == "A_CLK"):
                    sinks[name] = {"port": port, "level": level, "gate": gate}
                else:
                    odd_loads.append((name, pin, port))
    say(f"clock network: {len(tree)} buffers, {len(gates)} gates, {len(sinks)} sinks")

    # Sort every instance into a class
    classes = {}
    for name, (cell, *_) in table.items():
        if name not in cells:
            classes[name] = "physical" if PHYSICAL_CELLS.search(cell) else "absent"
        elif PHYSICAL_CELLS.search(cell):
            classes[name] = "physical"
        elif SRAMS.match(cell):
            classes[name] = "sram"
        elif name.startswith(SPARE_PREFIX):
            classes[name] = "spare flop" if cell in register_cells else "spare gate"
        elif name in tree:
            classes[name] = "clock tree"
        elif CLOCK_GATES.match(cell):
            classes[name] = "clock gate"
        elif cell in register_cells:
            classes[name] = "register"
        else:
            classes[name] = "data"
    power = {name: row[1:] for name, row in table.items()}

    def sums(names):
        totals = [0.0, 0.0, 0.0, 0.0]
        count = 0
        for name in names:
            count += 1
            for column, value in enumerate(power[name]):
                totals[column] += value
        return count, totals

    members = defaultdict(list)
    for name, kind in classes.items():
        members[kind].append(name)
    class_sum = sum(sums(names)[1][3] for names in members.values())
    if abs(class_sum - table_total) > SUM_TOLERANCE_W:
        fail(f"classes add up to {class_sum * 1e3:.6f} mW but the table to {table_total * 1e3:.6f} mW")

    # Name the units as scripts/unit_image.py does, in its match order
    lanes = sorted({int(match.group(1)) for name in cells for match in [LANE_NAMES.match(name)] if match})
    units = [("intake and FIFO", ["u_intake."]), ("bank read registers, multiplexer", ["u_banks."])]
    units += [(f"lane {lane}", [f"u_demod.g_lane[{lane}]."]) for lane in lanes]
    units += [("demodulation control, I/Q buffer", ["u_demod."]),
              ("phase", ["u_backend.u_phase."]),
              ("unwrap", ["u_backend.u_unwrap."]),
              ("solver, back-end control", ["u_backend."]),
              ("result queue", ["u_queue."]),
              ("registers and AXI", ["u_regs.", "u_axi."]),
              ("recipe", ["u_recipe."]),
              ("spare clusters", [SPARE_PREFIX]),
              ("clocking, clock tree, repair buffers", ["u_clk_rst.", "u_bank_writer."])]
    rest = len(units) - 1
    names = [name for name in cells if classes[name] != "physical"]
    index = {name: number for number, name in enumerate(names)}
    label = [None] * len(names)
    for number, name in enumerate(names):
        for unit, (title, prefixes) in enumerate(units):
            if any(name.startswith(prefix) for prefix in prefixes):
                label[number] = unit
                break
    named = {number for number, unit in enumerate(label) if unit is not None}

    # Spread the units to unnamed cells through the netlist
    # Clock tree cells and the clock, reset and scan pins join every unit, so
    # the search leaves them out. A cell at the same distance from two units
    # takes the one with more connections to it.
    nets = defaultdict(list)
    for number, name in enumerate(names):
        if name in tree:
            continue
        for pin, pin_nets in pins[name].items():
            if pin not in SKIPPED_PINS:
                for net in pin_nets:
                    nets[net].append(number)
    net_members = [[] for _ in names]
    net_list = list(nets.values())
    for net_number, numbers in enumerate(net_list):
        for number in numbers:
            net_members[number].append(net_number)
    frontier = [number for number in range(len(names)) if label[number] is not None and names[number] not in tree]
    while frontier:
        votes = {}
        for number in frontier:
            for net_number in net_members[number]:
                for other in net_list[net_number]:
                    if label[other] is None:
                        votes.setdefault(other, Counter())[label[number]] += 1
        frontier = []
        for other, tally in votes.items():
            label[other] = tally.most_common(1)[0][0]
            frontier.append(other)
    unreached = [number for number in range(len(names)) if label[number] is None and names[number] not in tree]
    for number in unreached:
        label[number] = rest

    # Give each unnamed clock gate the unit of the sinks it drives
    driven = defaultdict(Counter)
    for name, sink in sinks.items():
        if classes[name] not in ("register", "sram"):
            continue
        gate = sink["gate"]
        while gate:
            driven[gate][label[index[name]]] += 1
            gate = gates[gate]["gate"]
    gate_votes = 0
    idle_gates = []
    for name in members["clock gate"]:
        if index[name] in named:
            continue
        if driven[name]:
            label[index[name]] = driven[name].most_common(1)[0][0]
            gate_votes += 1
        else:
            idle_gates.append(name)
    unit_of = {name: label[index[name]] for name in names if name not in tree}
    say(f"units: {len(named)} cells named, {gate_votes} clock gates by their sinks, {len(unreached)} unreached")

    # Measure the duty of clock gates and register clocks
    gate_duty = {}
    register_duty = {}
    if toggles is not None:
        for port in clock_ports:
            if not toggles.get(port):
                fail(f"the activity gives no toggles for clock port {port}")
        for name, gate in gates.items():
            key = f"{name}.GCLK"
            if key not in toggles:
                fail(f"the activity has no entry for {key}")
            gate_duty[name] = toggles[key] / toggles[gate["port"]]
        for name in members["register"]:
            if name not in sinks:
                continue
            key = f"{name}.CLK"
            if key not in toggles:
                fail(f"the activity has no entry for {key}")
            register_duty[name] = toggles[key] / toggles[sinks[name]["port"]]

    # Build the tables
    total = table_total
    sections = []

    def power_row(label_text, group, extra=()):
        count, (internal, switching, leakage, whole) = sums(group)
        return [label_text, f"{count:,}", *extra, mw(internal), mw(switching), mw(leakage), mw(whole),
                share(whole, total)]

    power_header = ["Cells", "Internal", "Switching", "Leakage", "Total", "Share"]
    tree_ungated = [name for name in tree if tree[name]["gate"] is None]
    tree_gated = [name for name in tree if tree[name]["gate"] is not None]
    registers = members["register"]
    registers_ungated = [name for name in registers if name in sinks and sinks[name]["gate"] is None]
    registers_gated = [name for name in registers if name in sinks and sinks[name]["gate"] is not None]
    registers_unclocked = [name for name in registers if name not in sinks]
    class_rows = [
        power_row("clock tree, ungated", tree_ungated),
        power_row("clock tree, behind a gate", tree_gated),
        power_row("clock gates", members["clock gate"]),
        power_row("registers, ungated clock", registers_ungated),
        power_row("registers, gated clock", registers_gated),
    ]
    if registers_unclocked:
        class_rows.append(power_row("registers, no clock traced", registers_unclocked))
    class_rows += [
        power_row("SRAMs", members["sram"]),
        power_row("data logic", members["data"]),
        power_row("spare flops", members["spare flop"]),
        power_row("spare gates", members["spare gate"]),
        power_row("physical cells", members["physical"]),
    ]
    if members["absent"]:
        class_rows.append(power_row("not in the netlist, no power", members["absent"]))
    class_rows.append(power_row("total", [name for kind in members for name in members[kind]]))
    sections.append(("Classes", "Power in mW by class. Clock tree cells are the buffers and inverters on the "
                     "clock network. A gated clock passes at least one clock gate.",
                     ["Class"] + power_header, class_rows, ()))

    # Group the clock tree by level and by name
    def sizes(group):
        used = Counter(cells[name].replace("sg13g2_", "") for name in group)
        order = sorted(used, key=lambda cell: (cell.split("_")[0], int(re.sub(r"\D", "", cell.split("_")[-1]) or 0)))
        return ", ".join(f"{cell} ({used[cell]})" for cell in order)

    def tree_row(label_text, group, extra=()):
        count, (internal, switching, leakage, whole) = sums(group)
        return [*label_text, f"{count:,}", sizes(group), *extra, mw(internal), mw(switching), mw(whole),
                share(whole, total)]

    level_rows = []
    for port in clock_ports:
        depth = defaultdict(list)
        for name, cell in tree.items():
            if cell["port"] == port:
                depth[cell["level"]].append(name)
        for level in sorted(depth):
            ungated = sum(1 for name in depth[level] if tree[name]["gate"] is None)
            level_rows.append(tree_row([port, level], depth[level], [f"{len(depth[level]) - ungated:,}"]))
    sections.append(("Clock tree by level", "Level 1 is the buffer on the port. Clock gates do not count as a level.",
                     ["Clock", "Level", "Cells", "Sizes", "Behind a gate", "Internal", "Switching", "Total", "Share"],
                     level_rows, (0, 3)))
    patterns = defaultdict(list)
    for name in tree:
        patterns[re.sub(r"\d+", "#", name)].append(name)
    pattern_rows = [tree_row([pattern], group) for pattern, group in
                    sorted(patterns.items(), key=lambda item: -sums(item[1])[1][3])]
    sections.append(("Clock tree by name", "Digits in the names are replaced by #.",
                     ["Name", "Cells", "Sizes", "Internal", "Switching", "Total", "Share"], pattern_rows, (0, 2)))

    # Split registers and clock gates by clock
    register_rows = []
    for port in clock_ports:
        for gated, text in ((False, "ungated"), (True, "gated")):
            group = [name for name in registers if name in sinks and sinks[name]["port"] == port
                     and (sinks[name]["gate"] is not None) == gated]
            register_rows.append(power_row(f"{port}, {text}", group))
    if registers_unclocked:
        register_rows.append(power_row("no clock traced", registers_unclocked))
    register_rows.append(power_row("all registers", registers))
    sections.append(("Registers", "The internal power of a register is mostly that of its clock pin.",
                     ["Clock"] + power_header, register_rows, ()))
    gate_rows = []
    for port in clock_ports:
        for nested, text in ((False, "on the tree"), (True, "behind another gate")):
            group = [name for name in members["clock gate"] if name in gates and gates[name]["port"] == port
                     and (gates[name]["gate"] is not None) == nested]
            gate_rows.append(power_row(f"{port}, {text}", group))
    loose_gates = [name for name in members["clock gate"] if name not in gates]
    if loose_gates:
        gate_rows.append(power_row("no clock traced", loose_gates))
    sections.append(("Clock gates", "", ["Clock"] + power_header, gate_rows, ()))

    # List the SRAMs
    sram_rows = [[name, cells[name], *(mw(value) for value in power[name]), share(power[name][3], total)]
                 for name in sorted(members["sram"])]
    sections.append(("SRAMs", "", ["Instance", "Cell", "Internal", "Switching", "Leakage", "Total", "Share"],
                     sram_rows, (0, 1)))

    # Sum the power by unit
    unit_header = ["Unit", "Registers", "Registers mW", "Clock gates mW", "Data logic mW", "SRAMs mW", "Total mW",
                   "Share"]
    if toggles is not None:
        unit_header.append("Clock duty")
    by_unit = defaultdict(lambda: defaultdict(list))
    for name, unit in unit_of.items():
        kind = classes[name]
        if kind in ("register", "clock gate", "data", "sram"):
            by_unit[unit][kind].append(name)
    unit_rows = []
    for unit, (title, prefixes) in enumerate(units):
        groups = by_unit[unit]
        whole = sum(sums(groups[kind])[1][3] for kind in groups)
        row = [title, f"{len(groups['register']):,}"]
        row += [mw(sums(groups[kind])[1][3]) for kind in ("register", "clock gate", "data", "sram")]
        row += [mw(whole), share(whole, total)]
        if toggles is not None:
            duties = [register_duty[name] for name in groups["register"] if name in register_duty]
            row.append(f"{100 * sum(duties) / len(duties):.1f}%" if duties else "-")
        unit_rows.append(row)
    for title, kinds in (("clock tree", ["clock tree"]), ("spare cells", ["spare flop", "spare gate"]),
                         ("physical cells", ["physical", "absent"])):
        whole = sum(sums(members[kind])[1][3] for kind in kinds)
        unit_rows.append([title, "", "", "", "", "", mw(whole), share(whole, total)]
                         + ([""] if toggles is not None else []))
    unit_sum = sum(sums(groups[kind])[1][3] for groups in by_unit.values() for kind in groups)
    own_rows = ("clock tree", "spare flop", "spare gate", "physical", "absent")
    unit_sum += sum(sums(members[kind])[1][3] for kind in own_rows)
    if abs(unit_sum - table_total) > SUM_TOLERANCE_W:
        fail(f"units add up to {unit_sum * 1e3:.6f} mW but the table to {table_total * 1e3:.6f} mW")
    unit_rows.append(["total", f"{len(registers):,}"]
                     + [mw(sum(sums(by_unit[unit][kind])[1][3] for unit in by_unit))
                        for kind in ("register", "clock gate", "data", "sram")]
                     + [mw(unit_sum), share(unit_sum, total)] + ([""] if toggles is not None else []))
    unit_text = ("Cells with a hierarchical name take the unit of their name. Other cells take the unit of the "
                 "nearest named cell through the netlist, leaving out clock tree cells and the pins "
                 f"{', '.join(sorted(SKIPPED_PINS))}, and unnamed clock gates take the unit that most of the "
                 "registers and SRAMs behind them have. The spare, clock tree and physical cells are rows of "
                 "their own.")
    if toggles is not None:
        unit_text += (" Clock duty is the mean over the unit's registers of the toggles at the clock pin over "
                      "those at the clock port.")
    sections.append(("Units", unit_text, unit_header, unit_rows, ()))

    # Bin the clock gates by duty
    if toggles is not None:
        bins = [(0.0, 0.0, "never enabled"), (0.0, 0.01, "up to 1%"), (0.01, 0.05, "1% to 5%"),
                (0.05, 0.10, "5% to 10%"), (0.10, 0.25, "10% to 25%"), (0.25, 0.50, "25% to 50%"),
                (0.50, 0.75, "50% to 75%"), (0.75, 0.999, "75% to 99.9%"), (0.999, 1.001, "always enabled")]
        behind = Counter()
        for name, sink in sinks.items():
            if sink["gate"] and classes[name] == "register":
                behind[sink["gate"]] += 1
        binned = defaultdict(list)
        for name, duty in gate_duty.items():
            for low, high, text in bins:
                if (duty == 0 and high == 0) or (low < duty <= high and high > 0):
                    binned[text].append(name)
                    break
            else:
                fail(f"clock gate {name} has a duty of {duty:.4f}, above its clock's")
        histogram_rows = []
        for low, high, text in bins:
            group = binned[text]
            bar = "#" * round(50 * len(group) / max(len(gate_duty), 1))
            histogram_rows.append([text, f"{len(group):,}", f"{sum(behind[name] for name in group):,}",
                                   mw(sums(group)[1][3]), bar or "-"])
        sections.append(("Clock gate duty", "Duty is the toggles at GCLK over those at the gate's clock port. "
                         "Registers counts the registers whose nearest gate is in the row, and the power is that "
                         "of the gates alone.", ["Duty", "Gates", "Registers", "Gates mW", "Histogram"],
                         histogram_rows, (4,)))

    # Rank the highest-power cells
    top_tree = sorted(tree, key=lambda name: -power[name][3])[:10]
    top_rows = [[name, cells[name].replace("sg13g2_", ""), tree[name]["port"], tree[name]["level"],
                 mw(power[name][0]), mw(power[name][1]), mw(power[name][3]), share(power[name][3], total)]
                for name in top_tree]
    sections.append(("Highest-power clock tree cells", "",
                     ["Instance", "Cell", "Clock", "Level", "Internal", "Switching", "Total", "Share"],
                     top_rows, (0, 1, 2)))
    top_registers = sorted(registers, key=lambda name: -power[name][3])[:5]
    top_rows = [[name, cells[name].replace("sg13g2_", ""), units[unit_of[name]][0],
                 mw(power[name][0]), mw(power[name][1]), mw(power[name][3])] for name in top_registers]
    sections.append(("Highest-power registers", "",
                     ["Instance", "Cell", "Unit", "Internal", "Switching", "Total"], top_rows, (0, 1)))

    # List what the trace did not expect
    notes = []
    if odd_loads:
        kinds = Counter(f"{cells[name]}.{pin}" for name, pin, port in odd_loads)
        notes.append(f"{len(odd_loads)} clock net loads are no buffer input, gate clock or sink clock pin: "
                     + ", ".join(f"``{kind}`` ({count})" for kind, count in kinds.most_common(8)) + ".")
    if reached_twice:
        notes.append(f"{len(reached_twice)} cells are reached by the clock trace more than once, such as "
                     f"``{reached_twice[0][0]}`` (from {reached_twice[0][1]} and {reached_twice[0][2]}).")
    stray = [name for name in members["data"] if CLOCK_BUFFERS.match(cells[name]) and name.startswith("clk")]
    if stray:
        notes.append(f"{len(stray)} buffers named as clock tree cells are not on a traced clock, "
                     f"such as ``{stray[0]}``.")
    if registers_unclocked:
        notes.append(f"{len(registers_unclocked)} registers are reached from no clock port, such as "
                     f"``{registers_unclocked[0]}``.")
    if loose_gates:
        notes.append(f"{len(loose_gates)} clock gates are reached from no clock port, "
                     f"such as ``{loose_gates[0]}``.")
    unclocked_srams = [name for name in members["sram"] if name not in sinks]
    if unclocked_srams:
        notes.append(f"{len(unclocked_srams)} SRAMs are reached from no clock port, "
                     f"such as ``{unclocked_srams[0]}``.")
    if idle_gates:
        notes.append(f"{len(idle_gates)} unnamed clock gates drive no register or SRAM and keep the unit of "
                     f"their enable, such as ``{idle_gates[0]}``.")
    if unreached:
        notes.append(f"{len(unreached)} unnamed cells reach no named cell through the netlist and count under "
                     f"{units[rest][0]}.")
    if members["absent"]:
        notes.append(f"{len(members['absent'])} table rows without power are not in the netlist.")

    # Write the report
    title = f"Power of {arguments.name}"
    lines = [title, "=" * len(title), "",
             f"This report was written by scripts/power_report.py from the instance power table "
             f"{arguments.table} and the netlist {arguments.netlist}"
             + (f", with the pin activity {arguments.activity}" if arguments.activity else "")
             + f". The table's total is {table_total * 1e3:.3f} mW over {len(table):,} instances, and the "
             f"classes add up to {class_sum * 1e3:.3f} mW. Power is in mW and shares are of the total.", ""]
    for heading, text, header, rows, literal in sections:
        lines += [heading, "-" * len(heading), ""]
        if text:
            lines += [text, ""]
        lines += [layout(header, rows, rst=True, literal=literal), ""]
    if notes:
        lines += ["Notes", "-----", ""] + [f"* {note}" for note in notes] + [""]
    out_folder = os.path.dirname(arguments.out)
    if out_folder and not os.path.isdir(out_folder):
        fail(f"no folder for {arguments.out}")
    with open(arguments.out, "w") as report:
        report.write("\n".join(lines))

    # Print the summary
    for heading, text, header, rows, literal in sections:
        if heading in ("Classes", "Units", "Clock gate duty", "Highest-power clock tree cells",
                       "Highest-power registers"):
            print(f"\n{heading} ({arguments.name})\n")
            print(layout(header, rows, rst=False))
    for note in notes:
        print(f"\nnote: {note.replace('``', '')}")
    print()
    say(f"classes add up to {class_sum * 1e3:.3f} mW, table total {table_total * 1e3:.3f} mW")
    say(f"wrote {arguments.out} in {time.monotonic() - started:.0f} s")


if __name__ == "__main__":
    main()
