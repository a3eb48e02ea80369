#!/usr/bin/env python3
# B1 logic finder

import argparse
import os
import random
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
LIBERTY = [os.path.join(PLATFORM, "lib/sg13g2_stdcell_slow_1p08V_125C.lib")]
PATTERNS = 4096


def say(text):
    print(f"b1 logic: {text}", flush=True)


# Read the cell functions
def read_liberty(path):
    cells = {}
    text = open(path).read()
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        name = match.group(1)
        start = match.end()
        depth = 1
        position = start
        while depth:
            character = text[position]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            position += 1
        body = text[start:position]
        sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
        pins = {}
        for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            pin_body = body[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
            function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body.split("timing")[0])
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        cells[name] = (sequential, pins)
    return cells


# Turn a Liberty function into Python over integers
# Precedence: ! and ' bind first, then & (or * or a space), then ^, then | (or +).
def compile_function(function):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!()&|^*+']", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(MASK^{primary()})"
        elif token == "(":
            result = alternatives()
            take()
        elif token in ("0", "1"):
            result = "0" if token == "0" else "MASK"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(MASK^{result})"
        return result

    def product():
        result = primary()
        while peek() is not None and (peek() in ("&", "*", "!", "(") or peek()[0].isalnum() or peek()[0] == "_"):
            if peek() in "&*":
                take()
            result = f"({result}&{primary()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result}^{product()})"
        return result

    def alternatives():
        result = exclusive()
        while peek() is not None and peek() in "|+":
            take()
            result = f"({result}|{exclusive()})"
        return result

    expression = alternatives()
    return compile(expression, function, "eval")


# Read a flat netlist
# SRAM buses come as concatenations, and only their read data is driven.
def read_netlist(path):
    text = open(path).read()
    body = text.split(";", 1)[1]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^(){}\s]*)\s*\)", connections):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\")
        for pin, bus in re.findall(r"\.(\w+)\(\{(.*?)\}\)", connections, re.S):
            for index, net in enumerate(reversed([item.strip() for item in bus.split(",")])):
                if net and not net.startswith(("1'b", "0'")):
                    pins[f"{pin}[{index}]"] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)
    ports = re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M)
    port_nets = []
    for high, low, name in ports:
        if high:
            for bit in range(int(low), int(high) + 1):
                port_nets.append(f"{name}[{bit}]")
        else:
            port_nets.append(name)
    return instances, port_nets


def pin_direction(cells, master, pin):
    if master not in cells:
        return "output" if "DOUT" in pin else "input"
    return cells[master][1].get(pin, ("input", None))[0]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances, self.ports = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin_direction(cells, master, pin) == "output":
                    self.driver[net] = (name, pin)

    def is_sequential(self, name):
        master = self.instances[name][0]
        return master not in self.cells or self.cells[master][0] or not any(
            function for direction, function in self.cells[master][1].values() if direction == "output")

    # Give every free net a pattern and evaluate the gates in order
    def simulate(self, free_value):
        mask = (1 << PATTERNS) - 1
        values = {}
        compiled = {}
        for net in self.ports:
            values[net] = free_value(net)
        order = []
        pending = {}
        for name, (master, pins) in self.instances.items():
            if self.is_sequential(name):
                for pin, net in pins.items():
                    if pin_direction(self.cells, master, pin) == "output":
                        values[net] = free_value(net)
                continue
            if master.startswith("sg13g2_tielo"):
                values[pins["L_LO"]] = 0
                continue
            if master.startswith("sg13g2_tiehi"):
                values[pins["L_HI"]] = mask
                continue
            pending[name] = [net for pin, net in pins.items()
                             if self.cells[master][1].get(pin, ("input", None))[0] == "input"
                             and pin not in ("VDD", "VSS")]
        # Levelise by repeated sweeps from the known nets
        ready = [name for name, inputs in pending.items() if all(net in values for net in inputs)]
        waiting = {}
        for name, inputs in pending.items():
            for net in inputs:
                waiting.setdefault(net, []).append(name)
        missing = {name: sum(1 for net in inputs if net not in values) for name, inputs in pending.items()}
        while ready:
            name = ready.pop()
            master, pins = self.instances[name]
            variables = {pin: values.get(net, 0) for pin, net in pins.items()}
            for pin, (direction, function) in self.cells[master][1].items():
                if direction != "output" or function is None or pin not in pins:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function)
                result = eval(compiled[key], {"MASK": mask, "v": variables}) & mask
                net = pins[pin]
                values[net] = result
                for load in waiting.get(net, []):
                    missing[load] -= 1
                    if missing[load] == 0:
                        ready.append(load)
        stuck = [name for name, count in missing.items() if count > 0]
        if stuck:
            raise SystemExit(f"b1 logic: {len(stuck)} gates have undriven inputs or a loop, e.g. {stuck[:3]}")
        return values


