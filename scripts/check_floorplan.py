"""Hold a placed database to the floorplan and scan targets of the plan."""
import argparse
import importlib.util
import json
import pathlib
import re
import sys

import odb

# Targets
UTILIZATION = (0.51, 0.53)
PLACED_UTILIZATION_MAX = 0.65
ASPECT = 1.5
# Outline declared at RTL freeze (d2682b6): it no longer follows the netlist's size
FROZEN_CORE_UM = (2086.56, 1391.04)
FROZEN_DIE_UM = (2105.76, 1406.16)
HALO_UM = 20.0
CORRIDOR_MIN_UM = 120.0
CHANNEL_UM = (170.0, 190.0)
CHAIN_PORTS = 24
CHAIN_MAX = 550
TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
FLIT_BITS = 144
EDGES = {
    "north": re.compile(r"^(in[01]_|out[01]_|clk$|rst_n$)"),
    "west": re.compile(r"^(reg_|timebase|err_)"),
    "east": re.compile(r"^scan_"),
}

failures = []


def check(ok, message):
    if not ok:
        failures.append(message)


parser = argparse.ArgumentParser()
parser.add_argument("database", type=pathlib.Path)
parser.add_argument("--pin-order", type=pathlib.Path, default=pathlib.Path("flow/pin_order.txt"))
parser.add_argument("--case", type=pathlib.Path, help="a bad input: damages the design in memory and must fail")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, str(args.database))
block = db.getChip().getBlock()
tech = db.getTech()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


case = None
if args.case:
    spec = importlib.util.spec_from_file_location("case", args.case)
    case = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(case)
    case.damage(block)

core = block.getCoreArea()
die = block.getDieArea()
width, height = um(core.dx()), um(core.dy())

# Outline
check(abs(width / height - ASPECT) < 0.01, f"core is {width:.1f} x {height:.1f} um, not 3:2")
check(abs(width - FROZEN_CORE_UM[0]) < 0.01 and abs(height - FROZEN_CORE_UM[1]) < 0.01,
      f"core is {width:.2f} x {height:.2f} um, not the frozen {FROZEN_CORE_UM[0]} x {FROZEN_CORE_UM[1]} um")
check(abs(um(die.dx()) - FROZEN_DIE_UM[0]) < 0.01 and abs(um(die.dy()) - FROZEN_DIE_UM[1]) < 0.01,
      f"die is {um(die.dx()):.2f} x {um(die.dy()):.2f} um, not the frozen {FROZEN_DIE_UM[0]} x {FROZEN_DIE_UM[1]} um")

# Banks
banks = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == SRAM:
        match = re.search(r"g_bank\\?\[(\d+)\\?\]\.u_seq_bank\.u_sram\.u_macro$", inst.getName())
        check(match is not None, f"SRAM {inst.getName()} is not at a bank's place in the hierarchy")
        if match:
            banks[int(match.group(1))] = inst
check(sorted(banks) == list(range(8)), f"banks found: {sorted(banks)}")

