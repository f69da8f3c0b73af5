"""The hand-off pin order against the pins placed in the final DEF."""
import argparse
import importlib.util
import pathlib
import sys

from layout_text import LayoutError, def_pins

# North runs west to east, the side edges north to south.
EDGES = ("north", "west", "east")

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
parser.add_argument("--order", type=pathlib.Path, required=True)
parser.add_argument("--case", type=pathlib.Path, help="a bad pin order: must fail the check")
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


failures = []
try:
    die, placed = def_pins(args.def_path)
    lines = args.order.read_text().splitlines()
except (LayoutError, OSError) as error:
    finish([str(error)])
if case is not None:
    lines = case.damage(lines)

# Listed order
order = {edge: [] for edge in EDGES}
for number, line in enumerate(lines, 1):
    if line.startswith("#") or not line.strip():
        continue
    words = line.split()
    if len(words) != 2 or words[0] not in order:
        finish([f"{args.order.name} line {number} not understood: {line!r}"])
    order[words[0]].append(words[1])

listed = [name for names in order.values() for name in names]
signals = {name for name, pin in placed.items() if pin["use"] not in ("POWER", "GROUND")}
twice = sorted({name for name in listed if listed.count(name) > 1})
if twice:
    failures.append(f"listed more than once: {twice[:5]}")
if signals - set(listed):
    failures.append(f"placed but not listed: {sorted(signals - set(listed))[:5]}")
if set(listed) - signals:
    failures.append(f"listed but not a signal pin of the DEF: {sorted(set(listed) - signals)[:5]}")


# Placed order
def edge_of(box):
    touching = [edge for edge, touches in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                           ("north", box[3] >= die[3]), ("south", box[1] <= die[1])) if touches]
    return touching[0] if len(touching) == 1 else None


positions = {edge: [] for edge in EDGES}
for edge, names in order.items():
    layers = set()
    for name in names:
        if name not in placed:
            continue
        shapes = placed[name]["shapes"]
        if len(shapes) != 1:
            failures.append(f"{name} has {len(shapes)} shapes, expected one")
            continue
        layer, box = next(iter(shapes))
        layers.add(layer)
        found = edge_of(box)
        if found != edge:
            failures.append(f"{name} is listed on the {edge} edge but placed on {found or 'no single edge'}")
            continue
        centre = (box[0] + box[2]) / 2 if edge == "north" else -(box[1] + box[3]) / 2
        positions[edge].append((centre, name))
    if len(layers) > 1:
        failures.append(f"{edge} edge pins are on several layers: {sorted(layers)}")
    ranked = [name for _, name in sorted(positions[edge])]
    expected = [name for name in names if name in ranked]
    for index, (got, want) in enumerate(zip(ranked, expected)):
        if got != want:
            failures.append(f"{edge} edge, place {index + 1}: {got} is placed where the order has {want}")
            break
    if not failures:
        print(f"{edge}: {len(ranked)} pins on {', '.join(sorted(layers))} in the listed order")

finish(failures)
