"""Utilization at floorplan against the 52% start: cells after scan replacement and the SRAMs, over the core."""
import argparse
import importlib.util
import pathlib
import sys

import odb

START = 0.52
TOLERANCE = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("database", type=pathlib.Path)
parser.add_argument("--case", type=pathlib.Path, help="a bad input: damages the design in memory and must fail")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, str(args.database))
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()

case = None
if args.case:
    spec = importlib.util.spec_from_file_location("case", args.case)
    case = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(case)
    case.damage(block)

# Area
# The database is taken before placement, so it holds the synthesized cells with their scan flops and no
# repair buffers, fill or tree.
cell_area = macro_area = 0.0
plain_flops = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / unit / unit
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
    if master.getName().startswith("sg13g2_df"):
        plain_flops += 1
core = block.getCoreArea()
core_area = core.dx() * core.dy() / unit / unit
utilization = (cell_area + macro_area) / core_area

failures = []
if plain_flops:
    failures.append(f"{plain_flops} flops have no scan twin yet, so the area is not the floorplan's")
if abs(utilization - START) > TOLERANCE:
    failures.append(f"utilization at floorplan is {utilization:.2%}, not {START:.0%} within {TOLERANCE:.0%}")

print(f"utilization at floorplan: {utilization:.2%} (cells {cell_area:.0f} um2, SRAMs {macro_area:.0f} um2, "
      f"core {core.dx() / unit:.2f} x {core.dy() / unit:.2f} um), start {START:.0%}")
if case is not None:
    caught = [failure for failure in failures if case.EXPECT in failure]
    print(f"case {args.case.name}: " + ("caught: " + caught[0] if caught else f"not caught, failures {failures}"))
    sys.exit(0 if caught else 1)
for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
