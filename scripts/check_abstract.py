"""The hand-off abstract against the final DEF: outline, pins and the layers that it blocks."""
import argparse
import importlib.util
import pathlib
import sys
import tempfile

from layout_text import LayoutError, def_pins, lef_macro

# The block owns Metal1 to TopMetal1, and TopMetal2 belongs to the chip.
BLOCKED = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CHIP_LAYERS = ("TopMetal2",)
SUPPLY_LAYER = "TopMetal1"
# Coordinates agree to one database unit of the kit (1 nm).
GRID_UM = 0.001

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
parser.add_argument("--lef", type=pathlib.Path, required=True)
parser.add_argument("--top", default="levanzo_e2ec")
parser.add_argument("--case", type=pathlib.Path, help="a bad abstract: must fail the check")
args = parser.parse_args()

case = None
if args.case:
    spec = importlib.util.spec_from_file_location("case", args.case)
    case = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(case)


def finish(failures):
    if case is not None:
        caught = [failure for failure in failures if case.EXPECT in failure]
        verdict = f"caught: {caught[0]}" if caught else f"not caught, failures {failures[:3]}"
        print(f"case {args.case.name}: {verdict}")
        sys.exit(0 if caught else 1)
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1 if failures else 0)


# A bad abstract is written to a folder of its own, so that the hand-off folder holds only the views.
lef_path = args.lef
if case is not None:
    scratch = tempfile.TemporaryDirectory()
    lef_path = pathlib.Path(scratch.name, f"case_{args.case.stem}.lef")
    lef_path.write_text(case.damage(args.lef.read_text()))
try:
    die, placed = def_pins(args.def_path)
    abstract = lef_macro(lef_path, args.top)
except LayoutError as error:
    finish([str(error)])


def same(a, b):
    return abs(a - b) < GRID_UM / 2


def same_box(a, b):
    return all(same(p, q) for p, q in zip(a, b))


failures = []

# Outline
width, height = die[2] - die[0], die[3] - die[1]
if not (same(abstract["size"][0], width) and same(abstract["size"][1], height)):
    failures.append(f"size {abstract['size'][0]} x {abstract['size'][1]} um, the die is {width:.3f} x {height:.3f} um")
if not (same(abstract["origin"][0], -die[0]) and same(abstract["origin"][1], -die[1])):
    failures.append(f"origin {abstract['origin']} does not put the die's corner at 0 0")


def relative(box):
    return (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])


# Pins
missing = sorted(set(placed) - set(abstract["pins"]))
extra = sorted(set(abstract["pins"]) - set(placed))
if missing:
    failures.append(f"{len(missing)} pins of the DEF missing from the abstract: {missing[:5]}")
if extra:
    failures.append(f"{len(extra)} pins of the abstract not in the DEF: {extra[:5]}")
signal_pins = 0
supply_shapes = 0
for name in sorted(set(placed) & set(abstract["pins"])):
    want, have = placed[name], abstract["pins"][name]
    if (want["direction"], want["use"]) != (have["direction"], have["use"]):
        failures.append(f"{name}: {have['direction']} {have['use']} in the abstract, {want['direction']} "
                        f"{want['use']} in the DEF")
    wanted = sorted((layer, relative(box)) for layer, box in want["shapes"])
    given = sorted(have["shapes"])
    if len(wanted) != len(given) or not all(
            w[0] == g[0] and same_box(w[1], g[1]) for w, g in zip(wanted, given)):
        shown = given[0] if given else "nothing"
        failures.append(f"{name}: {len(given)} shapes in the abstract ({shown}) against {len(wanted)} in the DEF "
                        f"({wanted[0]})")
        continue
    if want["use"] in ("POWER", "GROUND"):
        off = [layer for layer, _ in given if layer != SUPPLY_LAYER]
        if off:
            failures.append(f"supply pin {name} has shapes on {sorted(set(off))}, not only on {SUPPLY_LAYER}")
        supply_shapes += len(given)
        continue
    signal_pins += 1
    for layer, box in given:
        edges = [edge for edge, touches in (("west", same(box[0], 0)), ("south", same(box[1], 0)),
                                            ("east", same(box[2], width)), ("north", same(box[3], height)))
                 if touches]
        if not edges:
            failures.append(f"{name}: {layer} shape {box} does not reach the outline")

uses = {pin["use"] for pin in abstract["pins"].values()}
for use in ("POWER", "GROUND"):
    if use not in uses:
        failures.append(f"the abstract has no {use} pin")

# Blockages
for layer in BLOCKED:
    boxes = [box for obstruction_layer, box in abstract["obstructions"] if obstruction_layer == layer]
    xs = sorted({0.0, width} | {value for box in boxes for value in (box[0], box[2]) if 0 < value < width})
    ys = sorted({0.0, height} | {value for box in boxes for value in (box[1], box[3]) if 0 < value < height})
    open_area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(box[0] <= centre[0] <= box[2] and box[1] <= centre[1] <= box[3] for box in boxes):
                open_area += (x1 - x0) * (y1 - y0)
    if open_area > 0:
        failures.append(f"{layer}: {open_area:.1f} um2 of the outline is not blocked")
for layer in CHIP_LAYERS:
    used = [box for shape_layer, box in abstract["obstructions"] if shape_layer == layer]
    used += [box for pin in abstract["pins"].values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
    if used:
        failures.append(f"{layer} belongs to the chip, but the abstract has {len(used)} shapes on it, first {used[0]}")

if case is None and not failures:
    print(f"abstract {args.lef.name}: {width:.2f} x {height:.2f} um, {signal_pins} signal pins at the outline, "
          f"{supply_shapes} supply shapes on {SUPPLY_LAYER}, {', '.join(BLOCKED)} blocked, "
          f"{', '.join(CHIP_LAYERS)} free")
finish(failures)
