import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="kit cells first, then hardened blocks")
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH LEF ABSTRACTS
# Every LEF is named by its full path, because a relative one would be
# looked for beside the DEF and lost with only a warning. The top's merge lost
# the partition's abstract that way, and placed the mirrored copies by a dummy
# macro without its size, so three partitions landed off their sites.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.map_file = args.map
config.dbu = 0.001
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# The abstracts are emptied and renamed, so that the cells of the same name
# in the GDS files come in whole and take their place.
abstracts = {}
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    abstracts[cell.name] = cell.cell_index()
    cell.clear()
    cell.name = cell.name + "$ABSTRACT"

# CELL LAYOUTS
# A name that is already there is kept, so the kit's cells come once, and a
# block's own vias must match the top's of the same name.
vias = {cell.name: cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")}
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    source = db.Layout()
    source.read(path)
    for cell in source.each_cell():
        if cell.name in vias:
            ours = layout.cell(vias[cell.name])
            if ours.bbox().to_dtype(layout.dbu) != cell.bbox().to_dtype(source.dbu):
                sys.exit(f"via {cell.name} of {path} differs from the one of the same name")
    layout.read(path, merge)

missing = []
for name, index in abstracts.items():
    found = layout.cell(name)
    if found is None:
        if not re.search(args.allow_empty, name):
            missing.append(name)
        found = layout.create_cell(name)
    for parent in list(layout.cell(index).each_parent_inst()):
        parent.child_inst().cell_index = found.cell_index()
    layout.delete_cell(index)
if missing:
    sys.exit("no layout for " + " ".join(sorted(missing)))

# TOP CELL
# Library cells that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# BLOCK PLACEMENT
# Macros and hardened blocks must keep the sites that the database gives
# them. A block placed by the wrong origin lands across its neighbour or
# off the die, so every large instance is held to that.
blocks = [inst for inst in top.each_inst() if inst.dbbox().area() > 10000.0]
for inst in blocks:
    box = inst.dbbox()
    if box.left < 0 or box.bottom < 0:
        sys.exit(f"{inst.cell.name} at {box} lies off the die")
for index, inst in enumerate(blocks):
    for other in blocks[index + 1:]:
        if inst.dbbox().overlaps(other.dbbox()):
            sys.exit(f"{inst.cell.name} at {inst.dbbox()} overlaps {other.cell.name} at {other.dbbox()}")

layout.write(args.out)
print(f"{args.out}: top cell {top.name}, {len(abstracts)} cell layouts, {layout.cells()} cells in all")
