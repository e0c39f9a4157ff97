"""Draws a small picture of a routed GDS with the kit's layer colours."""

import argparse

import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("png")
parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
parser.add_argument("--width", type=int, default=960)
args = parser.parse_args()

view = lay.LayoutView()
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
index = view.load_layout(args.gds, False)
view.load_layer_props(args.layers)
view.max_hier()

# The cells' own layers fill the picture at this size, so only the routing and
# supply layers stay visible, with the macros' outlines.
shown = ("Metal", "TopMetal", "PR", "prBoundary")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_name.startswith(shown) or properties.name.startswith(shown)
    view.set_layer_properties(layer, properties)
    layer.next()

box = view.cellview(index).cell.dbbox()
height = round(args.width * box.height() / box.width())
view.zoom_box(box)
view.save_image(args.png, args.width, height)
print(f"wrote {args.png} ({args.width} x {height}) from {args.gds}")
