"""Cells of a placed or routed database, by the step of the flow that made them."""
import argparse
import collections
import importlib.util
import pathlib
import re
import sys

import odb

# Cells that the flow adds: class, command, instance names it gives, masters allowed under them
ADDED = (
    ("port buffers", "buffer_ports", r"(input|output)\d+", r"sg13g2_buf_\d+"),
    ("timing-driven placement buffers", "global_placement -timing_driven", r"place\d+", r"sg13g2_buf_\d+"),
    ("clock tree buffers", "clock_tree_synthesis", r"(clkbuf|delaybuf)_\d.*|clkbuf_(leaf|regs)_\d.*",
     r"sg13g2_buf_\d+"),
    ("clock buffers of split sink groups", "flow/clock_tree.tcl", r"clkbuf_sinks_\d+", r"sg13g2_buf_\d+"),
    ("clock port buffers", "flow/clock_tree.tcl", r"clkbuf_port_\w+", r"sg13g2_buf_16"),
    ("electrical touch-up buffers", "flow/eco_electrical.tcl", r"eco_electrical_\d+", r"sg13g2_buf_\d+"),
    ("electrical repair buffers", "repair_design", r"(wire|fanout|load_slew|max_cap|max_length)\d+",
     r"sg13g2_buf_\d+"),
    ("setup repair buffers", "repair_timing -setup", r"(rebuffer|split)\d+", r"sg13g2_buf_\d+"),
    ("hold delay cells", "repair_timing -hold", r"hold\d+", r"sg13g2_(dlygate\w+|buf_\d+)"),
    ("antenna diodes", "repair_antennas", r"ANTENNA_\d+", r"sg13g2_antennanp"),
)
TIE = r"sg13g2_tie(hi|lo)"
CLOCK_GATE = "sg13g2_slgcp_1"
TAP_TYPES = ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
             "ENDCAP_BOTTOMRIGHT")
SCAN_TWIN = {"sg13g2_dfrbpq": "sg13g2_sdfrbpq"}
BANK_NAME = re.compile(r"g_bank\\?\[(\d+)\\?\]\.u_seq_bank\.u_sram\.u_macro$")

parser = argparse.ArgumentParser()
parser.add_argument("database", type=pathlib.Path)
parser.add_argument("--reference", type=pathlib.Path,
                    help="database of the synthesized cells, default the floorplan stage beside DATABASE")
parser.add_argument("--case", type=pathlib.Path, help="a bad input: must stop the count")
args = parser.parse_args()
reference_path = args.reference or args.database.with_name("1_floorplan.odb")

case = None
if args.case:
    spec = importlib.util.spec_from_file_location("case", args.case)
    case = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(case)
    if hasattr(case, "paths"):
        args.database, reference_path = case.paths(args.database, reference_path)


def stop(message):
    if case is not None:
        caught = case.EXPECT in message
        print(f"case {args.case.name}: " + ("caught: " if caught else "not caught: ") + message)
        sys.exit(0 if caught else 1)
    sys.exit(f"FAIL: {message}")


def read(path):
    if not path.is_file():
        stop(f"cannot read {path}: no such file")
    db = odb.dbDatabase.create()
    if odb.read_db(db, str(path)) is None or db.getChip() is None or db.getChip().getBlock() is None:
        stop(f"cannot read {path}: no block in it")
    return db, db.getChip().getBlock()


def function(master_name):
    """Cell name without its drive strength, with a plain flip-flop taken as its scan twin."""
    base = re.sub(r"_\d+$", "", master_name)
    return SCAN_TWIN.get(base, base)


db, block = read(args.database)
reference_db, reference = read(reference_path)
if case is not None and hasattr(case, "damage"):
    case.damage(block)

synthesized = {}
for inst in reference.getInsts():
    if not inst.getMaster().isBlock():
        synthesized[inst.getName()] = inst.getMaster().getName()
if not synthesized:
    stop(f"{reference_path} holds no standard cells")

# Classes
# Every instance falls under exactly one rule; one that no rule takes stops the count, so that a new command's
# cells are never counted as zero or under another class.
counts = collections.Counter()
masters = collections.defaultdict(collections.Counter)
added_class = {}
outside = collections.Counter()
for inst in block.getInsts():
    name = inst.getName()
    master = inst.getMaster()
    master_name = master.getName()
    if master.isBlock():
        outside["SRAM macros"] += 1
        continue
    if master.getType() == "CORE_SPACER":
        outside["fillers"] += 1
        continue

    if name in synthesized:
        before = synthesized[name]
        if function(before) != function(master_name):
            stop(f"{name} was {before} after synthesis and is {master_name}, another function")
        base = re.sub(r"_\d+$", "", before)
        if master_name == before:
            kind = "synthesized, unchanged"
        elif base in SCAN_TWIN and master_name == SCAN_TWIN[base] + before[len(base):]:
            kind = "flip-flops on their scan twins"
        else:
            kind = "synthesized, resized"
    elif master.getType() in TAP_TYPES:
        kind = "tap and end cells"
    elif re.fullmatch(TIE, master_name):
        kind = "tie cells"
    elif master_name == CLOCK_GATE and re.sub(r"_\d+$", "", name) in synthesized:
        kind = "clock gate copies"
    else:
        kind = None
        for label, _, pattern, allowed in ADDED:
            if re.fullmatch(pattern, name):
                if not re.fullmatch(allowed, master_name):
                    stop(f"{name} is named as one of the {label} but is a {master_name}")
                kind = label
                break
        if kind is None:
            stop(f"no rule matches {name} ({master_name})")
        added_class[name] = kind
    counts[kind] += 1
    masters[kind][master_name] += 1

present = {inst.getName() for inst in block.getInsts()}
removed = collections.Counter(master for name, master in synthesized.items() if name not in present)

