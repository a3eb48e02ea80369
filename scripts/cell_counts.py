#!/usr/bin/env python3
"""Cell counts by unit of a flat netlist whose cell names carry their module path."""

import argparse
import re
import sys
from collections import Counter, defaultdict

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
SPLIT = ("u_demod", "u_backend")


def kind(cell):
    if cell.startswith("RM_"):
        return "macro"
    if cell.startswith("sg13g2_buf_"):
        return "buffer"
    if cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
        return "clock_gate"
    if re.match(r"sg13g2_(s?dfrbp|dl)", cell):
        return "register"
    return "logic"


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return ["top"]
    units = [parts[0]]
    if parts[0] in SPLIT and len(parts) > 2:
        sub = re.sub(r"\[\d+\]", "[*]", parts[1])
        units.append(f"{parts[0]}.{sub}")
        if sub != parts[1]:
            units.append(f"{parts[0]}.{parts[1]}")
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", help="write the table here as well")
    args = parser.parse_args()

    text = open(args.netlist).read()
    counts = defaultdict(Counter)
    for cell, name in CELL.findall(text):
        k = kind(cell)
        for unit in unit_of(name) + ["total"]:
            counts[unit][k] += 1
    if not counts:
        sys.exit(f"cell_counts: no cells found in {args.netlist}")

    fields = ["logic", "register", "clock_gate", "buffer", "tie", "macro"]
    head = f"{'unit':<28} {'cells':>8} {'logic_cells':>11} " + " ".join(f"{f:>10}" for f in fields)
    lines = [head]
    for unit in sorted(counts, key=lambda u: (u == "total", u)):
        c = counts[unit]
        allcells = sum(c.values())
        logic_cells = allcells - c["buffer"] - c["tie"]
        lines.append(f"{unit:<28} {allcells:>8} {logic_cells:>11} " + " ".join(f"{c[f]:>10}" for f in fields))
    table = "\n".join(lines)
    print(table)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(table + "\n")


if __name__ == "__main__":
    main()
