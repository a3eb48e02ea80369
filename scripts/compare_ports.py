#!/usr/bin/env python3
# Compare the output ports of two runs of the block, change by change
#
# Each input is a VCD written by power/alp_workload_dump.sv, which dumps the
# block instance bench.dut one level deep. The output ports are read from the
# top module's RTL, so that a port missing from either dump is an error, not a
# skip. Two runs agree when every output port takes the same values at the
# same times. Exit 0 on agreement, 1 on a difference, 2 when a file cannot be
# read or holds too little to compare.

import argparse
import re
import sys


def say(text):
    print(f"ports: {text}", flush=True)


# Output ports of the top module, with their widths
def read_outputs(rtl):
    outputs = {}
    pattern = re.compile(r"^\s*output\s+(?:logic|wire|reg)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")
    with open(rtl) as handle:
        for line in handle:
            if not line.lstrip().startswith("output"):
                continue
            match = pattern.match(line)
            if not match:
                raise ValueError(f"{rtl}: unparsed output declaration: {line.strip()}")
            width = 1
            if match.group(1):
                width = abs(int(match.group(2)) - int(match.group(3))) + 1
            outputs[match.group(4)] = width
    if not outputs:
        raise ValueError(f"{rtl}: no output ports")
    return outputs


# Changes of the named variables in the instance scope, as {name: [(time, value)]}
def read_vcd(path, scope, outputs):
    stack = []
    codes = {}
    widths = {}
    changes = {name: [] for name in outputs}
    time = None
    ended = False
    lines = 0

    def record(code, value):
        for name in codes.get(code, ()):
            if len(value) != widths[name]:
                value = value.rjust(widths[name], "0" if value[0] == "1" else value[0])
            history = changes[name]
            if history and history[-1][0] == time:
                history[-1] = (time, value)
            else:
                history.append((time, value))

    with open(path) as handle:
        for line in handle:
            lines += 1
            if not ended:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    stack.append(words[2])
                elif words[0] == "$upscope":
                    stack.pop()
                elif words[0] == "$var":
                    if tuple(stack[-len(scope):]) == scope and len(stack) >= len(scope):
                        name = words[4]
                        if name in outputs:
                            if int(words[2]) != outputs[name]:
                                raise ValueError(f"{path}: {name} is {words[2]} bits in the dump, {outputs[name]} in the RTL")
                            codes.setdefault(words[3], []).append(name)
                            widths[name] = outputs[name]
                elif words[0] == "$enddefinitions":
                    ended = True
                    missing = sorted(set(outputs) - set(widths))
                    if missing:
                        raise ValueError(f"{path}: output ports not in the dump: {', '.join(missing)}")
                continue
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                time = int(line[1:])
            elif head in "01xzXZ":
                if time is None:
                    raise ValueError(f"{path}:{lines}: value before the first time")
                record(line[1:], head.lower())
            elif head in "bB":
                value, code = line[1:].split()
                if time is None:
                    raise ValueError(f"{path}:{lines}: value before the first time")
                record(code, value.lower())
            elif head in "$":
                # $dumpvars, $end and the like around the initial values
                continue
            elif head in "rR":
                # Real variables of the bench; a port never holds one
                code = line.split()[1]
                if code in codes:
                    raise ValueError(f"{path}:{lines}: real value on port {codes[code][0]}")
            else:
                raise ValueError(f"{path}:{lines}: unparsed line: {line[:60]}")
    if not ended:
        raise ValueError(f"{path}: no end of definitions")
    return changes, time


def main():
    parser = argparse.ArgumentParser(description="Compare the output ports of two runs of the block")
    parser.add_argument("rtl", help="top module RTL, for the output ports")
    parser.add_argument("reference", help="VCD of the reference run")
    parser.add_argument("candidate", help="VCD of the run compared with it")
    parser.add_argument("--scope", default="bench.dut", help="instance path of the block in the dumps")
    parser.add_argument("--label", default="", help="name of the run in the messages")
    parser.add_argument("--min-results", type=int, default=1,
                        help="fewest rising edges of res_valid that the reference must hold")
    args = parser.parse_args()
    label = f"{args.label}: " if args.label else ""
    scope = tuple(args.scope.split("."))

    try:
        outputs = read_outputs(args.rtl)
        reference, end_reference = read_vcd(args.reference, scope, outputs)
        candidate, end_candidate = read_vcd(args.candidate, scope, outputs)
    except (OSError, ValueError, IndexError) as error:
        say(f"{label}ERROR {error}")
        return 2

    # A run without results compares too little to count
    edges = sum(1 for _, value in reference.get("res_valid", []) if value == "1")
    if edges < args.min_results:
        say(f"{label}ERROR the reference raises res_valid {edges} times, fewer than {args.min_results}")
        return 2

    differences = []
    total = 0
    for name in sorted(outputs):
        ours, theirs = reference[name], candidate[name]
        total += len(ours)
        for index in range(max(len(ours), len(theirs))):
            left = ours[index] if index < len(ours) else None
            right = theirs[index] if index < len(theirs) else None
            if left != right:
                differences.append((name, index, left, right))
                break
    if end_reference != end_candidate:
        differences.append(("end of run", 0, end_reference, end_candidate))

    if differences:
        for name, index, left, right in differences:
            say(f"{label}DIFF {name}, change {index}: reference {left}, candidate {right}")
        say(f"{label}FAIL {len(differences)} of {len(outputs)} output ports differ")
        return 1
    say(f"{label}PASS {len(outputs)} output ports, {total} changes and {edges} rising edges of res_valid "
        f"equal up to {end_reference} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