# Table
KEPT = ("synthesized, unchanged", "flip-flops on their scan twins", "synthesized, resized")
MADE_BY = {
    "synthesized, unchanged": "synthesis",
    "flip-flops on their scan twins": "scan_replace",
    "synthesized, resized": "repair_design, repair_timing",
    "tap and end cells": "tapcell",
    "tie cells": "repair_tie_fanout",
    "clock gate copies": "flow/clock_gates.py",
}
MADE_BY.update({label: command for label, command, _, _ in ADDED})
ORDER = KEPT + ("tap and end cells", "tie cells", "clock gate copies") + tuple(label for label, *_ in ADDED)

kit_taps = any(master.getType() in TAP_TYPES for library in db.getLibs() for master in library.getMasters())


def masters_text(kind):
    return ", ".join(f"{count} {name}" for name, count in masters[kind].most_common(3)) + \
        (", ..." if len(masters[kind]) > 3 else "")


print(f"cells of {args.database} against the synthesized cells of {reference_path}")
print(f"{'class':34} {'made by':33} {'cells':>7}  masters")
for kind in ORDER:
    if kind == "tap and end cells" and not kit_taps:
        print(f"{kind:34} {MADE_BY[kind]:33} {'none':>7}  the kit's libraries hold no tap or end cell")
        continue
    print(f"{kind:34} {MADE_BY[kind]:33} {counts[kind]:>7}  {masters_text(kind)}")
kept = sum(counts[kind] for kind in KEPT)
added = sum(counts.values()) - kept
total = sum(counts.values())
print(f"{'synthesized cells':68} {len(synthesized):>7}")
print(f"{'  removed since':68} {sum(removed.values()):>7}  " +
      ", ".join(f"{count} {name}" for name, count in removed.most_common(4)))
print(f"{'  kept':68} {kept:>7}")
print(f"{'added by the flow':68} {added:>7}")
print(f"{'cells, fillers and SRAMs aside':68} {total:>7}")
for kind in ("fillers", "SRAM macros"):
    print(f"{kind:68} {outside[kind]:>7}")
print(f"{'every instance':68} {total + sum(outside.values()):>7}")

# Added cells on the SRAM pins
# Buffers and delay cells are followed from each SRAM pin through the added cells in series with it, back from the
# inputs and forward from the outputs, so that a chain of hold and wire buffers counts with its bank.
def in_series(net, backward):
    """Added cells reached from a net through added cells only, and the other pins and ports at the far end."""
    cells, ends = [], []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if backward:
            driver = net.getFirstOutput()
            pins = [driver] if driver is not None else []
            ends += [] if pins else list(net.getBTerms())
        else:
            pins = [load for load in net.getITerms() if load.isInputSignal()]
            ends += list(net.getBTerms())
        for pin in pins:
            cell = pin.getInst()
            if cell.getName() not in added_class:
                ends.append(pin)
                continue
            if cell.getName() in seen or added_class[cell.getName()] == "antenna diodes":
                continue
            seen.add(cell.getName())
            cells.append(cell)
            for next_pin in cell.getITerms():
                follow = next_pin.isInputSignal() if backward else next_pin.isOutputSignal()
                if follow and next_pin.getNet() is not None:
                    pending.append(next_pin.getNet())
    return cells, ends


banks = collections.defaultdict(collections.Counter)
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        continue
    match = BANK_NAME.search(inst.getName())
    if match is None:
        stop(f"SRAM {inst.getName()} is not named as a bank's macro")
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getNet().getSigType() != "SIGNAL":
            continue
        cells, _ = in_series(iterm.getNet(), iterm.isInputSignal())
        for cell in cells:
            banks[int(match.group(1))][added_class[cell.getName()]] += 1
if banks:
    labels = [label for label, *_ in ADDED if any(banks[bank][label] for bank in banks)]
    print()
    print("added cells in series with the SRAM pins, by bank")
    print(f"{'bank':>4} " + " ".join(f"{label:>{max(len(label), 6)}}" for label in labels) + f" {'all':>6}")
    for bank in sorted(banks):
        print(f"{bank:>4} " + " ".join(f"{banks[bank][label]:>{max(len(label), 6)}}" for label in labels) +
              f" {sum(banks[bank].values()):>6}")

# Hold cells by the pins they delay
# Each cell is grouped by the ends of the chain of added cells that it stands in.
held = collections.Counter()
for inst in block.getInsts():
    if added_class.get(inst.getName()) != "hold delay cells":
        continue
    output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
    source = next(pin for pin in inst.getITerms() if pin.isInputSignal())
    _, loads = in_series(output.getNet(), False) if output.getNet() is not None else ([], [])
    _, drivers = in_series(source.getNet(), True) if source.getNet() is not None else ([], [])
    load_pins = [pin for pin in loads if isinstance(pin, odb.dbITerm)]
    if any(pin.getInst().getMaster().isBlock() for pin in load_pins):
        group = "SRAM inputs"
    elif any(isinstance(pin, odb.dbBTerm) for pin in drivers):
        group = "paths from input ports"
    elif load_pins and all(pin.getMTerm().getName() == "SCD" for pin in load_pins):
        group = "scan data inputs"
    elif load_pins:
        group = "other register and gate inputs"
    else:
        stop(f"hold cell {inst.getName()} drives nothing")
    held[group] += 1
if counts["hold delay cells"]:
    print()
    print("hold delay cells by the pins they delay")
    for group in ("SRAM inputs", "paths from input ports", "scan data inputs", "other register and gate inputs"):
        print(f"{group:34} {held[group]:>7}")

if case is not None:
    print(f"case {args.case.name}: not caught, the count ran to its end")
    sys.exit(1)
