# Layout picture coloured by unit

import glob
import math
import os
import re
import sys
from collections import Counter

import numpy
import pya

def_file = globals().get("def_file", "build/alp/final/alp.def")
png_file = globals().get("png_file", "doc/images/alp_units.png")
lanes = int(globals().get("lanes", "6"))
width = int(globals().get("width", "640"))


def fail(message):
    print(f"unit image: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.exit(1)


# Units in match order
# A cell takes the first unit one of whose prefixes starts its name, so every
# lane comes before the rest of the demodulator and the phase and unwrap
# stages come before the rest of the back end.
units = [("intake and FIFO", "#f28e2b", ["u_intake."]),
         ("bank read registers, multiplexer", "#8c564b", ["u_banks."])]
lane_colours = ["#1f5fa8", "#6cb4ea", "#12806f", "#86d6c6", "#5e3c99", "#b9a6e0", "#0b3d6b", "#4fb3a9"]
for lane in range(lanes):
    units.append((f"lane {lane}", lane_colours[lane % len(lane_colours)], [f"u_demod.g_lane[{lane}]."]))
units += [("demodulation control, I/Q buffer", "#c7b35a", ["u_demod."]),
          ("phase", "#d62728", ["u_backend.u_phase."]),
          ("unwrap", "#ff9896", ["u_backend.u_unwrap."]),
          ("solver, back-end control", "#2ca02c", ["u_backend."]),
          ("result queue", "#e7ba52", ["u_queue."]),
          ("registers and AXI", "#17becf", ["u_regs.", "u_axi."]),
          ("recipe", "#e377c2", ["u_recipe."]),
          ("spare clusters", "#000000", ["spare_"]),
          ("clocking, clock tree, repair buffers", "#8c8c8c", ["u_clk_rst.", "u_bank_writer."])]
rest = len(units) - 1
fill_colour = "#e4e4e4"
macro_colour = "#f7f7f7"

# Cells named by the clock tree builder and by timing repair
clock_names = re.compile(r"clk")
repair_names = re.compile(r"(rebuffer|fanout|hold|load_slew|max_cap|max_slew|max_length|input|output|split|wire|eco_wire)\d")
# Cells named by synthesis without their hierarchy (_123_, clockgate$_4)
anonymous_names = re.compile(r"(_\d+_|clockgate\$_\d+(_part\d+)?)$")
# Logic that timing repair maps anew takes a name of its own, and a unit like
# the synthesis names
remapped_names = re.compile(r"remap\d+$")
physical_cells = re.compile(r"(fill|decap|tap)", re.IGNORECASE)

# Pins that carry clocks, resets and scan, which join every unit
skipped_pins = {"CLK", "RESET_B", "SCD", "SCE"}

# Read the cell sizes from the kit's LEFs
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
lefs = [os.path.join(platform, "sg13g2_stdcell.lef")] + sorted(glob.glob(os.path.join(platform, "RM_*.lef")))
lefs += sorted(glob.glob(os.path.join(kit, "RM_*.lef")))
sizes = {}
for lef in lefs:
    macro = None
    with open(lef) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and macro not in sizes:
                sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    fail("no cell sizes in the LEFs")

# Read the components and the connections of each net from the DEF
if not os.path.isfile(def_file):
    fail(f"cannot read {def_file}")
print(f"unit image: reading {def_file}")
sys.stdout.flush()
names, cells, boxes, macros = [], [], [], []
nets = []
index = {}
die = None
scale = None
section = None
pending = ""
open_net = False
declared = {}
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
with open(def_file) as text:
    for line in text:
        words = line.split(None, 1)
        if not words:
            continue
        key = words[0]
        if section is None:
            if key == "UNITS":
                scale = float(line.split()[3])
            elif key == "DIEAREA":
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif key in ("COMPONENTS", "NETS"):
                section = key
                declared[key] = int(line.split()[1])
            continue
        if key == "END":
            section = None
            continue

        # Join a statement that runs over several lines
        if section == "COMPONENTS":
            pending += " " + line.strip()
            if not pending.endswith(";"):
                continue
            statement, pending = pending.split(), ""
            name = statement[1].replace("\\", "")
            cell = statement[2]
            if cell not in sizes:
                fail(f"no LEF size for {cell} ({name})")
            if "PLACED" in statement or "FIXED" in statement:
                at = statement.index("PLACED") if "PLACED" in statement else statement.index("FIXED")
                x, y, orient = float(statement[at + 2]), float(statement[at + 3]), statement[at + 5]
                w, h = (size * scale for size in sizes[cell])
                if orient in ("E", "W", "FE", "FW"):
                    w, h = h, w
                box = (x, y, x + w, y + h)
            else:
                box = None
            index[name] = len(names)
            names.append(name)
            cells.append(cell)
            boxes.append(box)
            if cell.startswith("RM_"):
                macros.append(len(names) - 1)
            continue

        # Keep the instance pins of a net, up to its first option
        if key == "-":
            pins = []
            nets.append(pins)
            open_net = True
            line = line.split(None, 2)[2] if len(line.split(None, 2)) > 2 else ""
        elif not nets or not open_net:
            continue
        head = re.split(r"[+;]", line, maxsplit=1)
        for instance, pin in connection.findall(head[0]):
            if instance != "PIN" and pin not in skipped_pins:
                pins.append(instance.replace("\\", ""))
        if len(head) > 1:
            open_net = False

if die is None or scale is None or not names:
    fail(f"no die area, units or components in {def_file}")
if declared.get("COMPONENTS") != len(names) or declared.get("NETS") != len(nets):
    fail(f"{def_file} declares {declared} but holds {len(names)} components and {len(nets)} nets")
print(f"unit image: {len(names)} components, {len(macros)} macros, {len(nets)} nets")

# Sort the cells into units by name
count = len(names)
label = [None] * count
kind = ["cell"] * count
for number, name in enumerate(names):
    if physical_cells.search(cells[number]):
        kind[number] = "fill"
        continue
    if number in macros:
        kind[number] = "macro"
    for unit, (title, colour, prefixes) in enumerate(units):
        if any(name.startswith(prefix) for prefix in prefixes):
            label[number] = unit
            break
    if label[number] is not None:
        continue
    if repair_names.match(name):
        kind[number] = "repair"
    elif anonymous_names.match(name) or remapped_names.match(name):
        kind[number] = "anonymous"
    elif clock_names.match(name):
        kind[number] = "clock"
        label[number] = rest
    else:
        fail(f"{name} is in no unit and is neither a clock, repair nor synthesis name")
named = Counter(label[number] for number in range(count) if label[number] is not None and kind[number] != "clock")

# Give each unnamed cell the unit of the nearest named cell through the netlist
# Synthesis keeps the hierarchical names of registers and macros only. The
# search leaves out clock tree cells and the skipped pins, and a cell at the
# same distance from two units takes the one with more connections to it.
members = [[] for _ in range(count)]
for net_number, pins in enumerate(nets):
    for name in pins:
        number = index.get(name)
        if number is None:
            fail(f"net {net_number} names {name}, which is no component")
        if kind[number] != "clock":
            members[number].append(net_number)
frontier = [number for number in range(count) if label[number] is not None and kind[number] != "clock"]
while frontier:
    votes = {}
    for number in frontier:
        for net_number in members[number]:
            for name in nets[net_number]:
                other = index[name]
                if label[other] is None and kind[other] != "fill":
                    votes.setdefault(other, Counter())[label[number]] += 1
    frontier = []
    for other, tally in votes.items():
        label[other] = tally.most_common(1)[0][0]
        frontier.append(other)
unreached = [number for number in range(count) if label[number] is None and kind[number] in ("anonymous", "repair")]
for number in unreached:
    label[number] = rest

# Report the cells of each unit
placed = Counter(label[number] for number in range(count) if kind[number] in ("cell", "anonymous", "macro"))
print(f"unit image: {'unit':38} {'named':>7} {'in unit':>8}")
for unit, (title, colour, prefixes) in enumerate(units):
    print(f"unit image: {title:38} {named[unit]:>7} {placed[unit]:>8}")
repair = sum(1 for number in range(count) if kind[number] == "repair")
clock = sum(1 for number in range(count) if kind[number] == "clock")
fill = sum(1 for number in range(count) if kind[number] == "fill")
print(f"unit image: {repair} repair buffers, {clock} clock tree cells, {fill} fill cells drawn grey")
print(f"unit image: {len(unreached)} unnamed cells reach named cells only through clock, reset or scan pins and are drawn grey")
empty = [units[unit][0] for unit in range(len(units)) if named[unit] == 0]
if empty:
    fail(f"no instances match {', '.join(empty)}")
lane_names = re.compile(r"u_demod\.g_lane\[(\d+)\]")
extra = sorted({int(match.group(1)) for name in names for match in [lane_names.match(name)] if match} - set(range(lanes)))
if extra:
    fail(f"lanes {extra} are in the DEF but the picture has {lanes} lanes")

# Colour each pixel by the unit with the most cell area in it
# A pixel with less than a sixteenth of logic shows the grey of the repair
# buffers and clock tree, or the fill, whichever covers more of it.
margin = 8
die_width = width - 2 * margin
die_height = round(die_width * (die[3] - die[1]) / (die[2] - die[0]))
ratio = die_width / (die[2] - die[0])
shades = [colour for title, colour, prefixes in units] + [fill_colour, "#ffffff"]
fill_shade, blank_shade = len(units), len(units) + 1
repair_layer = len(units) + 1
area = numpy.zeros((len(units) + 2, die_height, die_width))
for number in range(count):
    box = boxes[number]
    if box is None or kind[number] == "macro":
        continue
    if kind[number] in ("cell", "anonymous"):
        layer = label[number]
    elif kind[number] == "fill":
        layer = fill_shade
    else:
        layer = repair_layer
    left, right = (box[0] - die[0]) * ratio, (box[2] - die[0]) * ratio
    top, bottom = (die[3] - box[3]) * ratio, (die[3] - box[1]) * ratio
    for row in range(int(top), min(math.ceil(bottom), die_height)):
        height = min(bottom, row + 1) - max(top, row)
        for column in range(int(left), min(math.ceil(right), die_width)):
            area[layer, row, column] += height * (min(right, column + 1) - max(left, column))
logic = area[:len(units)]
shade = numpy.where(area[repair_layer] > area[fill_shade], rest, fill_shade)
shade = numpy.where(logic.sum(axis=0) >= 1 / 16, logic.argmax(axis=0), shade)
shade = numpy.where(area.sum(axis=0) > 0, shade, blank_shade)

# Lay out the die and the legend below it
lane_units = [unit for unit in range(len(units)) if units[unit][0].startswith("lane ")]
entries = [unit for unit in range(len(units)) if unit not in lane_units]
rows = (len(entries) + 2) // 2 + 1
line_height = 15
image = pya.QImage(width, margin + die_height + 8 + rows * line_height + margin, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
rgb = [pya.QColor(colour).rgb for colour in shades]
for row in range(die_height):
    for column in range(die_width):
        image.setPixel(margin + column, margin + row, rgb[shade[row, column]])
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setPen(pya.QPen(pya.QColor("#303030")))
painter.drawRect(pya.QRectF(margin - 0.5, margin - 0.5, die_width + 1, die_height + 1))

# Outline the macros with their names
font = pya.QFont("DejaVu Sans")
font.setPixelSize(10)
painter.setFont(font)
for number in macros:
    box = boxes[number]
    outline = pya.QRectF(margin + (box[0] - die[0]) * ratio, margin + (die[3] - box[3]) * ratio,
                         (box[2] - box[0]) * ratio, (box[3] - box[1]) * ratio)
    painter.fillRect(outline, pya.QBrush(pya.QColor(macro_colour)))
    painter.drawRect(outline)
    painter.drawText(outline, names[number].rsplit(".u_macro", 1)[0], pya.QTextOption(pya.Qt.AlignCenter))

# Draw the legend in two columns, with the lanes on one row
top = margin + die_height + 8
swatch = 10
place = [(margin + (position % 2) * (width // 2), top + (position // 2) * line_height)
         for position in range(2 * rows)]
brushes = [pya.QBrush(pya.QColor(colour)) for colour in shades]
painter.setPen(pya.QPen(pya.QColor("#000000")))
x, y = place[0]
for lane, unit in enumerate(lane_units):
    painter.fillRect(pya.QRectF(x + lane * 24, y, swatch, swatch), brushes[unit])
    painter.drawText(pya.QRectF(x + lane * 24 + swatch + 2, y - 2, 12, line_height), str(lane))
painter.drawText(pya.QRectF(x + lanes * 24 + 4, y - 2, 200, line_height), "demodulation lanes")
titles = [title for title, colour, prefixes in units] + ["fill"]
for position, unit in enumerate(entries + [fill_shade], start=1):
    x, y = place[position]
    painter.fillRect(pya.QRectF(x, y, swatch, swatch), brushes[unit])
    painter.drawText(pya.QRectF(x + swatch + 6, y - 2, width // 2 - swatch - 8, line_height), titles[unit])
painter.end()

# Write a small palette PNG that names its source
# Snap the antialiased text to a ramp of greys, so that the picture needs no
# more colours than a palette holds.
palette = [pya.QColor(colour).rgb for title, colour, prefixes in units]
palette += [pya.QColor(colour).rgb for colour in (fill_colour, macro_colour, "#303030")]
palette += [pya.QColor(level, level, level).rgb for level in range(0, 256, 17)]
image = image.convertToFormat(pya.QImage.Format_Indexed8, palette, pya.Qt.ThresholdDither)
image.setText("Software", "scripts/unit_image.py")
image.setText("Source", os.path.basename(def_file))
if not image.save(png_file, "PNG"):
    fail(f"cannot write {png_file}")
print(f"unit image: wrote {png_file} ({image.width()} x {image.height()}, {os.path.getsize(png_file)} bytes)")
sys.stdout.flush()
