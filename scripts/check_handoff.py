#!/usr/bin/env python3
"""Check the hand-off views of one revision against its netlist."""

import argparse
import os
import re
import struct
import sys

CORNERS = {"slow": ("1.12", 1.08), "typ": ("1", 1.20), "fast": ("0.88", 1.32)}
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")

faults = []


def fault(view, text):
    faults.append(f"{view}: {text}")
    print(f"FAIL {view}: {text}", flush=True)


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def expand(width, name):
    if not width:
        return [name]
    high, low = (int(bound) for bound in width.split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


# Ports of the netlist, bit by bit
def netlist_ports(path):
    text = read(path)
    header = re.search(r"^module\s+(\S+)\s*\(", text, re.M)
    if not header:
        return None, {}, 0
    ports = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+:\d+)\]\s+)?(\S+)\s*;", text, re.M):
        for bit in expand(width, name):
            ports[bit] = direction
    cells = len(re.findall(r"^\s*(?:sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(", text, re.M))
    return header.group(1), ports, cells


def check_netlists(folder, design):
    name, ports, cells = netlist_ports(os.path.join(folder, f"{design}.v"))
    power_name, power_ports, power_cells = netlist_ports(os.path.join(folder, f"{design}_power.v"))
    if name != design or power_name != design:
        fault("netlist", f"module {name} and {power_name}, expected {design}")
    if not ports:
        fault("netlist", "no ports")
    if set(SUPPLIES) & set(ports):
        fault("netlist", f"{design}.v has supply ports")
    for supply in SUPPLIES:
        if supply not in power_ports:
            fault("netlist", f"{design}_power.v has no {supply} port")
    if set(power_ports) - set(SUPPLIES) != set(ports):
        fault("netlist", "the two netlists have different signal ports")
    if cells == 0 or cells != power_cells:
        fault("netlist", f"{cells} and {power_cells} cells in the two netlists")
    print(f"netlist: {len(ports)} signal ports, {cells} cells", flush=True)
    return ports


def check_gds(folder, design, database):
    path = os.path.join(folder, f"{design}.gds")
    source = os.path.join(database, f"{design}.gds")
    if os.path.getsize(path) != os.path.getsize(source):
        fault("gds", f"{path} differs in size from {source}")
    names = set()
    with open(path, "rb") as handle:
        first = True
        while True:
            head = handle.read(4)
            if len(head) < 4:
                break
            length, kind = struct.unpack(">HH", head)
            if length < 4:
                fault("gds", f"record of length {length} at byte {handle.tell() - 4}")
                break
            body = handle.read(length - 4)
            if first and kind != 0x0002:
                fault("gds", "does not begin with a HEADER record")
            first = False
            if kind == 0x0606:
                names.add(body.rstrip(b"\0").decode(errors="replace"))
            if kind == 0x0400:
                break
    if design not in names:
        fault("gds", f"no cell named {design}")
    print(f"gds: {len(names)} cells, top {design} {'found' if design in names else 'missing'}", flush=True)


def check_lef(folder, design, ports, def_path):
    text = read(os.path.join(folder, f"{design}.lef"))
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    with open(def_path) as handle:
        head = "".join(next(handle) for _ in range(40))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", head)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", head)
    if not (size and units and die):
        fault("lef", "no SIZE, or no DIEAREA in the DEF")
    else:
        scale = float(units.group(1))
        width = (int(die.group(3)) - int(die.group(1))) / scale
        height = (int(die.group(4)) - int(die.group(2))) / scale
        if abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
            fault("lef", f"SIZE {size.group(1)} BY {size.group(2)}, die {width} by {height}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", body)
        layers = set()
        for port in re.findall(r"\bPORT\b(.*?)\bEND\b", body, re.S):
            layer = None
            for word in re.findall(r"LAYER\s+(\S+)\s*;|(RECT|POLYGON)\b", port):
                if word[0]:
                    layer = word[0]
                elif layer:
                    layers.add(layer)
        pins[name] = (use.group(1) if use else "", layers)
    for port in ports:
        if port not in pins:
            fault("lef", f"no pin {port}")
        elif not pins[port][1]:
            fault("lef", f"pin {port} has no shape")
    for supply, use in SUPPLIES.items():
        if supply not in pins:
            fault("lef", f"no supply pin {supply}")
        elif pins[supply][0] != use or pins[supply][1] != {"TopMetal1"}:
            fault("lef", f"supply pin {supply} is USE {pins[supply][0]} on {sorted(pins[supply][1])}")
    extra = set(pins) - set(ports) - set(SUPPLIES)
    if extra:
        fault("lef", f"pins that the netlist lacks: {sorted(extra)[:5]}")
    obstruction = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = set(re.findall(r"LAYER\s+(\S+)\s*;", obstruction.group(1))) if obstruction else set()
    for layer in LAYERS:
        if layer not in blocked:
            fault("lef", f"no obstruction on {layer}")
    counts = {}
    for port in ports:
        for layer in pins.get(port, ("", set()))[1]:
            counts[layer] = counts.get(layer, 0) + 1
    print(f"lef: {len(pins)} pins ({', '.join(f'{layer} {count}' for layer, count in sorted(counts.items()))}), "
          f"obstructions on {', '.join(sorted(blocked))}", flush=True)


