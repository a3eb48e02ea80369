#!/usr/bin/env python3
"""Put a one-line fault into a copy of a source file.

    line_fault.py SOURCE LINE OLD NEW OUT

Writes SOURCE to OUT with line LINE (counted from 1) replaced by NEW. The line
must read OLD exactly, leading spaces included; otherwise nothing is written
and the exit status is 1, so a fault never lands on a line that has moved.
"""

import sys


def main(argv):
    if len(argv) != 6:
        sys.stderr.write(__doc__)
        return 2
    source, line, old, new, out = argv[1:]
    number = int(line)
    with open(source, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    if not 1 <= number <= len(lines):
        print(f"line_fault: {source} has no line {number}")
        return 1
    if lines[number - 1] != old:
        print(f"line_fault: {source}:{number} reads {lines[number - 1]!r}, not {old!r}")
        return 1
    if new == old:
        print(f"line_fault: the new text of {source}:{number} equals the old")
        return 1
    lines[number - 1] = new
    with open(out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    print(f"line_fault: {out}:{number} now reads {new.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
