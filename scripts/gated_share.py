#!/usr/bin/env python3
"""Count the flip-flops of a flat netlist whose clock comes from a clock gate."""

import argparse
import re
import sys
from collections import Counter

FLOP = re.compile(r"^sg13g2_s?df\w*$")
GATE = re.compile(r"^sg13g2_s?lgcp_\d+$")
DECLARATION = re.compile(r"^(input|output|inout|wire|supply0|supply1)\b")
ASSIGN = re.compile(r"^assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)$", re.S)
PIN_START = re.compile(r"\.(\w+)\s*\(")


def fail(message):
    sys.exit(f"gated_share: {message}")


def parse_pins(text, where):
    pins = {}
    position = 0
    while True:
        match = PIN_START.search(text, position)
        if not match:
            break
        if text[position:match.start()].strip(" \n\t,"):
            fail(f"cannot read the pins of {where}: {text[position:match.start()].strip()[:60]}")
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
            index += 1
        if depth:
            fail(f"unbalanced pin list in {where}")
        pins[match.group(1)] = text[match.end():index - 1].strip()
        position = index
    if text[position:].strip(" \n\t,"):
        fail(f"cannot read the pins of {where}: {text[position:].strip()[:60]}")
    return pins


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist holds one")
    name, _, body = modules[0]

    # Read every statement, and stop on one of another kind
    cells = []
    aliases = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or DECLARATION.match(statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {name}: {statement[:80]}")
        cells.append((match.group(1), match.group(2).strip(), parse_pins(match.group(3), match.group(2))))
    if not cells:
        fail(f"no cells in module {name}")
    return name, cells, aliases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--by-unit", action="store_true", help="also list the ungated flops by unit")
    args = parser.parse_args()

    print(f"gated_share: reading {args.netlist}")
    name, cells, aliases = read_netlist(args.netlist)

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # Find the gated clock nets
    gated_nets = {}
    for cell_type, instance, pins in cells:
        if GATE.match(cell_type):
            if "GCLK" not in pins:
                fail(f"clock gate {instance} has no GCLK pin")
            gated_nets[resolve(pins["GCLK"])] = instance

    # Sort every flop by the driver of its clock pin
    flops = 0
    gated = 0
    ungated_units = Counter()
    for cell_type, instance, pins in cells:
        if not FLOP.match(cell_type):
            continue
        if "CLK" not in pins:
            fail(f"flop {instance} ({cell_type}) has no CLK pin")
        flops += 1
        if resolve(pins["CLK"]) in gated_nets:
            gated += 1
        else:
            unit = instance.lstrip("\\").split(".")[0]
            ungated_units[unit if "." in instance else "top"] += 1
    if flops == 0:
        fail(f"no flip-flops in module {name}")

    print(f"gated_share: module {name}, {len(cells)} cells, {len(gated_nets)} clock gates")
    if args.by_unit:
        for unit, count in sorted(ungated_units.items()):
            print(f"gated_share: ungated in {unit}: {count}")
    print(f"gated_share: {gated} of {flops} flops on a gated clock ({100.0 * gated / flops:.2f}%)")


if __name__ == "__main__":
    main()