# Free patterns by name, so that two netlists see the same ones
def stimulus(seed):
    mask = (1 << PATTERNS) - 1
    cache = {}

    def value(net):
        if net not in cache:
            draw = random.Random(f"{seed}:{net}")
            word = draw.getrandbits(PATTERNS)
            # Keep high address bits mostly low, so that register decodes are exercised
            bit = re.search(r"(aw|ar)_addr\[(\d+)\](/Q)?$", net)
            if bit and int(bit.group(2)) >= 6:
                word &= draw.getrandbits(PATTERNS) & draw.getrandbits(PATTERNS) & draw.getrandbits(PATTERNS)
            cache[net] = word & mask
        return cache[net]
    return value


def register_output(netlist, register):
    # Accept the register's own Q net or the flop instance named after it
    for name, (master, pins) in netlist.instances.items():
        if name.split("$")[0] == register and netlist.is_sequential(name) and "Q" in pins:
            return pins["Q"]
    raise SystemExit(f"b1 logic: no register {register} in the netlist")


def register_input(netlist, register):
    for name, (master, pins) in netlist.instances.items():
        if name.split("$")[0] == register and "D" in pins:
            return name, pins["D"]
    return None, None


# Compare next-state functions of two netlists by name
def compare(args, cells):
    before = Netlist(args.before, cells)
    after = Netlist(args.after, cells)
    say(f"{len(before.instances)} cells in {args.before}, {len(after.instances)} in {args.after}")
    value = stimulus(args.seed)

    renamed = dict(pair.split("=", 1) for pair in args.rename)

    def register_name(name):
        base = name.split("$")[0]
        return renamed.get(base, base)

    # Registers carry their own names, nets do not, so free values follow the register
    def named(netlist):
        names = {}
        for name, (master, pins) in netlist.instances.items():
            if netlist.is_sequential(name):
                for pin, net in pins.items():
                    if pin in ("Q", "Q_N") or "DOUT" in pin:
                        names[net] = f"{register_name(name)}/{pin}"
        return names

    results = []
    for netlist in (before, after):
        names = named(netlist)
        values = netlist.simulate(lambda net: value(names.get(net, net)))
        inputs = {}
        for name, (master, pins) in netlist.instances.items():
            if netlist.is_sequential(name) and "D" in pins and "RM_" not in master:
                inputs[register_name(name)] = values.get(pins["D"])
        results.append(inputs)
    only_before = sorted(set(results[0]) - set(results[1]))
    only_after = sorted(set(results[1]) - set(results[0]))
    changed = sorted(name for name in set(results[0]) & set(results[1]) if results[0][name] != results[1][name])
    with open(args.output, "w") as handle:
        handle.write(f"# generated by scripts/b1_logic.py compare, {PATTERNS} patterns, seed {args.seed}\n")
        for name in only_before:
            handle.write(f"removed\t{name}\n")
        for name in only_after:
            handle.write(f"added\t{name}\n")
        for name in changed:
            handle.write(f"changed\t{name}\n")
    say(f"{len(only_after)} registers added, {len(only_before)} removed, {len(changed)} with a new next state")
    for kind, names in (("added", only_after), ("removed", only_before), ("changed", changed)):
        for name in names[:12]:
            say(f"  {kind} {name}")
        if len(names) > 12:
            say(f"  ... {len(names) - 12} more {kind}")
    say(f"wrote {args.output}")