if len(banks) == 8:
    boxes = {bank: inst.getBBox() for bank, inst in banks.items()}
    for bank, inst in banks.items():
        want = "MX"
        check(inst.getOrient() == want, f"bank {bank} is {inst.getOrient()}, not {want} (pins must face north)")
        halo = inst.getHalo()
        check(halo is not None and min(um(halo.xMin()), um(halo.yMin()), um(halo.xMax()), um(halo.yMax())) >= HALO_UM,
              f"bank {bank} has no {HALO_UM} um halo")
    for bank in range(4, 8):
        check(boxes[bank].yMin() == core.yMin(), f"bank {bank} is not flush with the south edge of the core")
        check(boxes[bank].xMin() == boxes[bank - 4].xMin(), f"banks {bank - 4} and {bank} are not in one column")
    for upper in range(4):
        check(boxes[upper].yMin() == boxes[0].yMin(), f"bank {upper} is out of the north row")
    corridor = um(boxes[2].xMin() - boxes[1].xMax())
    check(corridor >= CORRIDOR_MIN_UM, f"corridor of {corridor:.1f} um is under {CORRIDOR_MIN_UM} um")
    for left, right in ((0, 1), (2, 3)):
        gap = um(boxes[right].xMin() - boxes[left].xMax())
        check(HALO_UM <= gap < CORRIDOR_MIN_UM, f"banks {left} and {right} are {gap:.1f} um apart, not a pair")
    channel = um(boxes[0].yMin() - boxes[4].yMax())
    check(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1], f"channel between the rows is {channel:.1f} um")
    bank_row = 4 * um(boxes[0].getDX()) + 2 * HALO_UM + CORRIDOR_MIN_UM
    check(width >= bank_row, f"core of {width:.1f} um is narrower than the bank row of {bank_row:.1f} um")

    # Keep-outs
    halo_dbu = int(HALO_UM * unit)
    for row in block.getRows():
        box = row.getBBox()
        for bank, macro in boxes.items():
            if (box.xMin() < macro.xMax() + halo_dbu and macro.xMin() - halo_dbu < box.xMax()
                    and box.yMin() < macro.yMax() + halo_dbu and macro.yMin() - halo_dbu < box.yMax()):
                failures.append(f"row {row.getName()} reaches into bank {bank} or its halo")
                break
    mouths = [b.getBBox() for b in block.getBlockages() if b.isSoft()
              and b.getBBox().xMin() >= boxes[1].xMax() and b.getBBox().xMax() <= boxes[2].xMin()]
    for edge, name in ((boxes[0].yMax(), "north"), (boxes[0].yMin(), "south")):
        check(any(m.yMin() < edge < m.yMax() for m in mouths), f"no soft blockage at the corridor's {name} mouth")

# Utilization
record_path = args.database.parent / "floorplan.json"
check(record_path.exists(), f"no floorplan record at {record_path}")
if record_path.exists():
    record = json.loads(record_path.read_text())
    check(abs(record["core_width_um"] - width) < 0.01 and abs(record["core_height_um"] - height) < 0.01,
          "floorplan record does not match this core")
    low, high = UTILIZATION
    at_floorplan = record["utilization"]
    forced = at_floorplan < low and width <= record["bank_row_um"] + 1.0
    check(low <= at_floorplan <= high or forced,
          f"utilization at floorplan is {at_floorplan:.3f}, outside {low} to {high}")
area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in block.getInsts())
placed = area / (width * height)
check(placed <= PLACED_UTILIZATION_MAX, f"utilization is {placed:.3f} after placement")

# Pins
order = {"north": [], "west": [], "east": []}
for line in args.pin_order.read_text().splitlines():
    if line.strip() and not line.startswith("#"):
        edge, name = line.split()
        order[edge].append(name)
middle = {"in0_valid", "out0_valid", "in0_credit", "out0_credit", "clk", "rst_n",
          "in1_valid", "out1_valid", "in1_credit", "out1_credit"}
flits = [name for name in order["north"] if name not in middle]
expected = [f"{port}[{bit}]" for bit in range(FLIT_BITS) for port in ("in0_flit", "out0_flit", "in1_flit", "out1_flit")]
check(flits == expected, "pin order file does not interleave the flit bits in the switch's order")
first_middle = min(order["north"].index(name) for name in middle if name in order["north"])
check(abs(first_middle + len(middle) / 2 - len(order["north"]) / 2) <= 1,
      "valid, credit, clock and reset pins are not in the middle of the north edge")

placed_pins = {"north": [], "west": [], "east": [], "south": []}
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = bterm.getBPins()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in pins for box in pin.getBoxes()}
        check(layers == {SUPPLY_PIN_LAYER}, f"supply pins of {name} are on {sorted(layers)}")
        continue
    if len(pins) != 1:
        failures.append(f"port {name} has {len(pins)} pins")
        continue
    box = next(iter(pins[0].getBoxes()))
    layer = box.getTechLayer()
    check(layer.getRoutingLevel() <= tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel(),
          f"port {name} is on {layer.getName()}")
    if box.yMax() == die.yMax():
        edge, key = "north", box.xMin()
    elif box.xMin() == die.xMin():
        edge, key = "west", -box.yMin()
    elif box.xMax() == die.xMax():
        edge, key = "east", -box.yMin()
    else:
        edge, key = "south", box.xMin()
    placed_pins[edge].append((key, name))
    want = next((side for side, rule in EDGES.items() if rule.match(name)), None)
    check(edge == want, f"port {name} is on the {edge} edge, not the {want} edge")
