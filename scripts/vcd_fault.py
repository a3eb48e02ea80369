#!/usr/bin/env python3
# Write a broken copy of a port dump, to show that scripts/compare_ports.py
# fails on it
#
# flip PORT: the last change of PORT in the instance scope takes another value
# rename PORT: PORT is renamed in the instance scope, so it is missing
# cut: the copy ends inside the definitions

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a port dump")
    parser.add_argument("mode", choices=["flip", "rename", "cut"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--port", default="res_data")
    parser.add_argument("--scope", default="bench.dut")
    args = parser.parse_args()
    scope = args.scope.split(".")

    lines = open(args.source).read().split("\n")
    stack = []
    code = None
    end = None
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
        elif words[0] == "$enddefinitions":
            end = index
            break
    if code is None or end is None:
        print(f"vcd fault: {args.port} not found in {args.source}", file=sys.stderr)
        return 2

    if args.mode == "cut":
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