# Find the A0 nets that the B1 changes reuse, by their function
def anchors(args, cells):
    netlist = Netlist(args.netlist, cells)
    say(f"{len(netlist.instances)} cells in {args.netlist}")
    value = stimulus(args.seed)
    values = netlist.simulate(value)
    mask = (1 << PATTERNS) - 1

    def q(register):
        return values[register_output(netlist, register)]

    acc_write = q("u_axi.acc_write")
    access = q("u_axi.acc_req") & values["axi_clk_en"]
    status = mask
    for bit in range(2, 12):
        aw = q(f"u_axi.aw_addr[{bit}]")
        ar = q(f"u_axi.ar_addr[{bit}]")
        address = (aw & acc_write) | (ar & ~acc_write & mask)
        want = (0x008 >> bit) & 1
        status &= address if want else ~address & mask
    next_bank = q("u_bank_writer.next_bank")
    state_bit = [(q("u_bank_writer.state[0]") & ~next_bank | q("u_bank_writer.state[2]") & next_bank) & mask,
                 (q("u_bank_writer.state[1]") & ~next_bank | q("u_bank_writer.state[3]") & next_bank) & mask]
    sos = q("u_bank_writer.u_intake_rst_sync.sync_stage2") & q("u_intake.beat_valid") & q("u_intake.beat_sos")
    scan_drop = sos & q("u_regs.enable") & state_bit[1]

    targets = {
        "status_select": status,
        "write_access": access & acc_write,
        "read_access": access & ~acc_write & mask,
        "scan_drop": scan_drop,
        "state_bit": state_bit[0],
        "write_strobe": q("u_axi.acc_wstrb[1]"),
        "write_bit": q("u_axi.acc_wdata[8]"),
        "request": q("u_axi.acc_req"),
        "write": acc_write,
        "clock_enable": values["axi_clk_en"],
    }

    # Where synthesis folded the clock enable into later gates, the ECO forms
    # an access from the request, its direction and the enable
    parts = {
        "write_access": ("request", "write", "clock_enable"),
        "read_access": ("request", "write", "clock_enable"),
    }
    ports = set(netlist.ports)
    by_value = {}
    for net, word in values.items():
        by_value.setdefault(word, []).append(net)

    lines = ["# generated by scripts/b1_logic.py anchors from " + args.netlist]
    found = {}
    for name, word in targets.items():
        if bin(word).count("1") < 8 or bin(word).count("1") > PATTERNS - 8:
            raise SystemExit(f"b1 logic: the stimulus sets {name} too rarely to tell nets apart")
        plain = sorted(net for net in by_value.get(word, []) if net not in ports)
        inverted = sorted(net for net in by_value.get(~word & mask, []) if net not in ports)
        say(f"{name}: {len(plain)} nets equal, {len(inverted)} complementary")
        found[name] = bool(plain or inverted)
        lines.append(f"set b1_anchor({name}) {{{' '.join(plain)}}}")
        lines.append(f"set b1_anchor({name}_n) {{{' '.join(inverted)}}}")

    # Check that every signal has a net, or nets to form it from
    status_ok = True
    for name in targets:
        if any(name in group for group in parts.values()):
            continue
        if found[name]:
            continue
        if name in parts and all(found[part] for part in parts[name]):
            say(f"  no net carries {name}, formed from {' and '.join(parts[name])}")
            continue
        say(f"  no net carries {name}")
        status_ok = False

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"wrote {args.output}")
    if not status_ok:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="B1 logic finder")
    parser.add_argument("--liberty", nargs="+", default=LIBERTY)
    parser.add_argument("--seed", default="b1")
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare", help="registers whose next state differs between two netlists")
    compare_parser.add_argument("before")
    compare_parser.add_argument("after")
    compare_parser.add_argument("--rename", nargs="*", default=[], metavar="OLD=NEW",
                                help="register of the second netlist that stands for one of the first")
    compare_parser.add_argument("-o", "--output", required=True)
    anchor_parser = commands.add_parser("anchors", help="A0 nets that the B1 changes reuse")
    anchor_parser.add_argument("netlist")
    anchor_parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    cells = {}
    for path in args.liberty:
        cells.update(read_liberty(path))
    say(f"{len(cells)} cells from {len(args.liberty)} Liberty files")
    if args.command == "compare":
        compare(args, cells)
    else:
        anchors(args, cells)


if __name__ == "__main__":
    main()
