"""Clock gates split by placement, each copy driving one local group of registers."""
import math

import odb

import design as plan

GROUP = 8
GATE = "sg13g2_slgcp_1"

tech, design, block = plan.open_design("placed.odb")


def location(iterm):
    box = iterm.getInst().getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def split(sinks):
    """Halve the sinks across their longer side until no group holds more than GROUP."""
    if len(sinks) <= GROUP:
        return [sinks]
    xs = [x for x, _, _ in sinks]
    ys = [y for _, y, _ in sinks]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(sinks, key=lambda sink: sink[axis])
    groups = math.ceil(len(ordered) / GROUP)
    cut = round(len(ordered) * (groups // 2) / groups)
    return split(ordered[:cut]) + split(ordered[cut:])


def centre(group):
    return sum(x for x, _, _ in group) // len(group), sum(y for _, y, _ in group) // len(group)


# Gates and their registers
# The wide registers that a gate serves are bit-sliced under the north pins, so one gate's registers can span the
# whole core. Each copy takes the enable, test enable and clock of the gate it came from, and the tree then reaches
# every copy like a leaf buffer instead of building a tree of its own under each gate.
gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == GATE]
if not gates:
    raise SystemExit(f"no {GATE} found")
copies = 0
for gate in gates:
    clock_out = gate.findITerm("GCLK").getNet()
    sinks = [(*location(iterm), iterm) for iterm in clock_out.getITerms() if iterm.isInputSignal()]
    groups = split(sinks)
    gate.setLocation(*centre(groups[0]))
    gate.setPlacementStatus("PLACED")
    for index, group in enumerate(groups[1:], start=1):
        copy = odb.dbInst_create(block, gate.getMaster(), f"{gate.getName()}_{index}")
        for pin in ("CLK", "GATE", "SCE"):
            copy.findITerm(pin).connect(gate.findITerm(pin).getNet())
        net = odb.dbNet_create(block, f"{clock_out.getName()}_{index}")
        net.setSigType("CLOCK")
        copy.findITerm("GCLK").connect(net)
        for _, _, iterm in group:
            iterm.disconnect()
            iterm.connect(net)
        copy.setLocation(*centre(group))
        copy.setPlacementStatus("PLACED")
        copies += 1
print(f"clock gates: {len(gates)} split into {len(gates) + copies}, at most {GROUP} registers each")

design.evalTclString("global_connect")
design.evalTclString("detailed_placement")
design.evalTclString("check_placement")
plan.write(design, "8_gates.odb")
