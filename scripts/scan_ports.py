#!/usr/bin/env python3
"""Turn output ports of a flat netlist into internal wires, and rename cells.

--rename OLD=NEW gives the cell instance OLD the name NEW, for a prover's copy
in which a spare cell stands for a register of the RTL; --renames FILE reads
such pairs from a file, one "OLD NEW" a line. Names carry no logic.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="alp")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--rename", action="append", default=[])
    parser.add_argument("--renames")
    args = parser.parse_args()
    if args.renames:
        for line in open(args.renames):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"scan_ports: {args.renames}: not OLD NEW: {line.strip()}")
            args.rename.append("=".join(words))

    text = open(args.netlist).read()
    for item in args.rename:
        old, sep, new = item.partition("=")
        if not sep or not old or not new:
            sys.exit(f"scan_ports: --rename {item} is not OLD=NEW")
        text = rename(text, old, new)
    header = re.search(rf"^module\s+{re.escape(args.top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"scan_ports: no module {args.top} in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in args.port:
        if port not in names:
            sys.exit(f"scan_ports: {port} is no port of {args.top}")
        names.remove(port)

        # Declare the port as a wire of the same width
        declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", re.M)
        found = declaration.findall(text[header.end():])
        if len(found) != 1:
            sys.exit(f"scan_ports: {len(found)} output declarations of {port}")
        body = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                               text[header.end():], count=1)
        text = text[:header.end()] + body
        print(f"scan_ports: {port} is now a wire of {args.top}")

    ports = ",\n    ".join(names)
    text = text[:header.start(1)] + ports + text[header.end(1):]
    open(args.output, "w").write(text)


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def rename(text, old, new):
    """Rename one cell instance; its old name must occur once and the new one not at all."""
    pattern = re.compile(rf"^(\s*[A-Za-z_][A-Za-z0-9_]*\s+){re.escape(escaped(old))}(\s*\()", re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"scan_ports: {len(found)} cells named {old}")
    if re.search(rf"(^|\s){re.escape(escaped(new).strip())}(\s|\()", text):
        sys.exit(f"scan_ports: the name {new} is taken")
    print(f"scan_ports: cell {old} is now {new}")
    return pattern.sub(lambda match: match.group(1) + escaped(new) + match.group(2), text, count=1)


if __name__ == "__main__":
    main()
