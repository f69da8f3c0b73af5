"""Clock trunks of every clock port that design.json names (clk and reg_clk), from the root to the last buffer level:
wire only on Metal4 and Metal5, under the trunk rule, and every other wire on those layers at least twice the layer's
minimum spacing from it."""
import argparse
import math
import importlib.util
import json
import pathlib
import re
import sys

import odb

TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_RULE = "clock_trunk"
SCALE = 2.0

parser = argparse.ArgumentParser()
parser.add_argument("database", type=pathlib.Path)
parser.add_argument("--case", type=pathlib.Path, help="a bad input: damages the design in memory and must fail")
parser.add_argument("--design", type=pathlib.Path, default=pathlib.Path("design.json"))
args = parser.parse_args()
CLOCK_PORTS = [clock["port"] for clock in json.loads(args.design.read_text())["clocks"]]
if not CLOCK_PORTS:
    sys.exit(f"FAIL: {args.design} names no clock")

db = odb.dbDatabase.create()
odb.read_db(db, str(args.database))
block = db.getChip().getBlock()
tech = db.getTech()
unit = block.getDbUnitsPerMicron()

case = None
if args.case:
    spec = importlib.util.spec_from_file_location("case", args.case)
    case = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(case)
    case.damage(block)

failures = []


def um(value):
    return value / unit


def is_tree_cell(master):
    return re.match(r"sg13g2_(buf|inv)_\d+$", master.getName()) is not None


def output_net(inst):
    out = next((iterm for iterm in inst.getITerms() if iterm.isOutputSignal()), None)
    return out.getNet() if out is not None else None


# Clock network of each clock port
# Buffers, inverters and clock gates pass the clock on. A net that drives any of them lies above the last buffer
# level and is trunk, and a net that drives only registers, SRAMs or other sinks is a leaf net. Antenna diodes
# are neither.
trunk, leaves = [], []
port_of = {}
seen = set()
for clock_port in CLOCK_PORTS:
    port = block.findBTerm(clock_port)
    if port is None or port.getNet() is None:
        failures.append(f"{clock_port}: no net on the port")
        continue
    port_trunk = 0
    mixed = 0
    pending = [port.getNet()]
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        sinks = passed = 0
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.getType() == "CORE_ANTENNACELL":
                continue
            passes = is_tree_cell(master) or (inst.findITerm("GCLK") is not None and iterm.getMTerm().getName() == "CLK")
            if passes and output_net(inst) is not None:
                pending.append(output_net(inst))
                passed += 1
            else:
                sinks += 1
        port_of[net.getName()] = clock_port
        (trunk if passed else leaves).append(net)
        port_trunk += passed > 0
        mixed += sinks > 0 and passed > 0
    if not port_trunk:
        failures.append(f"{clock_port}: no trunk, no clock tree is built")
    if mixed:
        failures.append(f"{clock_port}: {mixed} trunk nets also clock registers or SRAMs directly")

# Trunk rule
widths = {}
for name in TRUNK_LAYERS:
    layer = tech.findLayer(name)
    widths[name] = layer.getWidth() * SCALE
rule = block.findNonDefaultRule(TRUNK_RULE) or tech.findNonDefaultRule(TRUNK_RULE)
if rule is None:
    failures.append(f"no non-default rule {TRUNK_RULE} in the database")
else:
    for name in TRUNK_LAYERS:
        layer_rule = rule.getLayerRule(tech.findLayer(name))
        if layer_rule is None or layer_rule.getWidth() < widths[name]:
            failures.append(f"rule {TRUNK_RULE} is not {SCALE:g} times the minimum width on {name}")

# Access allowance
# The via stack down to a buffer pin or to the clock port may need a short run on a lower layer. A run on another
# layer that stays within one routing cell counts as access, and anything longer as trunk wire.
grid = block.getGCellGrid()
lines = list(grid.getGridX()) if grid is not None else []
access = lines[1] - lines[0] if len(lines) > 1 else int(7.2 * unit)

# Trunk wire
# A routed net is judged by its wire shapes, width included. Before detailed routing a net is judged by its
# global route guides.
length = {}
narrow = {}
unrouted = []
off_rule = []
off_layer = set()
guided = 0


port_length = {}


