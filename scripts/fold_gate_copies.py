#!/usr/bin/env python3
"""Fold clock gate copies of a flat netlist back into the gates they copy.

A copy is a clock gate named BASE_SUFFIX, where SUFFIX matches --suffix, and
BASE is a clock gate of the same cell. A copy folds only where its GATE,
SCE and CLK pins reach, through buffers and inverters alone, the same nets
with the same polarity as its base's do. Its loads then move onto the base's GCLK net, and the copy goes. The
result drives every register from the same enable and clock as before, so a
prover that reads a gate as the enable of its registers compares the same
function.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--suffix", required=True, help="regular expression of a copy's suffix")
    parser.add_argument("--gate-cell", default="sg13g2_slgcp_1")
    parser.add_argument("--buffer", default=r"sg13g2_(buf|dlygate)\w*", help="cells that pass a net on")
    parser.add_argument("--inverter", default=r"sg13g2_inv\w*", help="cells that invert a net")
    args = parser.parse_args()

    text = open(args.netlist).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if ";" in body:
            sys.exit(f"fold: cannot parse the instance {name} of {args.netlist}")
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.group(0))
    print(f"fold: {len(instances)} cell instances in {args.netlist}")

    # Trace a net back through buffers and inverters to the net that feeds
    # them, with the number of inversions on the way
    passes = {}
    buffer_cell = re.compile(args.buffer)
    inverter_cell = re.compile(args.inverter)
    for cell, pins, _ in instances.values():
        if buffer_cell.fullmatch(cell) and "A" in pins and "X" in pins:
            passes[pins["X"]] = (pins["A"], 0)
        elif inverter_cell.fullmatch(cell) and "A" in pins and "Y" in pins:
            passes[pins["Y"]] = (pins["A"], 1)

    def source(net):
        seen = set()
        inversions = 0
        while net in passes and net not in seen:
            seen.add(net)
            net, flip = passes[net]
            inversions ^= flip
        return f"{'not ' if inversions else ''}{net}"

    # Check each copy against its base
    suffix = re.compile(rf"^(.*?)({args.suffix})$")
    folds = []
    for name, (cell, pins, _) in instances.items():
        match = suffix.match(name)
        if cell != args.gate_cell or not match:
            continue
        base = match.group(1)
        if base not in instances or instances[base][0] != args.gate_cell:
            sys.exit(f"fold: {name} has no base gate {base}")
        base_pins = instances[base][1]
        for pin in ("GATE", "SCE", "CLK"):
            if source(pins.get(pin, "")) != source(base_pins.get(pin, "")):
                sys.exit(f"fold: {name}/{pin} reaches {source(pins.get(pin, ''))}, "
                         f"its base {base}/{pin} reaches {source(base_pins.get(pin, ''))}")
        folds.append((name, pins["GCLK"], base_pins["GCLK"]))
    if not folds:
        sys.exit(f"fold: no gate copy matches {args.suffix}")

    # Move the copies' loads onto their bases' clocks and drop the copies
    renames = {copy_net: base_net for _, copy_net, base_net in folds}
    for name, _, _ in folds:
        text = text.replace(instances[name][2], "", 1)

    def rename(match):
        net = match.group(2).strip()
        if net in renames:
            return f".{match.group(1)}({renames[net]} )" if renames[net].startswith("\\") else \
                f".{match.group(1)}({renames[net]})"
        return match.group(0)

    text = PIN.sub(rename, text)
    open(args.output, "w").write(text)
    print(f"fold: {len(folds)} gate copies folded into their bases, wrote {args.output}")


if __name__ == "__main__":
    main()
