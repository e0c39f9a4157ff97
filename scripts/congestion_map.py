"""Draws the global router's congestion report over the top's floorplan."""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="the top's DEF, for the die and the partitions")
parser.add_argument("--lef", required=True, help="the partition's abstract, for its size")
parser.add_argument("--report", required=True, help="the global router's congestion report")
parser.add_argument("--png", required=True)
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=960)
args = parser.parse_args()

# FLOORPLAN
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
size = re.search(r"MACRO corr_channel.*?SIZE (\S+) BY (\S+)", open(args.lef).read(), re.S)
block = (float(size.group(1)), float(size.group(2)))
partitions = []
for x, y, orientation in re.findall(r"- u_chan\d corr_channel \+ \w+ \( (\S+) (\S+) \) (\w+)", text):
    x, y = int(x) / units, int(y) / units
    turned = orientation in ("E", "W", "FE", "FW")
    partitions.append((x, y, x + block[turned], y + block[not turned]))
if len(partitions) != 4:
    raise SystemExit(f"expected four partitions in {args.def_file}, found {len(partitions)}")

# CONGESTION
# Each entry is a gcell edge with its demand over the adjusted capacity.
entries = re.findall(r"congestion:(\d+)\s*\n\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", open(args.report).read())
if not entries and "violation type" in open(args.report).read():
    raise SystemExit(f"no entry of {args.report} was read")
levels = ((1, 2, "#f6c343"), (3, 5, "#f08a24"), (6, 10**6, "#d62728"))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
outline = layout.layer(1, 0)
blocks = layout.layer(2, 0)
shown = [layout.layer(10 + index, 0) for index in range(len(levels))]
box = lambda x0, y0, x1, y1: db.DBox(float(x0), float(y0), float(x1), float(y1))
top.shapes(outline).insert(box(*die))
for partition in partitions:
    top.shapes(blocks).insert(box(*partition))
total = 0
for congestion, x0, y0, x1, y1 in entries:
    total += int(congestion)
    for index, (low, high, colour) in enumerate(levels):
        if low <= int(congestion) <= high:
            top.shapes(shown[index]).insert(box(x0, y0, x1, y1))

# PICTURE
view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.clear_layers()
for layer, colour, name in [(outline, "#000000", "die"), (blocks, "#9db4d0", "partitions")] + \
        [(shown[index], level[2], f"{level[0]} or more over") for index, level in enumerate(levels)]:
    properties = lay.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if layer == outline else 0
    properties.width = 2 if layer == outline else 1
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
view.save_image(args.png, args.width, height)
print(f"{len(entries)} congested gcell edges, {total} tracks over the adjusted capacity")
