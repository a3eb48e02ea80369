#!/usr/bin/env python3
# Base-layer XOR of two GDS files

import argparse
import os
import re
import sys
import time

import klayout.db as db

# Metal1 and everything above it, by the names of the kit's layer properties.
# Every other layer there (device, well, implant, poly, contact and the
# recognition layers that cells carry) counts as a base layer.
UPPER = re.compile(r"^(Metal\d|Via\d|TopMetal\d|TopVia\d|MIM|Vmim|Passiv|NoMetFiller|dfpad|TEXT|"
                   r"BackMetal\d|BackPassiv|IntBond\w*|DevBond\w*|Redist|AntVia\d|AntMetal\d|Polimide|"
                   r"AlCuStop|MEMPAD|MEMVia)$")


def say(text):
    print(f"b1 xor: {text}", flush=True)


# Read the layer numbers from the kit's layer properties
def base_layers(path):
    text = open(path).read()
    layers = {}
    upper = set()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if not name or not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        if UPPER.match(name.group(1).split(".")[0]):
            upper.add(key)
        else:
            layers[key] = name.group(1)
    return layers, upper


def main():
    parser = argparse.ArgumentParser(description="XOR of the layers below Metal1")
    parser.add_argument("reference", help="A0 GDS")
    parser.add_argument("candidate", help="B1 GDS")
    parser.add_argument("--properties", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                            "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output", help="report file")
    args = parser.parse_args()
    started = time.time()

    layers, upper = base_layers(args.properties)
    say(f"{len(layers)} base layers and {len(upper)} upper layers in {args.properties}")
    if not layers:
        say("FAIL: no layers read")
        sys.exit(1)

    layouts = []
    for path in (args.reference, args.candidate):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            say(f"FAIL: {path} has {len(layout.top_cells())} top cells")
            sys.exit(1)
        layouts.append(layout)
        say(f"read {path}, top cell {layout.top_cell().name}")

    # Take every layer in either file that is not Metal1 or above, known or not
    present = set()
    for layout in layouts:
        for info in layout.layer_infos():
            present.add((info.layer, info.datatype))
    unknown = sorted(key for key in present if key not in layers and key not in upper)
    for key in unknown:
        say(f"layer {key[0]}/{key[1]} is not in the layer properties and is compared too")
    compared = sorted((present - upper) | set(layers))

    store = db.DeepShapeStore()
    store.threads = args.threads
    lines = []
    differing = 0
    for number, datatype in compared:
        regions = []
        counts = []
        for layout in layouts:
            index = layout.find_layer(number, datatype)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
            regions.append(region)
            counts.append(region.count())
        difference = regions[0] ^ regions[1]
        shapes = difference.count()
        name = layers.get((number, datatype), "not in the layer properties")
        line = f"{number}/{datatype} {name}: {counts[0]} and {counts[1]} shapes, {shapes} in the XOR"
        lines.append(line)
        if counts[0] or counts[1] or shapes:
            say(line)
        if shapes:
            differing += 1
            box = difference.bbox()
            say(f"  first difference near ({box.left / 1000:.2f}, {box.bottom / 1000:.2f}) um")
    say(f"{len(compared)} layers compared, {differing} differ, in {time.time() - started:.0f} s")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
            handle.write(f"layers_compared {len(compared)}\nlayers_differing {differing}\n")
            handle.write("b1 xor: " + ("FAIL" if differing else "pass") + "\n")
    if differing:
        say("FAIL")
        sys.exit(1)
    say("pass")


if __name__ == "__main__":
    main()
