#!/usr/bin/env python3
"""Clock tree picture of a placed level"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--macro-lef", required=True)
parser.add_argument("--pixels", type=int, default=640)
args = parser.parse_args()

# Take the macro's size from its abstract
with open(args.macro_lef) as handle:
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
if not size:
    sys.exit(f"clock_picture: no SIZE in {args.macro_lef}")
MACRO_WIDTH, MACRO_HEIGHT = float(size.group(1)), float(size.group(2))

# Read the die, the macros and the clock cells from the DEF
# Clock buffers are named by the tree builder, clock gates by the RTL.
kinds = {"macro": 1, "buffer": 2, "gate": 3, "die": 4}
units = None
die = None
cells = []
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
print(f"clock_picture: reading {args.def_file}")
with open(args.def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if not match:
                continue
            name, master = match.group(1), match.group(2)
            x, y = int(match.group(4)), int(match.group(5))
            if master.startswith("fakeregfile"):
                cells.append(("macro", x, y))
            elif master.startswith("ICG"):
                cells.append(("gate", x, y))
            elif name.startswith("clkbuf") or name.startswith("clkload"):
                cells.append(("buffer", x, y))
if units is None or die is None:
    sys.exit("clock_picture: the DEF has no units or die area")

# Draw the macros as boxes and each clock cell as a mark
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("clock")
layers = {kind: layout.layer(number, 0) for kind, number in kinds.items()}
edge = units // 2
for box in ((die[0], die[1], die[2], die[1] + edge), (die[0], die[3] - edge, die[2], die[3]),
            (die[0], die[1], die[0] + edge, die[3]), (die[2] - edge, die[1], die[2], die[3])):
    top.shapes(layers["die"]).insert(db.Box(*box))
sizes = {"macro": (0, 0), "buffer": (1.2, 1.2), "gate": (2.4, 2.4)}
counts = {"macro": 0, "buffer": 0, "gate": 0}
for kind, x, y in cells:
    counts[kind] += 1
    if kind == "macro":
        continue
    half_x = int(sizes[kind][0] * units / 2)
    half_y = int(sizes[kind][1] * units / 2)
    top.shapes(layers[kind]).insert(db.Box(x - half_x, y - half_y, x + half_x, y + half_y))
print(f"clock_picture: {counts['buffer']} clock buffers, {counts['gate']} clock gates, {counts['macro']} macros")
for kind, x, y in cells:
    if kind == "macro":
        top.shapes(layers["macro"]).insert(db.Box(x, y, x + int(MACRO_WIDTH * units), y + int(MACRO_HEIGHT * units)))

# Render with one colour a kind
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
colours = {"die": 0x808080, "macro": 0x4060a0, "buffer": 0x40c040, "gate": 0xff4040}
for kind, layer in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{kinds[kind]}/0@{index + 1}"
    properties.fill_color = colours[kind]
    properties.frame_color = colours[kind]
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
width_um = (die[2] - die[0]) / units
height_um = (die[3] - die[1]) / units
scale = args.pixels / max(width_um, height_um)
view.save_image(args.png, int(width_um * scale), int(height_um * scale))
print(f"clock_picture: {args.png}")
