import argparse
import collections
import concurrent.futures
import time

import klayout.db as db

# RULES
# Shapes and spacings after the SG13G2 Layout Rules, sections 5.6 (AFil),
# 5.18 (MFil), 5.23 (TM1Fil) and 5.26 (TM2Fil). Each layer gets boxes from
# large to small, a space between its own boxes, and a list of (layer,
# datatype, distance) that it keeps clear of. The edge margin treats the
# die's edge as drawn shapes, since the top's wires and cells come up to a
# partition's edge.
Rule = collections.namedtuple("Rule", "layer boxes space keep edge")

TRANS = (26, 0)
NO_METAL_FILL = (160, 0)

# A row leaves 2.5 um of Metal1 between the spacings to its two rails, and
# boxes of 2.45 um still fit there once they are moved onto the grid.
SMALL_BOXES = [(5.0, 5.0), (5.0, 2.45), (2.45, 5.0), (2.45, 2.45), (1.0, 5.0), (5.0, 1.0), (1.0, 2.45), (2.45, 1.0), (1.0, 1.0)]
TOP_BOXES = [(10.0, 10.0), (10.0, 7.0), (7.0, 10.0), (7.0, 7.0), (10.0, 5.0), (5.0, 10.0), (5.0, 5.0)]


def metal(number, space, keep, transistor, boxes=SMALL_BOXES):
    drawn = [(number, datatype, keep) for datatype in (0, 2, 29)]
    own = [(number, 22, space), (number, 23, 0.0), (number, 24, 0.0)]
    return Rule(number, boxes, space, drawn + own + [(*TRANS, transistor), (*NO_METAL_FILL, 0.0)], keep)


# The wells of the top's row cells reach 0.4 um past their outlines, so
# Activ fill keeps 2 um from the edge, beyond AFil.d's 1 um.
ACTIV = Rule(1, SMALL_BOXES, 0.42, [
    (1, 0, 0.42), (1, 2, 0.42), (1, 20, 0.42), (1, 22, 0.42), (1, 23, 0.0),
    (5, 0, 1.1), (6, 0, 1.1),
    (31, 0, 1.0), (32, 0, 1.0),
    (*TRANS, 1.0),
    (46, 21, 1.5),
], 2.0)

# Metal1 to Metal3 carry most of the signal wiring and need the smallest
# spacings to reach the global density. Metal4 and Metal5 are sparse, so
# their boxes stand further apart, to stay under the global maximum and to
# load the wires less.
RULES = {
    "Activ": ACTIV,
    "Metal1": metal(8, 0.42, 0.42, 1.0),
    "Metal2": metal(10, 0.42, 0.42, 1.0),
    "Metal3": metal(30, 0.42, 0.42, 1.0),
    "Metal4": metal(50, 1.2, 1.0, 1.0),
    "Metal5": metal(67, 2.0, 1.0, 1.0),
    "TopMetal1": metal(126, 3.0, 3.0, 4.9, TOP_BOXES),
    "TopMetal2": metal(134, 3.0, 3.0, 4.9, TOP_BOXES),
}
FILL_DATATYPE = 22
OUTLINE = (189, 4)
GRID = 0.005

# Each pass fills tiles of this size, shifted from pass to pass, so that a
# box can take the origin that suits the wires around it. Without tiles the
# boxes of Metal1 kept one origin over the whole die and missed most rows.
TILE = 80.0


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="the routed level, streamed from its database")
parser.add_argument("--out", required=True)
parser.add_argument("--layers", nargs="+", required=True, choices=RULES)
parser.add_argument("--partitions", nargs="*", default=[], help="cells of hardened partitions, which the fill stays out of")
parser.add_argument("--threads", type=int, default=1)
args = parser.parse_args()


# LAYOUT QUERIES
def die_box(layout, top):
    """The die, which the streamed DEF draws as an outline in the top cell."""
    box = db.Box()
    for shape in top.shapes(layout.find_layer(*OUTLINE)).each():
        box += shape.bbox()
    return box


def placed_cells(layout, top):
    """Outlines of every placed cell, and the blocks among them (cells taller
    than a row: the SRAMs, and at the top the partitions) with everything
    that they draw."""
    layer = layout.find_layer(*OUTLINE)
    height = {cell.name: cell.bbox(layer).height() for cell in layout.each_cell() if not cell.bbox(layer).empty()}
    row = min(height[instance.cell.name] for instance in top.each_inst() if instance.cell.name in height)
    outlines, blocks = db.Region(), []
    for instance in top.each_inst():
        name = instance.cell.name
        if name in height:
            outlines.insert(instance.cell.bbox(layer).transformed(instance.cplx_trans))
            if height[name] > row or name in args.partitions:
                blocks.append((name, instance.bbox()))
    return outlines, blocks


