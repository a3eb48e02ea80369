#!/usr/bin/env python3
"""Write a copy of a netlist with one scan chain fault, for the scan test's own check."""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_chains import read_report, verilog_name  # noqa: E402

FAULTS = ("cross", "cut", "order")


def scd_span(text, name):
    plain = name.replace("\\", "")
    found = re.search(r"\s" + re.escape(verilog_name(name)) + r"\s*\(", text)
    if not found:
        sys.exit(f"scan_break: no instance {plain} in the netlist")
    start = found.start()
    end = text.index(");", start)
    match = re.search(r"\.SCD\(([^()]*(?:\([^()]*\))?[^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"scan_break: {plain} has no SCD pin")
    return start + match.start(1), start + match.end(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=FAULTS, required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=100)
    args = parser.parse_args()

    chains = read_report(args.report)
    chain = chains[args.chain]["flops"]
    other = chains[(args.chain + 5) % len(chains)]["flops"]
    position = args.position

    # Pick the flops whose SCD nets move, each moving to the next one's place
    if args.fault == "cross":
        flops = [chain[position], other[position + 7]]
    elif args.fault == "cut":
        flops = [chain[position], chain[position + 10]]
    else:
        flops = [chain[position], chain[position + 2], chain[position + 1]]

    text = open(args.netlist).read()
    spans = [scd_span(text, name) for name in flops]
    nets = [text[first:last] for first, last in spans]
    moved = nets[1:] + nets[:1]
    for (first, last), net in sorted(zip(spans, moved), reverse=True):
        text = text[:first] + net + text[last:]
    open(args.output, "w").write(text)
    for name, old, new in zip(flops, nets, moved):
        print(f"scan_break: {args.fault}: {name.replace(chr(92), '')} SCD {old.strip()} -> {new.strip()}")


if __name__ == "__main__":
    main()
