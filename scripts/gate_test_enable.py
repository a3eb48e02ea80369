#!/usr/bin/env python3
"""Connect the test enable of inferred clock gates to scan_en in a flat netlist."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+|RM_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "Z"}
SWEPT = re.compile(r"sg13g2_(buf_\d+|tiehi|tielo)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", default="sg13g2_slgcp_1")
    parser.add_argument("--keep", default="u_axi_gate", help="gates whose name holds this keep their test enable")
    parser.add_argument("--port", default="scan_en")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if not re.search(rf"\binput\s+{args.port}\s*;", text):
        sys.exit(f"gate_test_enable: {args.port} is no input of the netlist")

    # Parse the cells
    cells = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        cells.append({"type": match.group(2), "name": match.group(3).strip(), "pins": pins, "span": match.span()})

    # Rewire the test enables
    rewired = 0
    for cell in cells:
        if cell["type"] == args.gate and args.keep not in cell["name"] and cell["pins"].get("SCE") != args.port:
            cell["pins"]["SCE"] = args.port
            cell["changed"] = True
            rewired += 1
    print(f"gate_test_enable: {rewired} clock gates take {args.port}")

    # Sweep buffers and ties that drive nothing now
    ports = set(re.findall(r"\boutput\s+(?:\[[^\]]*\]\s*)?(\S+?)\s*;", text))
    assigned = " ".join(re.findall(r"\bassign\s+(.*?);", text, re.S))
    removed = 0
    while True:
        loads = Counter()
        for cell in cells:
            if cell.get("removed"):
                continue
            for pin, net in cell["pins"].items():
                if pin not in OUTPUTS:
                    loads[net] += 1
        dead = [
            cell for cell in cells
            if not cell.get("removed") and SWEPT.search(cell["type"])
            and all(loads[net] == 0 and net.split("[")[0] not in ports and net not in assigned
                    for pin, net in cell["pins"].items() if pin in OUTPUTS)
        ]
        if not dead:
            break
        for cell in dead:
            cell["removed"] = True
            removed += 1
    print(f"gate_test_enable: {removed} buffers and ties left without a load removed")

    # Write the netlist back
    pieces = []
    last = 0
    for cell in cells:
        if not (cell.get("changed") or cell.get("removed")):
            continue
        start, end = cell["span"]
        pieces.append(text[last:start])
        if not cell.get("removed"):
            indent = re.match(r"\s*", text[start:end]).group(0)
            # End escaped names with their space, which the parse stripped
            body = ",\n".join(
                f"{indent}  .{pin}({net}{' ' if net.startswith(chr(92)) else ''})" for pin, net in cell["pins"].items()
            )
            pieces.append(f"{indent}{cell['type']} {cell['name']} (\n{body}\n{indent});\n")
        last = end
    pieces.append(text[last:])
    with open(args.output, "w") as handle:
        handle.write("".join(pieces))


if __name__ == "__main__":
    main()
