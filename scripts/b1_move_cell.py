#!/usr/bin/env python3
# Copy of a GDS or DEF with one cell moved

import argparse
import re


# Move the lowest placed component of the master in a DEF
def move_in_def(args):
    text = open(args.source).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    pattern = re.compile(r"^(\s*- (\S+) " + re.escape(args.cell) + r" .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+)", re.M)
    matches = list(pattern.finditer(text, start, end))
    if not matches:
        raise SystemExit(f"b1 move: {args.cell} is not placed in {args.source}")
    chosen = min(matches, key=lambda match: (int(match.group(4)), int(match.group(3))))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x = int(chosen.group(3)) + round(args.dx * units)
    print(f"b1 move: {chosen.group(2)} ({args.cell}) moved by {args.dx} um, writing {args.target}")
    text = text[:chosen.start()] + f"{chosen.group(1)}{x} {chosen.group(4)}{chosen.group(5)}" + text[chosen.end():]
    open(args.target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS or DEF with one cell instance moved")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--cell", default="sg13g2_nand2_1", help="master of the instance to move")
    parser.add_argument("--dx", type=float, default=0.48, help="shift in um")
    args = parser.parse_args()
    if args.source.endswith(".def"):
        move_in_def(args)
        return

    import klayout.db as db
    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    master = layout.cell(args.cell)
    if master is None:
        raise SystemExit(f"b1 move: no cell {args.cell} in {args.source}")

    # Take the lowest, then leftmost, instance so that the choice repeats
    chosen = None
    for instance in top.each_inst():
        if instance.cell_index != master.cell_index():
            continue
        place = instance.trans.disp
        if chosen is None or (place.y, place.x) < (chosen.trans.disp.y, chosen.trans.disp.x):
            chosen = instance
    if chosen is None:
        raise SystemExit(f"b1 move: {args.cell} is not placed in {top.name}")
    before = chosen.trans.disp
    chosen.transform(db.Trans(db.Vector(round(args.dx / layout.dbu), 0)))
    print(f"b1 move: {args.cell} at ({before.x * layout.dbu:.2f}, {before.y * layout.dbu:.2f}) um "
          f"moved by {args.dx} um, writing {args.target}")
    layout.write(args.target)


if __name__ == "__main__":
    main()