# Liberty groups as (kind, name, start, end, parent)
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    groups = []
    stack = []
    for match in re.finditer(r"(\w+)\s*\(([^()]*)\)\s*\{|\}", text):
        if match.group(0) == "}":
            if not stack:
                return text, None
            index = stack.pop()
            kind, name, start, _, parent = groups[index]
            groups[index] = (kind, name, start, match.end(), parent)
        else:
            groups.append((match.group(1), match.group(2).strip().strip('"'), match.end(), None,
                           stack[-1] if stack else None))
            stack.append(len(groups) - 1)
    return text, None if stack else groups


def own_text(text, groups, index):
    kind, name, start, end, parent = groups[index]
    inner = text[start:end]
    return re.sub(r"\w+\s*\([^()]*\)\s*\{[^{}]*\}", "", inner)


def check_liberty(folder, design, ports, mode, corner):
    view = f"liberty {mode} {corner}"
    path = os.path.join(folder, f"{design}_{mode}_{corner}.lib")
    text, groups = liberty_groups(read(path))
    if groups is None:
        fault(view, "braces do not balance")
        return None
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    if not voltage or abs(float(voltage.group(1)) - CORNERS[corner][1]) > 1e-3:
        fault(view, f"nominal voltage {voltage.group(1) if voltage else 'missing'}, expected {CORNERS[corner][1]}")
    cells = [group[1] for group in groups if group[0] == "cell"]
    if cells != [design]:
        fault(view, f"cells {cells}, expected one named {design}")
    pins = {}
    for index, group in enumerate(groups):
        if group[0] == "pin":
            pins[group[1]] = {"index": index, "arcs": []}
    for index, group in enumerate(groups):
        if group[0] != "timing":
            continue
        parent = group[4]
        while parent is not None and groups[parent][0] not in ("pin", "bus"):
            parent = groups[parent][4]
        if parent is None or groups[parent][0] != "pin":
            continue
        body = own_text(text, groups, index)
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        pins[groups[parent][1]]["arcs"].append((related.group(1) if related else "",
                                                kind.group(1) if kind else "combinational", index))
    for port in ports:
        if port not in pins:
            fault(view, f"no pin {port}")
    extra = set(pins) - set(ports)
    if extra:
        fault(view, f"pins that the netlist lacks: {sorted(extra)[:5]}")
    timed_path = os.path.join(folder, "work", f"timed_{mode}_{corner}.txt")
    timed = [line.strip() for line in open(timed_path) if line.strip()]
    if not timed:
        fault(view, f"{timed_path} lists no port")
    clocks = {arc[0] for pin in pins.values() for arc in pin["arcs"]}
    missing = [port for port in timed if port not in clocks and port in pins and not pins[port]["arcs"]]
    for port in missing[:10]:
        fault(view, f"port {port} has a timed path but no arc")
    if len(missing) > 10:
        fault(view, f"{len(missing) - 10} more ports without an arc")
    # Latest clock-to-output delay, to compare the corners
    latest = 0.0
    for pin in pins.values():
        for related, kind, index in pin["arcs"]:
            if kind != "rising_edge":
                continue
            body = text[groups[index][2]:groups[index][3]]
            for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)", body):
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
                latest = max([latest] + numbers)
    arcs = sum(len(pin["arcs"]) for pin in pins.values())
    print(f"{view}: {len(pins)} pins, {arcs} arcs, {len(timed)} timed ports all with arcs"
          if not missing else f"{view}: {len(pins)} pins, {arcs} arcs, {len(missing)} timed ports without arcs", flush=True)
    return latest


def check_spef(folder, design, ports, corner):
    view = f"spef {corner}"
    path = os.path.join(folder, f"{design}_{corner}.spef")
    names = {}
    listed = set()
    nets = 0
    section = ""
    unit = None
    design_name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                nets += 1
                continue
            if nets:
                continue
            if line.startswith("*DESIGN "):
                design_name = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                unit = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "names" and line.startswith("*"):
                key, _, value = line.strip().partition(" ")
                names[key] = value
            elif section == "ports" and line.strip():
                word = line.split()[0]
                listed.add(names.get(word, word).replace("\\", ""))
    if design_name != design:
        fault(view, f"design {design_name}")
    if unit != CORNERS[corner][0]:
        fault(view, f"C_UNIT {unit} PF, expected {CORNERS[corner][0]}")
    if nets == 0:
        fault(view, "no nets")
    missing = [port for port in ports if port not in listed]
    if missing:
        fault(view, f"{len(missing)} ports not listed, such as {missing[0]}")
    print(f"{view}: {nets} nets, {len(listed)} ports, capacitance unit {unit} pF", flush=True)
    return nets


