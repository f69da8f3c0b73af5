"""GDS of the final DEF: routing by the kit's layer map, cells from the kit's GDS."""
import argparse
import pathlib
import re
import sys

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
parser.add_argument("--top", required=True)
parser.add_argument("--layer-map", required=True, type=pathlib.Path)
parser.add_argument("--lef", required=True, nargs="+", type=pathlib.Path)
parser.add_argument("--gds", required=True, nargs="+", type=pathlib.Path)
parser.add_argument("--allow-empty", default=r"^$", help="cells of the kit that have no layout")
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

# DEF with every LEF named by its full path
# Paths in the kit's technology file count from the DEF's folder, and a LEF missed there costs the signal vias
# with only a warning.
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = str(args.layer_map.resolve())
config.lef_files = [str(lef.resolve()) for lef in args.lef]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_fills = True
config.dbu = 0.001

layout = kdb.Layout()
layout.read(str(args.def_file), options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"DEF has no cell {args.top}")

# Cell layouts
# The DEF reader leaves each LEF macro as an abstract. Its contents are cleared and replaced by the kit's GDS;
# via cells made from the LEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for gds in args.gds:
    layout.read(str(gds))

# Only the design's own tree
final = kdb.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(args.top)
final_top.copy_tree(top)

allowed = re.compile(args.allow_empty)
empty = [cell.name for cell in final.each_cell() if cell.is_empty() and not allowed.match(cell.name)]
orphans = [cell.name for cell in final.top_cells() if cell.cell_index() != final_top.cell_index()]
if empty:
    sys.exit(f"{len(empty)} cells have no layout, for example {empty[:5]}")
if orphans:
    sys.exit(f"cells outside the top: {orphans[:5]}")

final.write(str(args.out))
print(f"{args.out}: {sum(1 for _ in final.each_cell())} cells, top {args.top}")
