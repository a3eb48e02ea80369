#!/usr/bin/env python3
"""Turn the layout's scan chain report into an include for the scan shift testbench."""

import argparse
import re
import sys

HEADER = re.compile(r"^chain (\d+) (\S+) (\d+) (\S+)$")
MEMBER = re.compile(r"^  (\S+)$")


def verilog_name(name):
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def read_report(path):
    chains = []
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        header = HEADER.match(line)
        member = MEMBER.match(line)
        if header:
            index, clock, length, end = header.groups()
            if int(index) != len(chains):
                sys.exit(f"scan_chains: {path}:{number}: chain {index} out of order")
            if end != f"scan_out[{index}]":
                sys.exit(f"scan_chains: {path}:{number}: chain {index} ends at {end}")
            chains.append({"clock": clock, "length": int(length), "flops": []})
        elif member and chains:
            chains[-1]["flops"].append(member.group(1))
        else:
            sys.exit(f"scan_chains: {path}:{number}: cannot read '{line}'")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--instance", default="dut")
    args = parser.parse_args()

    chains = read_report(args.report)
    if len(chains) != args.chains:
        sys.exit(f"scan_chains: {len(chains)} chains in {args.report}, expected {args.chains}")
    for index, chain in enumerate(chains):
        if chain["length"] != len(chain["flops"]) or chain["length"] == 0:
            sys.exit(f"scan_chains: chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
    names = [name for chain in chains for name in chain["flops"]]
    if len(set(names)) != len(names):
        sys.exit("scan_chains: a flop is listed in two places")

    longest = max(chain["length"] for chain in chains)
    with open(args.output, "w") as out:
        out.write(f"// Scan chains from {args.report}, written by scripts/scan_chains.py\n\n")
        out.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        out.write(f"localparam int LONGEST_CHAIN = {longest};\n")
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        out.write(f"localparam int REPORTED_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        clocks = ", ".join(f'"{chain["clock"]}"' for chain in chains)
        out.write(f"localparam string CHAIN_CLOCK [CHAIN_COUNT] = '{{{clocks}}};\n\n")

        # Tap every flop output, in chain order from scan_in
        out.write("wire [LONGEST_CHAIN-1:0] chain_flops [CHAIN_COUNT];\n")
        for index, chain in enumerate(chains):
            for position, name in enumerate(chain["flops"]):
                out.write(f"assign chain_flops[{index}][{position}] = {args.instance}.{verilog_name(name)}.Q;\n")
            if chain["length"] < longest:
                out.write(f"assign chain_flops[{index}][LONGEST_CHAIN-1:{chain['length']}] = '0;\n")

        out.write("\nfunction automatic string flop_name(int chain, int position);\n")
        out.write("  case (chain)\n")
        for index, chain in enumerate(chains):
            out.write(f"    {index}: case (position)\n")
            for position, name in enumerate(chain["flops"]):
                out.write(f'      {position}: return "{name.replace(chr(92), "")}";\n')
            out.write("    endcase\n")
        out.write("  endcase\n")
        out.write('  return "";\n')
        out.write("endfunction\n")
    print(f"scan_chains: {len(chains)} chains, {len(names)} flops, longest {longest}, written to {args.output}")


if __name__ == "__main__":
    main()