def tally(net, layer, long_side, short_side):
    run = um(long_side - short_side)
    length[layer] = length.get(layer, 0.0) + run
    lengths = port_length.setdefault(port_of[net.getName()], {})
    lengths[layer] = lengths.get(layer, 0.0) + run
    if layer not in TRUNK_LAYERS and long_side > access + short_side:
        off_layer.add(net.getName())
        return run
    return 0.0


outside = {}
for net in trunk:
    ndr = net.getNonDefaultRule()
    if ndr is None or ndr.getName() != TRUNK_RULE:
        off_rule.append(net.getName())
    wire = net.getWire()
    if wire is None:
        guides = list(net.getGuides())
        if not guides:
            unrouted.append(net.getName())
        else:
            guided += 1
        for guide in guides:
            box = guide.getBox()
            layer = guide.getLayer().getName()
            run = tally(net, layer, max(box.dx(), box.dy()), min(box.dx(), box.dy()))
            outside[layer] = outside.get(layer, 0.0) + run
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            layer = box.getTechLayer().getName()
            width = min(box.getDX(), box.getDY())
            run = tally(net, layer, max(box.getDX(), box.getDY()), width)
            outside[layer] = outside.get(layer, 0.0) + run
            if layer in widths and width < widths[layer] and box.getDX() != box.getDY():
                narrow[layer] = narrow.get(layer, 0.0) + um(max(box.getDX(), box.getDY()) - width)


