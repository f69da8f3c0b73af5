"""Functional ECO: first places, and clock, reset and scan connections of the cells that the logic step added.

Fillers come out, and every new cell starts at the middle of the pins that it connects to. An input on a buffered
net moves to the net of that tree nearest to its cell, and a new register takes the clock net of the nearest
register of its clock that no clock gate drives, and is spliced into the scan chain of that register. The places
are made legal in the next step, with every other cell fixed.
"""
import argparse
import json
import math
import os

import odb

import design as plan

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True)
parser.add_argument("--logic", required=True, help="JSON record of the logic step")
parser.add_argument("--out", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

tech, eco_design, block = plan.open_design(os.path.abspath(args.start))
record = json.load(open(args.logic))


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def find_inst(name):
    inst = block.findInst(name)
    if inst is None:
        inst = block.findInst(escaped(name))
    if inst is None:
        raise SystemExit(f"eco place: no instance {name}")
    return inst


new_cells = [find_inst(name) for name in record["cells_added"]]
new_names = {inst.getName() for inst in new_cells}

# Fillers out
fillers = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE_SPACER"]
for inst in fillers:
    odb.dbInst_destroy(inst)
print(f"eco: {len(fillers)} fillers removed")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def is_buffer(inst):
    return eco_design.isBuffer(inst.getMaster())


def placed(inst):
    return inst.getName() not in new_names or inst.getName() in where


# First places: the middle of the pins of existing cells on each new cell's nets, and for a cell that touches
# only new cells, the middle of those already placed. Of a net of many pins only the driver counts, and an input on
# a buffer tree takes its nearest branch below.
FANOUT = 16
anchors = {}
links = {}
fixed_points = {}
for inst in new_cells:
    old_points = []
    linked = []
    # A new register goes beside the logic of its data input, so that the long wires start at its output: a
    # register drawn toward its far loads put the long wire behind its input logic (trial i1: -0.87 ns at
    # entry_inject_high_reg/D, 2.6 ns of gates and then six repeaters).
    register = inst.findITerm("SCD") is not None
    for iterm in inst.getITerms():
        if register and iterm.getMTerm().getName() != "D":
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        if len(net.getITerms()) > FANOUT:
            # Only the driver of a net of many pins tells where the signal comes from
            source = driver(net)
            if source is not None and source.getInst().getName() not in new_names and iterm.isInputSignal():
                box = source.getBBox()
                old_points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
            continue
        for other in net.getITerms():
            cell = other.getInst()
            if cell.getName() == inst.getName() or cell.getMaster().getType() == "CORE_ANTENNACELL":
                continue
            if cell.getName() in new_names:
                linked.append(cell.getName())
            else:
                box = other.getBBox()
                old_points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    links[inst.getName()] = linked
    fixed_points[inst.getName()] = old_points
    if old_points:
        anchors[inst.getName()] = (sum(p[0] for p in old_points) / len(old_points),
                                   sum(p[1] for p in old_points) / len(old_points))

# Every new cell then settles at the middle of all its pins' other ends, the existing cells' pins held and the new
# cells' as they move, which shortens the wires between new cells. Held at the existing pins alone, a cell with both
# kinds of neighbour stayed where its existing pins were and left its new neighbours far off: on run r17's final
# database, eco_cell_31 (sg13g2_nand3_1) stood at (1797, 503) um with loads at (1132, 482) and (914, 586), and
# repair put seven buffers on that net, 180 in 79 nets in all.
where = dict(anchors)
if not anchors:
    raise SystemExit("eco place: no new cell touches an existing one")
middle = (sum(p[0] for p in anchors.values()) / len(anchors), sum(p[1] for p in anchors.values()) / len(anchors))
for inst in new_cells:
    where.setdefault(inst.getName(), middle)
for _ in range(200):
    for name, linked in links.items():
        points = fixed_points[name] + [where[other] for other in linked]
        if points:
            where[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
missing = [inst.getName() for inst in new_cells if inst.getName() not in where]
if missing:
    raise SystemExit(f"eco place: no placed neighbour for {missing[:3]}")


def move(inst, point):
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    inst.setLocation(int(point[0] - width / 2), int(point[1] - height / 2))
    inst.setPlacementStatus("PLACED")


for inst in new_cells:
    move(inst, where[inst.getName()])


# Buffer trees
def tree_root(net):
    for _ in range(64):
        source = driver(net)
        if source is None or not is_buffer(source.getInst()):
            return net
        net = next(i for i in source.getInst().getITerms() if i.isInputSignal()).getNet()
    return net


def tree_nets(root):
    found = [root]
    index = 0
    while index < len(found):
        for iterm in found[index].getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getName() not in new_names and is_buffer(inst):
                output = next(i for i in inst.getITerms() if i.isOutputSignal())
                if output.getNet() is not None:
                    found.append(output.getNet())
        index += 1
    return found


def distance(net, point):
    best = math.inf
    for iterm in net.getITerms():
        if iterm.getInst().getName() in new_names:
            continue
        x, y = centre(iterm.getInst())
        best = min(best, abs(x - point[0]) + abs(y - point[1]))
    return best


# Inputs of new cells on buffered nets take the tree's nearest net. Scan and clock pins are joined below.
moved = 0
touched = set()
for inst in new_cells:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isInputSignal() or net is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.getMTerm().getName() in ("CLK", "SCD", "SCE"):
            continue
        source = driver(net)
        if source is not None and source.getInst().getName() in new_names:
            continue
        nets = tree_nets(tree_root(net))
        if len(nets) < 2:
            continue
        best = min(nets, key=lambda candidate: distance(candidate, where[inst.getName()]))
        if best.getName() != net.getName():
            iterm.disconnect()
            iterm.connect(best)
            touched.update((net.getName(), best.getName()))
            moved += 1
print(f"eco: {moved} inputs of new cells moved to a nearer net of their buffer tree")


# Clock and scan chain of each new register
def clock_driver_is_gate(net):
    source = driver(net)
    return source is not None and source.getInst().findITerm("GCLK") is not None


def clock_port(net):
    for _ in range(64):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.findITerm("GCLK") is not None:
            return None
        net = next(i for i in inst.getITerms() if i.isInputSignal()).getNet()
    return None


CLOCK_FANOUT = 8
registers = []
for name, clock in record["clocks"].items():
    registers.append((find_inst(name), clock))

scan_flops = [inst for inst in block.getInsts()
              if inst.getName() not in new_names and inst.findITerm("SCD") is not None
              and inst.findITerm("SCD").getNet() is not None]
port_of = {}
chain = []
for inst, clock in registers:
    point = where[inst.getName()]
    candidates = []
    for flop in scan_flops:
        net = flop.findITerm("CLK").getNet()
        if net is None or clock_driver_is_gate(net):
            continue
        x, y = centre(flop)
        candidates.append((abs(x - point[0]) + abs(y - point[1]), flop))
    candidates.sort(key=lambda item: item[0])
    # Splice after the chosen register: the new register takes the net that fed the next scan input, and the next
    # register takes the new one's output. A register whose output reaches the next scan input through a buffer,
    # or that ends its chain, is passed over, so no chain ends on a new register.
    chosen = None
    following = None
    for _, flop in candidates[:400]:
        net = flop.findITerm("CLK").getNet()
        key = net.getName()
        if key not in port_of:
            port_of[key] = clock_port(net)
        if port_of[key] != clock["clock"]:
            continue
        # A leaf already at the constraints' fanout limit (set_max_fanout 8) takes no more registers: trial i3 left
        # six leaf buffers of clk at ten loads.
        if sum(1 for iterm in net.getITerms() if iterm.isInputSignal()
               and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL") >= CLOCK_FANOUT:
            continue
        following = next((i for i in flop.findITerm("Q").getNet().getITerms() if i.getMTerm().getName() == "SCD"),
                         None)
        if following is not None:
            chosen = flop
            break
    if chosen is None:
        raise SystemExit(f"eco place: no chain register of {clock['clock']} without a clock gate near {inst.getName()}")
    inst.findITerm(clock["pin"]).connect(chosen.findITerm("CLK").getNet())
    output = chosen.findITerm("Q").getNet()
    inst.findITerm("SCD").connect(output)
    inst.findITerm("SCE").connect(chosen.findITerm("SCE").getNet())
    following.disconnect()
    following.connect(inst.findITerm("Q").getNet())
    touched.update((output.getName(), inst.findITerm("Q").getNet().getName(), chosen.findITerm("CLK").getNet().getName(),
                    chosen.findITerm("SCE").getNet().getName()))
    chain.append({"register": inst.getName(), "after": chosen.getName(), "before": following.getInst().getName(),
                  "clock_net": chosen.findITerm("CLK").getNet().getName()})
    print(f"eco: {inst.getName()} clocked by {chosen.findITerm('CLK').getNet().getName()}, in the chain after "
          f"{chosen.getName()}")

with open(args.report, "w") as out:
    json.dump({"fillers_removed": len(fillers), "inputs_moved": moved, "registers": chain,
               "nets_to_route": sorted(touched)}, out, indent=1)
eco_design.writeDb(args.out)
