"""Functional ECO: the logic that the patched RTL changes, copied into the final database of the frozen design.

We simulate both netlists on the same random values at every register, macro output and input port, and compare
them at every endpoint: register and macro inputs and output ports. At each endpoint that differs, the patched
netlist's cone is copied from the endpoint back to the first nets whose values an existing net already has, and the
endpoint is moved over to the copy. Logic that no longer reaches an endpoint is removed. Cells are added unplaced;
placement, clock, reset and scan connections follow in the next steps.
"""
import argparse
import json
import os
import random
import re
import subprocess
import sys

import numpy
import odb

import design as plan

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="final database of the frozen design")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the patched RTL")
parser.add_argument("--out", required=True, help="database to write")
parser.add_argument("--report", required=True, help="JSON record of what changed")
parser.add_argument("--patterns", type=int, default=32768)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

# Cell functions from Liberty
# Inputs of sequential cells and macros are endpoints and their outputs are sources, and clock pins are left out.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(path, cells):
    cell = None
    pin = None
    depth = 0
    cell_depth = pin_depth = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and cell is None:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                cell_depth = depth
            elif cell is not None:
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', stripped)
                if match and pin is None:
                    pin = [match.group(1), None, None, False]
                    pin_depth = depth
                elif re.match(r"(ff|latch|statetable)\s*\(", stripped):
                    cell.sequential = True
                elif pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match:
                        pin[1] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match:
                        pin[2] = match.group(1)
                    if re.match(r'clock\s*:\s*"?true"?', stripped):
                        pin[3] = True
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                name, direction, function, clock = pin
                if direction == "input" and name not in cell.inputs:
                    cell.inputs.append(name)
                if direction == "output":
                    cell.outputs[name] = function
                if clock:
                    cell.clocks.add(name)
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None