for edge, names in order.items():
    along = [name for _, name in sorted(placed_pins[edge])]
    check(along == names, f"{edge} pins are not in the order of {args.pin_order}")

# Routing layers
top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
check(0 < block.getMaxRoutingLayer() <= top, f"signal routing reaches layer level {block.getMaxRoutingLayer()}")
for net in block.getNets():
    for swire in net.getSWires():
        for wire in swire.getWires():
            layer = wire.getTechLayer() if not wire.isVia() else None
            if layer is not None and layer.getName() == CHIP_LAYER:
                failures.append(f"net {net.getName()} has a shape on {CHIP_LAYER}")
                break


# Scan chains
def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|inv)_", inst.getMaster().getName()) is not None


roots_of = {}


def clock_root(net):
    key = net.getName() if net else None
    if key not in roots_of:
        roots_of[key] = trace_clock(net)
    return roots_of[key]


def trace_clock(net):
    for _ in range(64):
        if net is None:
            return None
        port = next((b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"), None)
        if port:
            return port
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.findITerm("GCLK"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = next(i for i in inst.getITerms() if i.isInputSignal()).getNet()
        else:
            return None
    return None


def next_flop(net):
    """The scan flop whose SCD this net reaches through buffers, or the scan_out port."""
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SCD":
            return iterm.getInst()
        if iterm.isInputSignal() and is_buffer(iterm.getInst()):
            out = next(i for i in iterm.getInst().getITerms() if i.isOutputSignal())
            if out.getNet():
                found = next_flop(out.getNet())
                if found is not None:
                    return found
    return None


def first_stage(flop, roots):
    """Data from a tie cell or from another clock's flop marks the first stage of a synchronizer."""
    data = flop.findITerm("D").getNet()
    source = driver(data) if data else None
    if source is None or source.getInst().getMaster().getName().startswith("sg13g2_tie"):
        return True
    clock = source.getInst().findITerm("CLK")
    return clock is not None and clock_root(clock.getNet()) not in roots


def ports_reached(net):
    """Ports that a net drives directly or through buffers."""
    found = {bterm.getName() for bterm in net.getBTerms()}
    for iterm in net.getITerms():
        if iterm.isInputSignal() and is_buffer(iterm.getInst()):
            out = next(i for i in iterm.getInst().getITerms() if i.isOutputSignal())
            if out.getNet():
                found |= ports_reached(out.getNet())
    return found


scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD")}
chained = set()
for port in range(CHAIN_PORTS):
    scan_in = block.findBTerm(f"scan_in[{port}]")
    check(scan_in is not None and scan_in.getNet() is not None, f"scan_in[{port}] drives nothing")
    if scan_in is None or scan_in.getNet() is None:
        continue
    chain = []
    net = scan_in.getNet()
    flop = next_flop(net)
    while flop is not None and flop.getName() not in chained and len(chain) <= len(scan_flops):
        chain.append(flop)
        chained.add(flop.getName())
        net = flop.findITerm("Q").getNet()
        flop = next_flop(net) if net else None
    ends = ports_reached(net) if net else set()
    check(f"scan_out[{port}]" in ends, f"chain {port} does not end on scan_out[{port}]")
    check(0 < len(chain) <= CHAIN_MAX, f"chain {port} has {len(chain)} flops")
    roots = {clock_root(flop.findITerm("CLK").getNet()) for flop in chain}
    check(len(roots) == 1 and None not in roots, f"chain {port} mixes clocks {sorted(map(str, roots))}")
    if chain:
        check(not first_stage(chain[-1], roots), f"chain {port} ends on {chain[-1].getName()}, a synchronizer's first stage")
missing = scan_flops - chained
check(not missing, f"{len(missing)} scan flops are on no chain, for example {sorted(missing)[:3]}")

# Verdict
if case is not None:
    caught = [f for f in failures if case.EXPECT in f]
    print(f"case {args.case.name}: " + ("caught: " + caught[0] if caught else f"not caught, failures {failures[:5]}"))
    sys.exit(0 if caught else 1)
for failure in failures:
    print(f"FAIL: {failure}")
print(f"floorplan check: {len(failures)} failures; core {width:.1f} x {height:.1f} um, utilization {placed:.3f}, "
      f"{len(chained)} scan flops on {CHAIN_PORTS} chains")
sys.exit(1 if failures else 0)