def sdc_commands(path):
    text = read(path).replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def check_sdc(folder, design, mode, core_period):
    view = f"sdc {mode}"
    commands = sdc_commands(os.path.join(folder, f"{design}_{mode}.sdc"))
    periods = {"func": {"core_clk": core_period, "adc_clk": 40.0}, "shift": {"core_clk": 50.0, "adc_clk": 50.0}}[mode]
    for clock, period in periods.items():
        found = [command for command in commands if command.startswith("create_clock")
                 and f"-name {clock} " in command]
        value = re.search(r"-period\s+([\d.]+)", found[0]) if found else None
        if not value or abs(float(value.group(1)) - period) > 1e-3:
            fault(view, f"clock {clock} not created with period {period}")
    divided = [command for command in commands if command.startswith("create_generated_clock")]
    if mode == "func":
        if len(divided) != 1 or "-name axi_clk" not in divided[0] or "-edges {1 2 5}" not in divided[0] \
                or "-source [get_ports {core_clk}]" not in divided[0]:
            fault(view, "no axi_clk generated from core_clk on edges 1 2 5")
    elif divided:
        fault(view, "a generated clock in shift mode")
    delayed = set()
    bounded = set()
    for command in commands:
        named = set(re.findall(r"get_ports \{([^}]*)\}", command))
        if command.startswith(("set_input_delay", "set_output_delay")):
            delayed |= named
        elif command.startswith("set_max_delay") or command.startswith("set_case_analysis"):
            bounded |= named
    timed = [line.strip() for line in open(os.path.join(folder, "work", f"timed_{mode}_typ.txt")) if line.strip()]
    missing = [port for port in timed if port not in delayed | bounded | set(periods)]
    for port in missing[:10]:
        fault(view, f"timed port {port} has no port delay or bound")
    print(f"{view}: {len(commands)} commands, {len(delayed)} ports with delays, "
          f"{len(divided)} generated clock{'s' if len(divided) != 1 else ''}", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the revision's hand-off folder")
    parser.add_argument("database", help="the folder of the signed-off database")
    parser.add_argument("--design", default="alp")
    parser.add_argument("--core-period", type=float, default=7.843,
                        help="core_clk period of the revision in mode func")
    args = parser.parse_args()

    expected = [f"{args.design}.gds", f"{args.design}.lef", f"{args.design}.v", f"{args.design}_power.v"]
    expected += [f"{args.design}_{corner}.spef" for corner in CORNERS]
    expected += [f"{args.design}_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    expected += [f"{args.design}_{mode}.sdc" for mode in MODES]
    sizes = {}
    for name in expected:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fault(name, "missing or empty")
        else:
            sizes[name] = os.path.getsize(path)
    if faults:
        sys.exit("check_handoff: FAIL, views missing")

    ports = check_netlists(args.folder, args.design)
    check_gds(args.folder, args.design, args.database)
    check_lef(args.folder, args.design, ports, os.path.join(args.database, f"{args.design}.def"))
    nets = {corner: check_spef(args.folder, args.design, ports, corner) for corner in CORNERS}
    if len(set(nets.values())) != 1:
        fault("spef", f"net counts differ between corners: {nets}")
    for mode in MODES:
        latest = {corner: check_liberty(args.folder, args.design, ports, mode, corner) for corner in CORNERS}
        # A view written with another corner loaded keeps that corner's delays
        if None not in latest.values() and not latest["slow"] > latest["typ"] > latest["fast"] > 0:
            fault(f"liberty {mode}", f"latest clock-to-output delays do not fall from slow to fast: {latest}")
        else:
            print(f"liberty {mode}: latest clock-to-output " +
                  ", ".join(f"{corner} {value:.3f} ns" for corner, value in latest.items()), flush=True)
        check_sdc(args.folder, args.design, mode, args.core_period)

    with open(os.path.join(args.folder, "work", "sizes.txt"), "w") as handle:
        for name, size in sizes.items():
            handle.write(f"{name} {size}\n")
    if faults:
        sys.exit(f"check_handoff: FAIL, {len(faults)} faults")
    print(f"check_handoff: pass, {len(sizes)} views", flush=True)


if __name__ == "__main__":
    main()