def compile_function(text, smt=False):
    """Python expression over the pin values (integers of one bit per pattern) for a Liberty function, or with smt
    an SMT-LIB term with each pin as {pin}."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!*+^()&|']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            if take() != ")":
                raise ValueError(text)
        elif token == "!":
            value = f"(not {primary()})" if smt else f"(MASK ^ {primary()})"
        elif token == "0":
            value = "false" if smt else "0"
        elif token == "1":
            value = "true" if smt else "MASK"
        else:
            value = f"{{{token}}}" if smt else f"pins[{token!r}]"
        while peek() == "'":
            take()
            value = f"(not {value})" if smt else f"(MASK ^ {value})"
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"(and {value} {primary()})" if smt else f"({value} & {primary()})"
        return value

    def different():
        value = both()
        while peek() == "^":
            take()
            value = f"(xor {value} {both()})" if smt else f"({value} ^ {both()})"
        return value

    def either():
        value = different()
        while peek() in ("+", "|"):
            take()
            value = f"(or {value} {different()})" if smt else f"({value} | {different()})"
        return value

    expression = either()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return expression


cells = {}
for liberty in os.environ["LIB_SLOW"].split():
    if "stdcell" in os.path.basename(liberty):
        read_liberty(liberty, cells)
functions = {}
smt_functions = {}
for cell in cells.values():
    if any(function is None for function in cell.outputs.values()):
        cell.sequential = True
    if cell.sequential or not cell.outputs:
        continue
    for pin, function in cell.outputs.items():
        functions[(cell.name, pin)] = compile(compile_function(function), f"{cell.name}/{pin}", "eval")
        smt_functions[(cell.name, pin)] = compile_function(function, smt=True)

# Patched netlist
# Yosys writes one cell a statement with named pins, and bit nets as escaped names.
def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if re.search(r"^\s*assign\b", body, re.M):
        raise SystemExit("eco logic: the patched netlist has assign statements, which this reader does not take")
    instances = {}
    identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
    for master, name, pins in re.findall(rf"^\s*(\w+)\s+({identifier})\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "module"):
            continue
        connections = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins, re.S):
            bits = bit_nets(expression)
            if len(bits) == 1 and not expression.lstrip().startswith("{"):
                connections[pin] = bits[0]
            else:
                for index, net in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = net
        instances[normal(name)] = (master, connections)
    return ports, instances


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    name = re.sub(r"\s+\[", "[", name).strip()
    return name


def bit_nets(expression):
    """Bit nets of a connection, most significant first: a net, a constant or a concatenation of them."""
    expression = expression.strip()
    if expression.startswith("{"):
        items = re.findall(r"\\\S+|[^,\s{}][^,{}]*", expression[1:-1])
    else:
        items = [expression]
    bits = []
    for item in items:
        item = item.strip()
        constant = re.match(r"(\d+)'([bh])([0-9a-fA-F_]+)$", item)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("_", ""), 2 if constant.group(2) == "b" else 16)
            bits += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        elif re.search(r"\[\d+:\d+\]$", normal(item)):
            raise SystemExit(f"eco logic: part select {item} in the patched netlist")
        else:
            bits.append(normal(item))
    return bits


new_ports, new_instances = read_netlist(args.netlist)

# Frozen design's database
# Macros are black boxes, with their pins from LEF.
tech, eco_design, block = plan.open_design(os.path.abspath(args.start))
for library in tech.getDB().getLibs():
    for master in library.getMasters():
        if master.getName() in cells or master.getType() not in ("BLOCK", "RING", "PAD"):
            continue
        macro = cells.setdefault(master.getName(), Cell(master.getName()))
        macro.sequential = True
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            if mterm.getIoType() == "INPUT":
                macro.inputs.append(mterm.getName())
                if re.search(r"(^|_)CLK$", mterm.getName()):
                    macro.clocks.add(mterm.getName())
            elif mterm.getIoType() == "OUTPUT":
                macro.outputs[mterm.getName()] = None

physical = {"CORE_SPACER", "ENDCAP", "WELLTAP", "CORE_WELLTAP", "CORE_ANTENNACELL"}


def is_logic(inst):
    master = inst.getMaster()
    return master.getType() not in physical and master.getName() in cells


def signal(net):
    return net is not None and net.getSigType() not in ("POWER", "GROUND")


# Sources and their values
# Both designs get the same value at a source of the same name: a port, or an output pin of a register, clock
# gate or macro. Scan inputs are held low, as in functional mode.
# Decoders of addresses and codes are 1 for few values, which uniform patterns seldom reach. So in a quarter of the
# patterns every bus, a port or register bus by its name, holds a small number (0 to 31) and is zero above bit 4.
random.seed(args.seed)
generator = numpy.random.default_rng(args.seed)
MASK = (1 << args.patterns) - 1
HELD_LOW = {"scan_en", "scan_mode"}
source_values = {}
small_numbers = {}
small_patterns = {}


def small_pattern(bus):
    if bus not in small_patterns:
        chosen = generator.integers(0, 4, args.patterns) == 0
        small_patterns[bus] = int.from_bytes(numpy.packbits(chosen, bitorder="little").tobytes(), "little")
    return small_patterns[bus]


def source_value(key):
    if key not in source_values:
        if key[0] == "port" and (key[1] in HELD_LOW or key[1].startswith("scan_in[")):
            source_values[key] = 0
            return 0
        value = random.getrandbits(args.patterns)
        bus = re.match(r"(.*)\[(\d+)\](_reg)?$", key[1])
        if bus:
            if bus.group(1) not in small_numbers:
                small_numbers[bus.group(1)] = generator.integers(0, 32, args.patterns)
            bit = int(bus.group(2))
            small = (small_numbers[bus.group(1)] >> bit) & 1 if bit < 5 else numpy.zeros(args.patterns, dtype=int)
            small = int.from_bytes(numpy.packbits(small.astype(bool), bitorder="little").tobytes(), "little")
            biased = small_pattern(bus.group(1))
            value = (value & ~biased & MASK) | (small & biased)
        source_values[key] = value
    return source_values[key]


class Netlist:
    """Drivers, loads and simulated values of one design, with nets as hashable handles."""

    def __init__(self):
        self.driver = {}
        self.loads = {}
        self.cells = {}
        self.value = {}

    def simulate(self):
        order = []
        state = {}
        for net in self.driver:
            self._visit(net, state, order)
        return order

    def _visit(self, start, state, order):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in self.value:
                continue
            kind, detail = self.driver.get(net, ("open", None))
            if kind != "cell":
                self.value[net] = self._source(kind, detail)
                continue
            inst, pin = detail
            master, connections = self.cells[inst]
            if expanded:
                pins = {name: self.value.get(connections.get(name), 0) for name in cells[master].inputs}
                for output, function in cells[master].outputs.items():
                    out_net = connections.get(output)
                    if out_net is not None:
                        self.value[out_net] = eval(functions[(master, output)], {"MASK": MASK, "pins": pins})
                state.pop(net, None)
                continue
            if state.get(net) == "open":
                raise SystemExit(f"eco logic: combinational loop through {inst}")
            state[net] = "open"
            stack.append((net, True))
            for name in cells[master].inputs:
                other = connections.get(name)
                if other is not None and other not in self.value:
                    stack.append((other, False))

    @staticmethod
    def _source(kind, detail):
        if kind == "port":
            return source_value(("port", detail))
        if kind == "source":
            return source_value(("pin",) + detail)
        if kind == "constant":
            return MASK if detail else 0
        return 0


def sequential(master):
    return master not in cells or cells[master].sequential


for name, (master, _) in new_instances.items():
    if master not in cells:
        raise SystemExit(f"eco logic: {name} is a {master}, which neither Liberty nor LEF holds")

# The patched netlist as a graph
new = Netlist()
for name, kind in new_ports.items():
    if kind == "input":
        new.driver[name] = ("port", name)
for name, (master, connections) in new_instances.items():
    new.cells[name] = (master, connections)
    for pin, net in connections.items():
        if pin in cells[master].outputs:
            if re.match(r"\d+'[bh]", net):
                raise SystemExit(f"eco logic: output {name}/{pin} is tied")
            new.driver[net] = ("source", (name, pin)) if sequential(master) else ("cell", (name, pin))
        else:
            new.loads.setdefault(net, []).append((name, pin))
for name, (master, connections) in new_instances.items():
    for pin, net in connections.items():
        match = re.match(r"\d+'[bh]([01])$", net)
        if match:
            new.driver[net] = ("constant", int(match.group(1)))

# The database as a graph
# Nets go by their names in the database, and cells by their names without the database's escapes, as in the
# netlist.
def unescaped(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


old = Netlist()
old_inst = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is not None and bterm.getIoType() == "INPUT":
        old.driver[net.getName()] = ("port", bterm.getName())
for inst in block.getInsts():
    if not is_logic(inst):
        continue
    master = inst.getMaster().getName()
    name = unescaped(inst.getName())
    connections = {}
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if signal(net):
            connections[iterm.getMTerm().getName()] = net.getName()
    old.cells[name] = (master, connections)
    old_inst[name] = inst
    for pin, net in connections.items():
        if pin in cells[master].outputs:
            old.driver[net] = ("source", (name, pin)) if sequential(master) else ("cell", (name, pin))
        else:
            old.loads.setdefault(net, []).append((name, pin))

new.simulate()
old.simulate()
print(f"eco: {len(new.value)} nets of the patched netlist and {len(old.value)} of the database simulated, "
      f"{args.patterns} patterns")

# Endpoints
# Register, clock gate and macro inputs but clocks, and output ports but the scan outputs, which only the layout
# drives.
def endpoints(netlist, ports):
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if not sequential(master):
            continue
        for pin in cells[master].inputs if master in cells else []:
            if pin in cells[master].clocks or pin not in connections:
                continue
            found[("pin", name, pin)] = connections[pin]
    for name, kind in ports.items():
        if kind == "output" and not name.startswith("scan_out["):
            found[("port", name)] = name
    return found


old_ports = {bterm.getName(): ("output" if bterm.getIoType() == "OUTPUT" else "input") for bterm in block.getBTerms()}
new_ends = endpoints(new, new_ports)
old_ends = endpoints(old, old_ports)
for key in list(old_ends):
    if key[0] == "port":
        bterm = block.findBTerm(key[1])
        old_ends[key] = bterm.getNet().getName() if bterm.getNet() is not None else None

changed = []
added_flops = []
for key, net in sorted(new_ends.items()):
    if key[0] == "pin" and key[1] not in old.cells:
        if key[1] not in added_flops:
            added_flops.append(key[1])
        continue
    if key not in old_ends:
        raise SystemExit(f"eco logic: endpoint {key} of the patched netlist is not in the database")
    if new.value.get(net, 0) != old.value.get(old_ends[key], 0):
        changed.append(key)
lost = [name for name, (master, _) in old.cells.items()
        if sequential(master) and master in cells and cells[master].sequential and name not in new.cells
        and not master.startswith("sg13g2_slgcp")]
if lost:
    raise SystemExit(f"eco logic: {len(lost)} registers of the database are not in the patched netlist, "
                     f"such as {lost[:3]}")
print(f"eco: {len(changed)} endpoints differ, {len(added_flops)} new registers")
for key in changed:
    print("eco: endpoint differs:", "/".join(key[1:]))

# Split points
# An endpoint keeps the buffers and delay cells that drive it alone (the SRAM inputs' hold cells, say): the new
# logic drives the first of them.
def buffer_input(inst):
    master = inst.getMaster().getName()
    cell = cells[master]
    if cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    if list(cell.outputs.values())[0].strip("() ") != cell.inputs[0]:
        return None
    return inst.findITerm(cell.inputs[0])


def loads_of(net):
    return [iterm for iterm in net.getITerms() if not iterm.isOutputSignal()
            and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"] + list(net.getBTerms())


def endpoint_term(key):
    if key[0] == "port":
        return block.findBTerm(key[1])
    return old_inst[key[1]].findITerm(key[2])


downstream = set()
splits = {}
for key in changed:
    term = endpoint_term(key)
    net = term.getNet()
    while True:
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None or len(loads_of(net)) != 1:
            break
        source = buffer_input(driver.getInst())
        if source is None or source.getNet() is None:
            break
        downstream.add(net.getName())
        term = source
        net = source.getNet()
    splits[key] = term

# Existing nets by value
# A value that is almost always 0 or 1 over the patterns says too little to stand for a net, so such nets are
# always copied.
FLOOR = 16
by_value = {}
for net, value in old.value.items():
    if net in downstream:
        continue
    ones = bin(value).count("1")
    if FLOOR <= ones <= args.patterns - FLOOR:
        by_value.setdefault(value, []).append(net)


def rank(name):
    """Order of existing nets of one value: the root of a buffer tree first, then by name."""
    kind, detail = old.driver.get(name, ("open", None))
    buffered = kind == "cell" and buffer_input(old_inst[detail[0]]) is not None
    return (buffered, name)


# Copy of the changed cones
added = {}
new_nets = {}
made = {}
counter = [0]


def fresh(prefix):
    counter[0] += 1
    return f"eco_{prefix}_{counter[0]}"


def tie(value):
    master = "sg13g2_tiehi" if value else "sg13g2_tielo"
    name = fresh("tie")
    inst = odb.dbInst_create(block, db_master(master), name)
    net = odb.dbNet_create(block, name)
    inst.findITerm("L_HI" if value else "L_LO").connect(net)
    added[name] = master
    new_nets[name] = net
    return net


def db_master(name):
    master = tech.getDB().findMaster(name)
    if master is None:
        raise SystemExit(f"eco logic: no master {name}")
    return master


def realize(net):
    """The database net that carries the patched netlist's net, made where no existing net does."""
    if net in made:
        return made[net]
    kind, detail = new.driver.get(net, ("open", None))
    if kind == "open":
        raise SystemExit(f"eco logic: net {net} of the patched netlist has no driver")
    if kind == "constant":
        return tie(detail)
    if kind == "port":
        result = block.findBTerm(detail).getNet()
        if result is None:
            raise SystemExit(f"eco logic: port {detail} has no net in the database")
    elif kind == "source" and detail[0] in old_inst:
        result = old_inst[detail[0]].findITerm(detail[1]).getNet()
    elif kind == "source":
        result = register(detail[0]).findITerm(detail[1]).getNet()
    elif new_buffer_input(detail[0]) is not None:
        # Synthesis's buffers are not copied; repair buffers the new nets from their places.
        result = realize(new_buffer_input(detail[0]))
    else:
        result = None
        value = new.value[net]
        for name in sorted(by_value.get(value, []), key=rank):
            if equal(net, block.findNet(name)):
                result = block.findNet(name)
                break
        if result is None:
            result = copy_cell(detail[0])
    made[net] = result
    return result


