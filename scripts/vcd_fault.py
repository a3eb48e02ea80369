#!/usr/bin/env python3
# Write a broken copy of a port dump, to show that scripts/compare_ports.py
# fails on it
#
# flip PORT: the last change of PORT in the instance scope takes another value
# rename PORT: PORT is renamed in the instance scope, so it is missing
# cut: the copy ends inside the definitions
# shift PORT: the last result, from the rise of PORT to its next change, moves
# later by whole core_clk cycles, with the ports named by --with

import argparse
import sys


# Move the last result of a port dump later by whole cycles
def shift(lines, end, code, others, args):
    missing = [name for name in args.others + ["core_clk"] if name not in others]
    if missing:
        print(f"vcd fault: {', '.join(missing)} not found in {args.source}", file=sys.stderr)
        return None
    clock = others.pop("core_clk")
    moving = {code} | set(others.values())

    # Split the changes into time steps
    head = lines[:end + 1]
    steps = {}
    order = []
    time = None
    loose = []
    for line in lines[end + 1:]:
        if line.startswith("#"):
            time = int(line[1:])
            if time not in steps:
                steps[time] = []
                order.append(time)
        elif time is None:
            loose.append(line)
        else:
            steps[time].append(line)

    # Find the period and the last rise of the port with its next change
    def changes_of(target):
        found = []
        for moment in order:
            for line in steps[moment]:
                words = line.split()
                if len(words) == 1 and words[0][1:] == target:
                    found.append((moment, words[0][0]))
                elif len(words) == 2 and words[1] == target:
                    found.append((moment, words[0][1:]))
        return found

    rises = [moment for moment, value in changes_of(clock) if value == "1"]
    if len(rises) < 2:
        print("vcd fault: core_clk has fewer than two rising edges", file=sys.stderr)
        return None
    period = rises[1] - rises[0]
    history = changes_of(code)
    starts = [index for index, (_, value) in enumerate(history) if value == "1"]
    if not starts:
        print(f"vcd fault: {args.port} never rises", file=sys.stderr)
        return None
    first = history[starts[-1]][0]
    last = history[starts[-1] + 1][0] if starts[-1] + 1 < len(history) else first

    # Move the changes of the chosen ports in that stretch
    delta = args.cycles * period
    lifted = []
    for moment in [moment for moment in order if first <= moment <= last]:
        keep = []
        for line in steps[moment]:
            words = line.split()
            target = words[0][1:] if len(words) == 1 else words[-1]
            if target in moving and line[0] in "01xzbB":
                lifted.append((moment + delta, line))
            else:
                keep.append(line)
        steps[moment] = keep
    for moment, line in lifted:
        steps.setdefault(moment, []).append(line)
    moved = len(lifted)
    print(f"vcd fault: {moved} changes from {first} ps to {last} ps moved by {delta} ps")
    body = loose[:]
    for moment in sorted(steps):
        body.append(f"#{moment}")
        body.extend(steps[moment])
    return head + body


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a port dump")
    parser.add_argument("mode", choices=["flip", "rename", "cut", "shift"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", default="res_data")
    parser.add_argument("--scope", default="bench.dut")
    parser.add_argument("--with", dest="others", action="append", default=[],
                        help="another port that the shift moves along")
    parser.add_argument("--cycles", type=int, default=1, help="core_clk cycles of the shift")
    args = parser.parse_args()
    scope = args.scope.split(".")

    lines = open(args.source).read().split("\n")
    stack = []
    code = None
    end = None
    others = {}
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and stack[-len(scope):] == scope and words[4] == args.port:
            code = words[3]
            if args.mode == "rename":
                lines[index] = line.replace(f" {args.port} ", f" {args.port}_renamed ")
        elif words[0] == "$var" and stack[-len(scope):] == scope and words[4] in args.others + ["core_clk"]:
            others[words[4]] = words[3]
        elif words[0] == "$enddefinitions":
            end = index
            break
    if code is None or end is None:
        print(f"vcd fault: {args.port} not found in {args.source}", file=sys.stderr)
        return 2

    if args.mode == "shift":
        lines = shift(lines, end, code, others, args)
        if lines is None:
            return 2
    elif args.mode == "cut":
        lines = lines[:end]
    elif args.mode == "flip":
        for index in range(len(lines) - 1, end, -1):
            words = lines[index].split()
            if len(words) == 2 and words[0][0] == "b" and words[1] == code:
                bits = words[0][1:]
                flipped = ("1" if bits[-1] == "0" else "0")
                lines[index] = f"b{bits[:-1]}{flipped} {code}"
                print(f"vcd fault: line {index + 1}: {words[0]} -> b{bits[:-1]}{flipped}")
                break
            if len(words) == 1 and words[0][1:] == code and words[0][0] in "01":
                lines[index] = ("1" if words[0][0] == "0" else "0") + code
                print(f"vcd fault: line {index + 1}: {words[0]} -> {lines[index]}")
                break
        else:
            print(f"vcd fault: no change of {args.port} found", file=sys.stderr)
            return 2
    open(args.target, "w").write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