# Spacing to the trunk
# The rule asks for twice the minimum spacing around trunk wire, and sign-off's routing check holds a net under a
# non-default rule only to the LEF's spacing. So every shape of another net on a trunk layer (signal and clock wire,
# vias' metal, and supply wire) is measured here against the trunk's shapes on that layer, edge to edge, from the
# routed shapes. Only routed trunk nets are measured.
def wire_shapes(wire, layers):
    """(layer name, x0, y0, x1, y1) of a wire's segments and of its vias' metal, on the given layers"""
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            box = item.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = item.point.getX(), item.point.getY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is not None and layer.getName() in layers:
                        yield layer.getName(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()
            elif box.getTechLayer().getName() in layers:
                yield box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
    yield from wire_patches(wire, layers)


def wire_patches(wire, layers):
    """(layer name, x0, y0, x1, y1) of the router's patches in a wire (RECT entries), which the path iterator leaves
    out: the decoder gives each patch's layer and point, and the wire's own entries its offsets, in the same order"""
    offsets = [tuple(wire.getData(i + k) for k in range(4))
               for i in range(wire.length()) if wire.getOpcode(i) & 31 == 14]
    if not offsets:
        return
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    index = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            dx0, dy0, dx1, dy1 = offsets[index]
            index += 1
            layer = decoder.getLayer().getName()
            if layer in layers:
                yield layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1
    if index != len(offsets):
        sys.exit(f"FAIL: {len(offsets)} patches in the wire of {wire.getNet().getName()}, {index} decoded")


def special_shapes(net, layers):
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                x, y = sbox.getViaXY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is not None and layer.getName() in layers:
                        yield layer.getName(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()
            elif sbox.getTechLayer().getName() in layers:
                yield sbox.getTechLayer().getName(), sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()


required = {name: SCALE * tech.findLayer(name).getSpacing() for name in TRUNK_LAYERS}
BUCKET = int(10 * unit)
buckets = {}
trunk_names = set()
for net in trunk:
    trunk_names.add(net.getName())
    if net.getWire() is None:
        continue
    for layer, x0, y0, x1, y1 in wire_shapes(net.getWire(), TRUNK_LAYERS):
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                buckets.setdefault((layer, bx, by), []).append((x0, y0, x1, y1, net.getName()))

close = {}
measured = 0
worst = {}
for net in block.getNets():
    if net.getName() in trunk_names:
        continue
    if net.isSpecial():
        shapes = special_shapes(net, TRUNK_LAYERS)
        kind = "supply"
    elif net.getWire() is not None:
        shapes = wire_shapes(net.getWire(), TRUNK_LAYERS)
        kind = "signal"
    else:
        continue
    for layer, x0, y0, x1, y1 in shapes:
        measured += 1
        reach = int(math.ceil(required[layer]))
        seen = set()
        for bx in range((x0 - reach) // BUCKET, (x1 + reach) // BUCKET + 1):
            for by in range((y0 - reach) // BUCKET, (y1 + reach) // BUCKET + 1):
                for other in buckets.get((layer, bx, by), ()):
                    if id(other) in seen:
                        continue
                    seen.add(id(other))
                    tx0, ty0, tx1, ty1, trunk_net = other
                    gap_x = max(0, tx0 - x1, x0 - tx1)
                    gap_y = max(0, ty0 - y1, y0 - ty1)
                    gap = math.hypot(gap_x, gap_y)
                    if gap < required[layer]:
                        key = (kind, layer)
                        entry = close.setdefault(key, {"count": 0, "nets": set(), "worst": None})
                        entry["count"] += 1
                        entry["nets"].add((net.getName(), trunk_net))
                        if entry["worst"] is None or gap < entry["worst"][0]:
                            entry["worst"] = (gap, net.getName(), trunk_net, (um(x0), um(y0)))
for (kind, layer), entry in sorted(close.items()):
    gap, name, trunk_net, where = entry["worst"]
    failures.append(f"spacing: {entry['count']} {kind} shapes on {layer} closer to trunk wire than "
                    f"{um(required[layer]):.2f} um (twice the minimum), the closest {um(gap):.3f} um: {name} to "
                    f"{trunk_net} at ({where[0]:.2f}, {where[1]:.2f})")

total = sum(length.values())
on_trunk_layers = sum(length.get(name, 0.0) for name in TRUNK_LAYERS)
def by_port(names):
    ports = {}
    for name in names:
        ports.setdefault(port_of[name], []).append(name)
    return sorted(ports.items())


for clock_port, names in by_port(unrouted):
    failures.append(f"{clock_port}: {len(names)} trunk nets have neither wire nor guides, for example {names[:3]}")
for clock_port, names in by_port(off_rule):
    failures.append(f"{clock_port}: {len(names)} trunk nets are not under {TRUNK_RULE}, for example {names[:3]}")
for layer, run in sorted(outside.items()):
    if run > 0:
        failures.append(f"{run:.1f} um of trunk wire on {layer}, in nets such as {sorted(off_layer)[:3]}")
for layer, run in sorted(narrow.items()):
    failures.append(f"{run:.1f} um of trunk wire on {layer} narrower than {um(widths[layer]):.2f} um")

for clock_port in CLOCK_PORTS:
    nets = [net for net in trunk if port_of[net.getName()] == clock_port]
    lengths = port_length.get(clock_port, {})
    guided_here = sum(1 for net in nets if net.getWire() is None and net.getName() not in unrouted)
    unrouted_here = sum(1 for net in nets if net.getName() in unrouted)
    routed = len(nets) - guided_here - unrouted_here
    leaf_count = sum(1 for net in leaves if port_of[net.getName()] == clock_port)
    print(f"clock trunk of {clock_port}: {len(nets)} trunk nets ({routed} judged by routed wire, {guided_here} by "
          f"global route guides), {leaf_count} leaf nets; trunk wire {sum(lengths.values()):.1f} um, "
          f"{sum(lengths.get(name, 0.0) for name in TRUNK_LAYERS):.1f} um on {' and '.join(TRUNK_LAYERS)} "
          f"({', '.join(f'{layer} {run:.1f}' for layer, run in sorted(lengths.items()))})")
print(f"clock trunks of {', '.join(CLOCK_PORTS)}: trunk wire {total:.1f} um, {on_trunk_layers:.1f} um on "
      f"{' and '.join(TRUNK_LAYERS)}")
print(f"spacing to trunk wire: {measured} shapes of other nets on {' and '.join(TRUNK_LAYERS)} measured against "
      f"{', '.join(f'{um(required[name]):.2f} um on {name}' for name in TRUNK_LAYERS)}; "
      f"{sum(entry['count'] for entry in close.values())} closer")
if case is not None:
    caught = [failure for failure in failures if case.EXPECT in failure]
    print(f"case {args.case.name}: " + ("caught: " + caught[0] if caught else f"not caught, failures {failures}"))
    sys.exit(0 if caught else 1)
for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