def new_buffer_input(name):
    master, connections = new.cells[name]
    cell = cells[master]
    if cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    if list(cell.outputs.values())[0].strip("() ") != cell.inputs[0]:
        return None
    return connections.get(cell.inputs[0])


def copy_cell(name):
    master, connections = new.cells[name]
    inst = odb.dbInst_create(block, db_master(master), fresh("cell"))
    added[inst.getName()] = master
    output = None
    for pin in cells[master].outputs:
        if pin in connections:
            output = odb.dbNet_create(block, inst.getName() + "_" + pin)
            new_nets[output.getName()] = output
            inst.findITerm(pin).connect(output)
            made[connections[pin]] = output
    for pin in cells[master].inputs:
        inst.findITerm(pin).connect(realize(connections[pin]))
    return output


registers = {}


def register(name):
    """A new register as a scan flop of its name; its clock and scan pins are joined after placement."""
    if name in registers:
        return registers[name]
    master, connections = new.cells[name]
    scan = SCAN_MASTERS.get(master)
    if scan is None:
        raise SystemExit(f"eco logic: new register {name} is a {master}, which has no scan twin here")
    inst = odb.dbInst_create(block, db_master(scan), escaped(name))
    registers[name] = inst
    added[name] = scan
    for pin in cells[master].outputs:
        if pin in connections:
            net = odb.dbNet_create(block, escaped(connections[pin]))
            new_nets[net.getName()] = net
            inst.findITerm(pin).connect(net)
            made[connections[pin]] = net
    for pin in cells[master].inputs:
        if pin in cells[master].clocks:
            continue
        inst.findITerm(pin).connect(realize(connections[pin]))
    return inst


