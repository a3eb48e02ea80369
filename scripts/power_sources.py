#!/usr/bin/env python3
"""Supply sources for sign-off's IR check, from the layout's DEF."""

import argparse
import re
import sys

# The chip's TopMetal2 straps run east to west, 10 um wide, one of each net
# every 100 um (VDD at 25 um, VSS at 75 um from the die's south edge). A
# source sits where such a strap lies wholly on a TopMetal1 pin of its net.
STRAP_PITCH = 100.0
STRAP_WIDTH = 10.0
STRAP_OFFSET = {"VDD": 25.0, "VSS": 75.0}
PIN_LAYER = "TopMetal1"


def read_pins(path):
    """Return the DEF's units, die height and the supply pin rectangles."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        sys.exit(f"power sources: no UNITS, DIEAREA or PINS in {path}")
    scale = float(units.group(1))
    die_top = int(die.group(4)) / scale
    shapes = {net: [] for net in STRAP_OFFSET}
    for entry in pins.group(1).split(";"):
        net = re.search(r"\+ NET (\S+)", entry)
        if not net or net.group(1) not in shapes:
            continue
        # Each port lists its rectangles, then its placement
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                sys.exit(f"power sources: unplaced port on {net.group(1)}")
            if place.group(3) != "N":
                sys.exit(f"power sources: orientation {place.group(3)} not handled")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                if layer != PIN_LAYER:
                    continue
                shapes[net.group(1)].append((
                    (origin_x + int(x1)) / scale, (origin_y + int(y1)) / scale,
                    (origin_x + int(x2)) / scale, (origin_y + int(y2)) / scale))
    return die_top, shapes


def sources(die_top, rects, offset):
    """Return the crossings of the assumed straps with the pin rectangles."""
    points = set()
    for x1, y1, x2, y2 in rects:
        y = offset
        while y < die_top:
            if y - STRAP_WIDTH / 2 >= y1 and y + STRAP_WIDTH / 2 <= y2:
                points.add((round((x1 + x2) / 2, 3), round(y, 3)))
            y += STRAP_PITCH
    return sorted(points)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True, help="TOML table to write")
    args = parser.parse_args()

    die_top, shapes = read_pins(args.def_file)
    lines = [
        "[power]",
        "# Written by scripts/power_sources.py from the layout's DEF; do not edit.",
        f"# The chip is assumed to cross the block's {PIN_LAYER} pins with TopMetal2",
        f"# straps {STRAP_WIDTH:g} um wide, one of each net every {STRAP_PITCH:g} um",
        f"# (VDD at {STRAP_OFFSET['VDD']:g} um, VSS at {STRAP_OFFSET['VSS']:g} um).",
    ]
    for net, offset in STRAP_OFFSET.items():
        points = sources(die_top, shapes[net], offset)
        if not points:
            sys.exit(f"power sources: no {PIN_LAYER} pin of {net} meets a strap")
        print(f"power sources: {net} {len(shapes[net])} pins, {len(points)} sources")
        lines.append(f"sources.{net} = [")
        for first in range(0, len(points), 4):
            row = ", ".join(f'["{PIN_LAYER}", {x:.3f}, {y:.3f}]' for x, y in points[first:first + 4])
            lines.append(f"  {row},")
        lines.append("]")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power sources: wrote {args.output}")


if __name__ == "__main__":
    main()