def drawn_layers(layout, name):
    cell = layout.cell(name)
    return {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.bbox(index).empty()}


def shapes(layout, top, number, datatype, skipped, near=None):
    """The shapes of one layer, flat, without those inside the skipped cells."""
    index = layout.find_layer(number, datatype)
    region = db.Region()
    if index is None:
        return region
    if near is None:
        iterator = top.begin_shapes_rec(index)
    else:
        iterator = db.RecursiveShapeIterator(layout, top, index, near, True)
    iterator.unselect_cells([layout.cell(name).cell_index() for name in skipped])
    region.insert(iterator)
    return region


# FILL OF ONE LAYER
def fill_layer(name):
    start = time.time()
    rule = RULES[name]
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    def units(value):
        return round(value / layout.dbu)

    die = die_box(layout, top)
    outlines, blocks = placed_cells(layout, top)
    area = db.Region(die.enlarged(-units(rule.edge)))

    # Partitions are left whole. A block keeps the fill out of every layer
    # that it draws, and lets it over the layers that it leaves free, such as
    # Metal5 over an SRAM.
    for cell, box in blocks:
        if cell in args.partitions or rule.layer in drawn_layers(layout, cell):
            area -= db.Region(box.enlarged(units(rule.edge)))

    # Activ fill may not lie over any cell, since that would change a device,
    # so every outline is kept out, and only the shapes near the rest are read.
    near = None
    if rule.layer == ACTIV.layer:
        area -= outlines
        near = area.sized(units(2 * rule.edge))

    # Boxes land where their tile puts them and are then moved onto the
    # drawing grid, so each keeps one grid step more than its rule.
    half = units(rule.space / 2)
    grid = units(GRID)
    skipped = {cell for cell, _ in blocks}
    blocked = db.Region()
    for number, datatype, distance in rule.keep:
        blocked += shapes(layout, top, number, datatype, skipped, near).sized(units(distance) - half)
    free = area - blocked

    boxes = []
    for step, (width, height) in enumerate(rule.boxes):
        size, shift = units(TILE), units(TILE) * step // len(rule.boxes)
        tiles = db.Region()
        for x in range(die.left - shift, die.right, size):
            for y in range(die.bottom - shift, die.top, size):
                tiles.insert(db.Box(x, y, x + size - 1, y + size - 1))

        pattern = layout.create_cell(f"{top.name}_fill_{name}_{step}")
        shape = db.Box(0, 0, units(width), units(height))
        pattern.shapes(layout.layer(rule.layer, FILL_DATATYPE)).insert(shape)
        holder = layout.create_cell(f"{top.name}_fill_{name}_{step}_placed")
        footprint = shape.enlarged(half + grid)
        holder.fill_region(free & tiles, pattern.cell_index(), footprint, None, None, db.Vector(0, 0), None)

        # The fill comes back as arrays of the pattern, so each member is read.
        placed = []
        for instance in holder.each_inst():
            for member in instance.cell_inst.each_cplx_trans():
                box = shape.transformed(member)
                placed.append(box.moved(round(box.left / grid) * grid - box.left, round(box.bottom / grid) * grid - box.bottom))
        free -= db.Region(placed).sized(units(rule.space) - half)
        boxes += [(box.left, box.bottom, box.right, box.top) for box in placed]
    return name, boxes, time.time() - start


# FILL
start = time.time()
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
die = die_box(layout, top).to_dtype(layout.dbu)

with concurrent.futures.ProcessPoolExecutor(max_workers=args.threads) as pool:
    results = list(pool.map(fill_layer, args.layers))

print(f"{'layer':<10} {'boxes':>8} {'fill um2':>12} {'of die':>7} {'seconds':>8}")
for name, boxes, seconds in results:
    shapes_out = top.shapes(layout.layer(RULES[name].layer, FILL_DATATYPE))
    for box in boxes:
        shapes_out.insert(db.Box(*box))
    filled = sum((right - left) * (upper - lower) for left, lower, right, upper in boxes) * layout.dbu ** 2
    print(f"{name:<10} {len(boxes):>8} {filled:>12.0f} {100 * filled / die.area():>6.2f}% {seconds:>8.1f}")

layout.write(args.out)
print(f"{args.out}: fill in {top.name} ({die.width():.2f} x {die.height():.2f} um), {time.time() - start:.0f} s")