SCAN_MASTERS = {"sg13g2_dfrbpq_1": plan.SCAN_TWIN, "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


# Endpoint repair
# Each endpoint takes the cheapest of: a copy of its whole new cone, or one gate on its old net with a signal X that
# the new netlist's cone or the old cone already has, or that costs fewer cells to copy. With O the old value and N
# the new one, the gate is XOR with X = N ^ O, OR where N covers O (X between N & ~O and N), or AND where O covers N
# (X between N and N | ~O). Each form also takes X inverted, through the gate with an inverting input.
def cone(netlist, net):
    found = set()
    work = [net]
    while work:
        net = work.pop()
        if net in found:
            continue
        found.add(net)
        kind, detail = netlist.driver.get(net, ("open", None))
        if kind == "cell":
            master, connections = netlist.cells[detail[0]]
            work.extend(connections[pin] for pin in cells[master].inputs if pin in connections)
    return found


def cost(net, seen):
    if net in made or net in seen:
        return 0
    kind, detail = new.driver.get(net, ("open", None))
    if kind == "constant":
        return 1
    if kind != "cell":
        return 0
    if new_buffer_input(detail[0]) is not None:
        return cost(new_buffer_input(detail[0]), seen)
    value = new.value[net]
    if value in by_value:
        return 0
    seen.add(net)
    master, connections = new.cells[detail[0]]
    return 1 + sum(cost(connections[pin], seen) for pin in cells[master].inputs)


GATES = {
    ("xor", False): ("sg13g2_xor2_1", "A", "B"),
    ("xor", True): ("sg13g2_xnor2_1", "A", "B"),
    ("or", False): ("sg13g2_or2_1", "A", "B"),
    ("or", True): ("sg13g2_nand2b_1", "A_N", "B"),
    ("and", False): ("sg13g2_and2_1", "A", "B"),
    ("and", True): ("sg13g2_nor2b_1", "B_N", "A"),
}


def repairs(key, excluded):
    """Ways to make endpoint key's new value, cheapest first: (cells, form, inverted, source of X)."""
    target = new.value[new_ends[key]]
    start = splits[key].getNet()
    present = old.value[start.getName()]
    options = [(cost(new_ends[key], set()), "copy", False, None)]
    candidates = []
    for net in cone(new, new_ends[key]):
        candidates.append((new.value[net], ("new", net)))
    for net in cone(old, start.getName()) - downstream:
        ones = bin(old.value[net]).count("1")
        if FLOOR <= ones <= args.patterns - FLOOR:
            candidates.append((old.value[net], ("old", net)))
    difference = target ^ present
    print(f"eco: {'/'.join(key[1:])}: new value adds {bin(target & ~present).count('1')} ones and drops "
          f"{bin(present & ~target).count('1')} of {args.patterns}, {len(candidates)} candidate signals")
    for value, source in candidates:
        if source in excluded:
            continue
        for inverted in (False, True):
            x = MASK ^ value if inverted else value
            if x == difference:
                form = "xor"
            elif present & ~target == 0 and x & ~target == 0 and (target & ~present) & ~x == 0:
                form = "or"
            elif target & ~present == 0 and target & ~x == 0 and x & present & ~target == 0:
                form = "and"
            else:
                continue
            cells_needed = 1 + (cost(source[1], set()) if source[0] == "new" else 0)
            options.append((cells_needed, form, inverted, source))

    # OR with the AND of two or three signals (a21o, or a nand3 or nand3b with a nand2b), where no single signal fits.
    # Each must cover the ones that N adds, and together they must clear every pattern where N is 0. The search
    # adds, five ways at each step, the signals that leave the fewest of those patterns.
    if present & ~target == 0:
        needed = target & ~present
        covering = {}
        for value, source in candidates:
            if source in excluded:
                continue
            price = cost(source[1], set()) if source[0] == "new" else 0
            for inverted in (False, True):
                x = MASK ^ value if inverted else value
                if x & needed == needed and (x not in covering or price < covering[x][0]):
                    covering[x] = (price, source, inverted)
        found = set()

        def search(chosen, remaining):
            if not remaining and len(chosen) >= 2:
                found.add(tuple(sorted(chosen, key=str)))
                return
            if len(chosen) == 3:
                return
            ranked = sorted(covering.items(), key=lambda item: (bin(item[0] & remaining).count("1"), item[1][0]))
            for x, entry in ranked[:5]:
                if entry not in chosen:
                    search(chosen + [entry], remaining & x)

        search([], MASK & ~target)
        for chosen in found:
            price = sum(entry[0] for entry in chosen)
            if len(chosen) == 2 and not any(entry[2] for entry in chosen):
                options.append((1 + price, "or_and", False, tuple(entry[1] for entry in chosen)))
            elif len(chosen) == 3 and sum(entry[2] for entry in chosen) <= 1:
                options.append((2 + price, "or_and3", False, tuple((entry[1], entry[2]) for entry in chosen)))

    # AND with the NAND of two signals (a nand2 or nand2b and an and2), the dual of the form above, where N lies
    # within O: each signal must be 1 wherever N drops a one of O, and together they must be 0 wherever N is 1.
    # Without it, a bank's update_bypass[0] took a copy of its whole comparator cone (10 cells a bank, in run r17).
    if target & ~present == 0 and present & ~target:
        needed = present & ~target
        covering = {}
        for value, source in candidates:
            if source in excluded:
                continue
            price = cost(source[1], set()) if source[0] == "new" else 0
            for inverted in (False, True):
                x = MASK ^ value if inverted else value
                if x & needed == needed and (x not in covering or price < covering[x][0]):
                    covering[x] = (price, source, inverted)
        found = set()

        def search_pair(chosen, remaining):
            if not remaining and len(chosen) == 2:
                found.add(tuple(sorted(chosen, key=str)))
                return
            if len(chosen) == 2:
                return
            ranked = sorted(covering.items(), key=lambda item: (bin(item[0] & remaining).count("1"), item[1][0]))
            for x, entry in ranked[:5]:
                if entry not in chosen:
                    search_pair(chosen + [entry], remaining & x)

        search_pair([], target)
        for chosen in found:
            price = sum(entry[0] for entry in chosen)
            if sum(entry[2] for entry in chosen) <= 1:
                options.append((2 + price, "and_nand", False, tuple((entry[1], entry[2]) for entry in chosen)))
    return sorted(options, key=lambda option: (option[0], option[1] == "copy", str(option[3])))


def repair(key, option):
    term = splits[key]
    before = term.getNet()
    cells_needed, form, inverted, source = option
    if form == "copy":
        after = realize(new_ends[key])
    elif form == "or_and3":
        # Inverted input first, on A_N of the nand3b
        ordered = sorted(source, key=lambda item: not item[1])
        inputs = [realize(item[0][1]) if item[0][0] == "new" else block.findNet(item[0][1]) for item in ordered]
        master = "sg13g2_nand3b_1" if ordered[0][1] else "sg13g2_nand3_1"
        first = odb.dbInst_create(block, db_master(master), fresh("repair"))
        added[first.getName()] = master
        middle = odb.dbNet_create(block, first.getName() + "_Y")
        new_nets[middle.getName()] = middle
        first.findITerm("Y").connect(middle)
        for pin, net in zip(("A_N" if ordered[0][1] else "A", "B", "C"), inputs):
            first.findITerm(pin).connect(net)
        inst = odb.dbInst_create(block, db_master("sg13g2_nand2b_1"), fresh("repair"))
        added[inst.getName()] = "sg13g2_nand2b_1"
        after = odb.dbNet_create(block, inst.getName() + "_Y")
        new_nets[after.getName()] = after
        inst.findITerm("Y").connect(after)
        inst.findITerm("B").connect(middle)
        term.disconnect()
        inst.findITerm("A_N").connect(before)
        term.connect(after)
        return before, after
    elif form == "and_nand":
        # Inverted input first, on A_N of the nand2b
        ordered = sorted(source, key=lambda item: not item[1])
        inputs = [realize(item[0][1]) if item[0][0] == "new" else block.findNet(item[0][1]) for item in ordered]
        master = "sg13g2_nand2b_1" if ordered[0][1] else "sg13g2_nand2_1"
        first = odb.dbInst_create(block, db_master(master), fresh("repair"))
        added[first.getName()] = master
        middle = odb.dbNet_create(block, first.getName() + "_Y")
        new_nets[middle.getName()] = middle
        first.findITerm("Y").connect(middle)
        for pin, net in zip(("A_N" if ordered[0][1] else "A", "B"), inputs):
            first.findITerm(pin).connect(net)
        inst = odb.dbInst_create(block, db_master("sg13g2_and2_1"), fresh("repair"))
        added[inst.getName()] = "sg13g2_and2_1"
        after = odb.dbNet_create(block, inst.getName() + "_X")
        new_nets[after.getName()] = after
        inst.findITerm("X").connect(after)
        inst.findITerm("B").connect(middle)
        term.disconnect()
        inst.findITerm("A").connect(before)
        term.connect(after)
        return before, after
    elif form == "or_and":
        inputs = [realize(item[1]) if item[0] == "new" else block.findNet(item[1]) for item in source]
        inst = odb.dbInst_create(block, db_master("sg13g2_a21o_1"), fresh("repair"))
        added[inst.getName()] = "sg13g2_a21o_1"
        after = odb.dbNet_create(block, inst.getName() + "_X")
        new_nets[after.getName()] = after
        inst.findITerm("X").connect(after)
        inst.findITerm("A1").connect(inputs[0])
        inst.findITerm("A2").connect(inputs[1])
        term.disconnect()
        inst.findITerm("B1").connect(before)
        term.connect(after)
        return before, after
    else:
        x = realize(source[1]) if source[0] == "new" else block.findNet(source[1])
        master, present_pin, x_pin = GATES[(form, inverted)]
        inst = odb.dbInst_create(block, db_master(master), fresh("repair"))
        added[inst.getName()] = master
        after = odb.dbNet_create(block, inst.getName() + "_Y")
        new_nets[after.getName()] = after
        output = [pin for pin in cells[master].outputs][0]
        inst.findITerm(output).connect(after)
        inst.findITerm(x_pin).connect(x)
        present_net = before
        term.disconnect()
        inst.findITerm(present_pin).connect(present_net)
        term.connect(after)
        return before, after
    term.disconnect()
    term.connect(after)
    return before, after


# Proof of each repaired endpoint
# The new netlist's cone and the database's cone after the repair are written as SMT-LIB over their sources and
# proved equal by Z3. A repair that fails its proof is taken back for the next option.
def smt_name(key):
    return "|" + "/".join(str(part) for part in key).replace("|", "_") + "|"


def smt_cone_new(root, lines, done, sources):
    work = [(root, False)]
    while work:
        net, ready = work.pop()
        if net in done:
            continue
        kind, detail = new.driver.get(net, ("open", None))
        name = "|n:" + net.replace("|", "_") + "|"
        if kind == "cell":
            master, connections = new.cells[detail[0]]
            inputs = [connections[pin] for pin in cells[master].inputs]
            if not ready:
                work.append((net, True))
                work.extend((other, False) for other in inputs if other not in done)
                continue
            term = smt_functions[(master, detail[1])].format(
                **{pin: "|n:" + connections[pin].replace("|", "_") + "|" for pin in cells[master].inputs})
        elif kind == "constant":
            term = "true" if detail else "false"
        elif kind == "port":
            term = smt_name(("port", detail))
            sources.add(term)
        elif kind == "source":
            term = smt_name(("pin",) + detail)
            sources.add(term)
        else:
            raise SystemExit(f"eco logic: net {net} has no driver")
        if kind == "port" and (detail in HELD_LOW or detail.startswith("scan_in[")):
            term = "false"
        lines.append(f"(define-fun {name} () Bool {term})")
        done.add(net)
    return "|n:" + root.replace("|", "_") + "|"


def smt_cone_db(root, lines, done, sources):
    work = [(root, False)]
    while work:
        net, ready = work.pop()
        name = net.getName()
        if name in done:
            continue
        label = "|d:" + name.replace("|", "_") + "|"
        bterm = next((b for b in net.getBTerms() if b.getIoType() == "INPUT"), None)
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if bterm is not None:
            port = bterm.getName()
            term = "false" if port in HELD_LOW or port.startswith("scan_in[") else smt_name(("port", port))
            if term != "false":
                sources.add(term)
        elif driver is None:
            raise SystemExit(f"eco logic: database net {name} has no driver")
        else:
            inst = driver.getInst()
            master = inst.getMaster().getName()
            pin = driver.getMTerm().getName()
            if sequential(master):
                term = smt_name(("pin", unescaped(inst.getName()), pin))
                sources.add(term)
            else:
                inputs = {p: inst.findITerm(p).getNet() for p in cells[master].inputs}
                if not ready:
                    work.append((net, True))
                    work.extend((other, False) for other in inputs.values() if other.getName() not in done)
                    continue
                term = smt_functions[(master, pin)].format(
                    **{p: "|d:" + other.getName().replace("|", "_") + "|" for p, other in inputs.items()})
        lines.append(f"(define-fun {label} () Bool {term})")
        done.add(name)
    return "|d:" + root.getName().replace("|", "_") + "|"


def proved(key):
    return same_function(new_ends[key], endpoint_term(key).getNet(), "/".join(key[1:]))


proofs = {"equal": 0, "different": 0}


def equal(net, db_net):
    """Whether an existing net has the new netlist net's function; values alone can agree by chance."""
    verdict = same_function(net, db_net, net)
    proofs["equal" if verdict else "different"] += 1
    return verdict


def same_function(net, db_net, label):
    lines = []
    sources = set()
    new_term = smt_cone_new(net, lines, set(), sources)
    db_term = smt_cone_db(db_net, lines, set(), sources)
    text = "".join(f"(declare-const {name} Bool)\n" for name in sorted(sources))
    text += "\n".join(lines) + f"\n(assert (not (= {new_term} {db_term})))\n(check-sat)\n"
    result = subprocess.run(["z3", "-in", "-T:120"], input=text, capture_output=True, text=True)
    verdict = result.stdout.strip()
    if verdict not in ("sat", "unsat"):
        raise SystemExit(f"eco logic: no proof for {label}: {verdict} {result.stderr.strip()}")
    return verdict == "unsat"


for name in added_flops:
    register(name)

# Shared repairs
# A change that reaches many endpoints through one existing net, such as a bank's parity error ORed with a new
# register, is made once on that net: a gate of the net and the new register's output takes over all of the net's
# loads. Repaired endpoint by endpoint, one such change took 2,588 cells. A gate is kept when the database,
# simulated with the net's new value, matches the patched netlist at two or more further endpoints and still
# matches at every endpoint that did. Each endpoint that it mends is proved as any other.
endpoint_of_net = {}
for key, net in old_ends.items():
    endpoint_of_net.setdefault(net, []).append(key)


def resimulated(start, value):
    """Values of the nets after start with start's value replaced, and the endpoints that they reach."""
    cone_nets = set()
    work = [start]
    while work:
        net = work.pop()
        if net in cone_nets:
            continue
        cone_nets.add(net)
        for name, _ in old.loads.get(net, []):
            master, connections = old.cells[name]
            if not sequential(master):
                work.extend(connections[pin] for pin in cells[master].outputs if pin in connections)
    values = {start: value}
    reached = set()
    for net in cone_nets:
        reached.update(endpoint_of_net.get(net, []))
        stack = [(net, False)]
        while stack:
            item, ready = stack.pop()
            if item in values:
                continue
            inst, _ = old.driver[item][1]
            master, connections = old.cells[inst]
            inputs = [connections.get(pin) for pin in cells[master].inputs]
            if not ready:
                stack.append((item, True))
                stack.extend((other, False) for other in inputs if other in cone_nets and other not in values)
                continue
            pins = {pin: values.get(connections.get(pin), old.value.get(connections.get(pin), 0))
                    for pin in cells[master].inputs}
            for output in cells[master].outputs:
                if output in connections:
                    values[connections[output]] = eval(functions[(master, output)], {"MASK": MASK, "pins": pins})
    return values, reached


port_nets = {net for key, net in old_ends.items() if key[0] == "port"}
x_nets = []
for name in added_flops:
    master, connections = new.cells[name]
    for pin in cells[master].outputs:
        if pin in connections and FLOOR <= bin(new.value[connections[pin]]).count("1") <= args.patterns - FLOOR:
            x_nets.append(connections[pin])
shared = []
shared_forms = {}
while True:
    differences = {key: new.value[new_ends[key]] ^ old.value[old_ends[key]] for key in changed}
    best = None
    for x_net in x_nets:
        for inverted in (False, True):
            x = MASK ^ new.value[x_net] if inverted else new.value[x_net]
            explained = [key for key in changed if differences[key] & ~x == 0]
            if len(explained) < 2:
                continue
            candidates = set()
            for key in explained:
                candidates |= cone(old, splits[key].getNet().getName())
            ranked = []
            for net in candidates - downstream - port_nets:
                if old.driver.get(net, ("open", None))[0] != "cell":
                    continue
                present = old.value[net]
                for form, gate_inverted, value in (("or", inverted, present | x), ("and", not inverted, present & ~x),
                                                   ("xor", inverted, present ^ x)):
                    delta = value ^ present
                    if not delta:
                        continue
                    covered = [differences[key] for key in explained if differences[key] & ~delta == 0]
                    if len(covered) >= 2:
                        union = 0
                        for difference in covered:
                            union |= difference
                        ranked.append((len(covered), bin(delta & ~union).count("1"), net, form, gate_inverted, value))

            # Most endpoints first, and of those the change that does least beyond their differences
            ranked.sort(key=lambda item: (-item[0], item[1], item[2], item[3]))
            ranked = [(item[0],) + item[2:] for item in ranked]
            for covered, net, form, gate_inverted, value in ranked[:40]:
                if best is not None and covered <= best[0]:
                    break
                values, reached = resimulated(net, value)
                after = {key: values.get(old_ends[key], old.value[old_ends[key]]) == new.value[new_ends[key]]
                         for key in reached if key in new_ends}
                fixed = [key for key in after if key in differences and after[key]]
                broken = [key for key in after if key not in differences and not after[key]]
                if len(fixed) >= 2 and not broken and (best is None or len(fixed) > best[0]):
                    best = (len(fixed), net, form, gate_inverted, x_net, values, fixed)
    if best is None:
        break

    # The gate takes every load of the net, endpoints too
    count, net_name, form, gate_inverted, x_net, values, fixed = best
    net = block.findNet(net_name)
    master, present_pin, x_pin = GATES[(form, gate_inverted)]
    output_pin = list(cells[master].outputs)[0]
    inst = odb.dbInst_create(block, db_master(master), fresh("shared"))
    added[inst.getName()] = master
    after_net = odb.dbNet_create(block, inst.getName() + "_" + output_pin)
    new_nets[after_net.getName()] = after_net
    x_db = realize(x_net)
    for iterm in loads_of(net):
        iterm.disconnect()
        iterm.connect(after_net)
    inst.findITerm(output_pin).connect(after_net)
    inst.findITerm(present_pin).connect(net)
    inst.findITerm(x_pin).connect(x_db)
    failed = [key for key in fixed if not proved(key)]
    if failed:
        raise SystemExit(f"eco logic: the shared repair of {net_name} with {x_net} failed the proof of "
                         f"{'/'.join(failed[0][1:])}")

    # The graph and values of the database follow the edit
    moved = old.loads.get(net_name, [])
    for name, pin in moved:
        old.cells[name][1][pin] = after_net.getName()
    old.loads[after_net.getName()] = moved
    old.loads[net_name] = [(inst.getName(), present_pin)]
    old.loads.setdefault(x_db.getName(), []).append((inst.getName(), x_pin))
    old.cells[inst.getName()] = (master, {present_pin: net_name, x_pin: x_db.getName(), output_pin: after_net.getName()})
    old.driver[after_net.getName()] = ("cell", (inst.getName(), output_pin))
    old.value[x_db.getName()] = new.value[x_net]
    old.value[after_net.getName()] = values[net_name]
    for name, value in values.items():
        if name != net_name:
            old.value[name] = value
    for key in endpoint_of_net.pop(net_name, []):
        old_ends[key] = after_net.getName()
        endpoint_of_net.setdefault(after_net.getName(), []).append(key)
    shared.append(net_name)
    for key in fixed:
        shared_forms["/".join(key[1:])] = {"form": "shared " + form, "inverted": gate_inverted, "x": x_net,
                                           "net": net_name, "cells": 1}
    print(f"eco: shared repair of {net_name}: {master} with {x_net} mends {len(fixed)} endpoints")
    changed = [key for key in changed if key not in fixed]

# Existing nets by value, again, since the shared repairs changed the values after them
by_value.clear()
for net, value in old.value.items():
    if net in downstream:
        continue
    if FLOOR <= bin(value).count("1") <= args.patterns - FLOOR:
        by_value.setdefault(value, []).append(net)

rewired = set(shared)
forms = dict(shared_forms)
for key in changed:
    excluded = set()
    while True:
        option = repairs(key, excluded)[0]
        marks = (dict(made), dict(added), dict(new_nets))
        before, after = repair(key, option)
        if proved(key):
            break
        print(f"eco: {'/'.join(key[1:])}: {option[1]} with {option[3]} failed its proof")
        if option[1] == "copy":
            raise SystemExit(f"eco logic: the copied cone of {'/'.join(key[1:])} differs from the new netlist")
        if option[1] == "or_and":
            excluded.add(option[3][0])
        if option[1] in ("or_and3", "and_nand"):
            excluded.add(option[3][0][0])
        excluded.add(option[3])
        # Take the repair back
        term = splits[key]
        term.disconnect()
        term.connect(before)
        for name in set(added) - set(marks[1]):
            inst = block.findInst(name)
            if inst is not None:
                odb.dbInst_destroy(inst)
        for name in set(new_nets) - set(marks[2]):
            net = block.findNet(name)
            if net is not None:
                odb.dbNet_destroy(net)
        made, added, new_nets = marks
    rewired.add(before.getName())
    rewired.add(after.getName())
    forms["/".join(key[1:])] = {"form": option[1], "inverted": option[2],
                                "x": None if option[3] is None else option[3][1], "cells": option[0]}
    print(f"eco: {'/'.join(key[1:])} now from {after.getName()} ({option[1]}"
          f"{', inverted' if option[2] else ''}, {option[0]} cells), was {before.getName()}")

# Clock of each new register, by the source of its clock in the patched netlist
clocks = {}
for name in added_flops:
    master, connections = new.cells[name]
    for pin in cells[master].clocks:
        kind, detail = new.driver.get(connections[pin], ("open", None))
        if kind != "port":
            raise SystemExit(f"eco logic: new register {name} is clocked from {detail}, not from a port")
        clocks[name] = {"pin": pin, "clock": detail}

# Dead logic
# A cell whose outputs reach no load is removed with its output nets and their antenna diodes, and so on backwards.
removed = {}
touched = set(rewired)
work = [block.findNet(name) for name in rewired]
while work:
    net = work.pop()
    if net is None or loads_of(net):
        continue
    driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
    if driver is None:
        continue
    inst = driver.getInst()
    master = inst.getMaster().getName()
    if sequential(master) or inst.getName() in added:
        continue
    outputs = [i for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
    if any(loads_of(i.getNet()) for i in outputs):
        continue
    inputs = [i.getNet() for i in inst.getITerms() if i.isInputSignal() and signal(i.getNet())]
    for iterm in outputs:
        dead = iterm.getNet()
        for other in list(dead.getITerms()):
            if other.getInst().getMaster().getType() == "CORE_ANTENNACELL":
                removed[other.getInst().getName()] = other.getInst().getMaster().getName()
                odb.dbInst_destroy(other.getInst())
        touched.discard(dead.getName())
        odb.dbNet_destroy(dead)
    removed[inst.getName()] = master
    odb.dbInst_destroy(inst)
    for net in inputs:
        touched.add(net.getName())
        work.append(net)

touched |= set(new_nets)
touched = sorted(name for name in touched if block.findNet(name) is not None)
print(f"eco: {len(added)} cells added, {len(removed)} removed, {len(touched)} nets to route")
print(f"eco: {proofs['equal']} existing nets proved equal to new ones, {proofs['different']} found different")

record = {
    "endpoints_changed": forms,
    "registers_added": added_flops,
    "clocks": clocks,
    "cells_added": added,
    "cells_removed": removed,
    "nets_to_route": touched,
}
with open(args.report, "w") as out:
    json.dump(record, out, indent=1)
eco_design.writeDb(args.out)
