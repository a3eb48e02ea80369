#!/usr/bin/env python3
# B1 gate count and frozen check

import argparse
import re
import sys

GATE_LIMIT = 30


def say(text):
    print(f"b1 compare: {text}", flush=True)


# Read the sections of a DEF that the check needs
def read_def(path):
    components = {}
    nets = {}
    special = {}
    pins = {}
    section = None
    statement = []
    units = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            head = stripped.split(" ", 1)[0]
            if head in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and stripped.endswith(";") and section is None:
                section = head
                continue
            if head == "END" and stripped.split()[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            name = text.split()[1]
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                components[name] = (text.split()[2], place.groups() if place else None)
            elif section == "PINS":
                pins[name] = text
            else:
                head_part = re.split(r"\s\+\s", text, maxsplit=1)
                connections = frozenset(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head_part[0].split(" ", 2)[2] if len(head_part[0].split(" ", 2)) > 2 else ""))
                use = re.search(r"\+ USE (\w+)", text)
                routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD)\s", text)
                segments = []
                for part in routing[1:]:
                    segments += [piece.strip(" ;") for piece in re.split(r"\sNEW\s", part)]
                record = (connections, use.group(1) if use else "SIGNAL", frozenset(segments))
                (special if section == "SPECIALNETS" else nets)[name] = record
    if units is None:
        raise SystemExit(f"b1 compare: no UNITS in {path}")
    return components, nets, special, pins, units


def is_spare(name):
    return re.match(r"spare_\d+_", name) is not None


def main():
    parser = argparse.ArgumentParser(description="B1 gate count and frozen check")
    parser.add_argument("start", help="A0 final DEF")
    parser.add_argument("final", help="B1 DEF")
    parser.add_argument("--changes", nargs="+", required=True, help="change names, as in the b1_CHANGE_ nets")
    parser.add_argument("--limit", type=int, default=GATE_LIMIT, help="spare cells a change may use")
    parser.add_argument("-o", "--output", help="report file")
    args = parser.parse_args()

    say(f"reading {args.start}")
    start_cells, start_nets, start_special, start_pins, _ = read_def(args.start)
    say(f"reading {args.final}")
    final_cells, final_nets, final_special, final_pins, units = read_def(args.final)
    say(f"{len(start_cells)} and {len(final_cells)} components, {len(start_nets)} and {len(final_nets)} nets")
    failures = []
    lines = []

    # Cells: none added, removed, moved, flipped or resized
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(final_cells)
                   if start_cells[name][1] != final_cells[name][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        lines.append(f"cells_{label} {len(names)}")
        if names:
            failures.append(f"{len(names)} cells {label}, e.g. {names[:5]}")

    # Ports and supply wiring stay as they were
    changed_pins = sorted(name for name in start_pins if final_pins.get(name) != start_pins[name])
    changed_pins += sorted(set(final_pins) - set(start_pins))
    lines.append(f"pins_changed {len(changed_pins)}")
    if changed_pins:
        failures.append(f"{len(changed_pins)} pins changed, e.g. {changed_pins[:5]}")
    changed_special = sorted(name for name in set(start_special) | set(final_special)
                             if start_special.get(name) != final_special.get(name))
    lines.append(f"supply_nets_changed {len(changed_special)}")
    if changed_special:
        failures.append(f"supply nets changed: {changed_special}")

    # Nets whose pins changed, and nets whose wires alone changed
    pin_changed = set()
    wire_changed = set()
    for name in set(start_nets) | set(final_nets):
        before = start_nets.get(name)
        after = final_nets.get(name)
        if before is None or after is None or before[0] != after[0]:
            pin_changed.add(name)
        elif before[2] != after[2]:
            wire_changed.add(name)
    lines.append(f"nets_with_new_pins {len(pin_changed)}")
    lines.append(f"nets_rewired_by_the_router {len(wire_changed)}")
    for name in sorted(wire_changed):
        lines.append(f"  moved_wire {name}")

    # Clock nets: no pin and no wire changed
    clock_nets = {name for name, record in start_nets.items() if record[1] == "CLOCK"}
    clock_nets |= {name for name, record in final_nets.items() if record[1] == "CLOCK"}
    clock_changed = sorted(clock_nets & (pin_changed | wire_changed))
    lines.append(f"clock_nets {len(clock_nets)}")
    lines.append(f"clock_nets_changed {len(clock_changed)}")
    if clock_changed:
        failures.append(f"{len(clock_changed)} clock nets changed: {clock_changed[:10]}")

    # Instances whose connections changed
    def connections(nets):
        by_inst = {}
        for name, record in nets.items():
            for inst, pin in record[0]:
                by_inst.setdefault(inst, set()).add((pin, name))
        return by_inst
    before_by_inst = connections(start_nets)
    after_by_inst = connections(final_nets)
    rewired = sorted(inst for inst in set(before_by_inst) | set(after_by_inst)
                     if inst != "PIN" and before_by_inst.get(inst) != after_by_inst.get(inst))

    # Count the spares of each change by the nets that it named
    used = {change: [] for change in args.changes}
    for inst in rewired:
        if not is_spare(inst):
            continue
        owners = {change for change in args.changes
                  for pin, net in after_by_inst.get(inst, ()) if net.startswith(f"b1_{change}_")}
        if len(owners) != 1:
            failures.append(f"spare {inst} changed but belongs to {sorted(owners) or 'no change'}")
            continue
        used[owners.pop()].append(inst)
    other = [inst for inst in rewired if not is_spare(inst)]
    lines.append(f"other_cells_rewired {len(other)}")
    for inst in other:
        lines.append(f"  rewired {inst}")
    for change in args.changes:
        count = len(used[change])
        verdict = "within" if count <= args.limit else "OVER"
        lines.append(f"gates_{change} {count}")
        for inst in used[change]:
            x, y = (int(value) / units for value in final_cells[inst][1][1:3])
            lines.append(f"  {change} {inst} {final_cells[inst][0]} at ({x:.2f}, {y:.2f}) um")
        say(f"{change}: {count} spare cells, {verdict} the limit of {args.limit}")
        if count > args.limit:
            failures.append(f"{change} uses {count} spare cells, over {args.limit}")
        if count == 0:
            failures.append(f"{change} changed no spare cell")

    for line in lines:
        if not line.startswith("  "):
            say(line)
    say(f"{len(wire_changed)} nets with unchanged pins got new wires from the router")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
            for failure in failures:
                handle.write(f"FAIL {failure}\n")
            handle.write("b1 compare: " + ("FAIL" if failures else "pass") + "\n")
    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say("FAIL")
        sys.exit(1)
    say("pass")


if __name__ == "__main__":
    main()
