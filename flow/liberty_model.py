"""Liberty model of the block from the frame of write_timing_model and the arcs timed by flow/timing_model.tcl."""
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--frame", type=pathlib.Path, required=True)
parser.add_argument("--figures", type=pathlib.Path, required=True)
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

frame = args.frame.read_text()

# Frame
header_end = frame.index("  lu_table_template")
header = frame[:header_end].rstrip() + "\n"
library_name = re.match(r"library \((\S+)\)", header).group(1)
voltage = float(re.search(r"nom_voltage\s*:\s*([0-9.]+);", header).group(1))
types = re.findall(r"^  type \(\"(\S+)\"\) \{.*?^  \}\n", frame, re.S | re.M)
type_text = re.findall(r"^  type \(\"\S+\"\) \{.*?^  \}\n", frame, re.S | re.M)
area = re.search(r"^\s*area : ([0-9.]+)", frame, re.M).group(1)
pins = {}
# An output's tables are indexed by the chip's load alone, and OpenSTA adds the pin's own capacitance to that load,
# so outputs get none.
for name, direction, capacitance in re.findall(
        r"pin\(\"([^\"]+)\"\) \{\s*direction : (\w+);\s*(?:clock : true;\s*)?capacitance : ([0-9.]+);", frame):
    pins[name] = (direction, "0.0000" if direction == "output" else capacitance)
declared = len(re.findall(r'pin\("[^"]+"\) \{', frame))
if not pins or len(pins) != declared:
    raise SystemExit(f"{args.frame}: {declared} pins declared, {len(pins)} read")

# Figures
supplies = {}
inputs = {}
outputs = {}
clocks = {}
loads = []
for line in args.figures.read_text().splitlines():
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split("\t")
    kind = fields[0]
    if kind == "supply":
        supplies[fields[1]] = fields[2]
    elif kind == "input":
        _, port, clock, arc, rise, fall = fields
        inputs.setdefault(port, []).append((clock, arc, rise, fall))
    elif kind == "output":
        _, port, clock, arc, load, rise, fall, rise_slew, fall_slew = fields
        if load not in loads:
            loads.append(load)
        outputs.setdefault(port, {}).setdefault((clock, arc), []).append((rise, fall, rise_slew, fall_slew))
    elif kind == "clock":
        clocks[fields[1]] = fields[2:]
    else:
        raise SystemExit(f"{args.figures}: unknown line {line!r}")
if not supplies or not inputs or not outputs or not clocks:
    raise SystemExit(f"{args.figures}: supplies, input arcs, output arcs and clocks must all be present")
unknown = sorted((set(inputs) | set(outputs) | set(clocks)) - set(pins))
if unknown:
    raise SystemExit(f"{args.figures}: ports {unknown[:5]} are not pins of the frame")
index = ", ".join(loads)


def scalar(name, value):
    return [f"        {name}(scalar) {{", f'          values("{value}");', "        }"]


def table(name, values):
    return [f"        {name}(load) {{", f'          index_1("{index}");',
            f'          values("{", ".join(values)}");', "        }"]


def pin_lines(name):
    direction, capacitance = pins[name]
    lines = [f'    pin("{name}") {{', f"      direction : {direction};"]
    if name in clocks:
        lines.append("      clock : true;")
    lines.append(f"      capacitance : {capacitance};")
    lines += ['      related_power_pin : "VDD";', '      related_ground_pin : "VSS";']
    if name in clocks:
        min_rise, min_fall, max_rise, max_fall = clocks[name]
        for arc, rise, fall in (("min_clock_tree_path", min_rise, min_fall), ("max_clock_tree_path", max_rise, max_fall)):
            lines += ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {arc};"]
            lines += scalar("cell_rise", rise) + scalar("cell_fall", fall) + ["      }"]
    for clock, arc, rise, fall in inputs.get(name, []):
        lines += ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {arc};"]
        if rise != "-":
            lines += scalar("rise_constraint", rise)
        if fall != "-":
            lines += scalar("fall_constraint", fall)
        lines.append("      }")
    for (clock, arc), rows in outputs.get(name, {}).items():
        if len(rows) != len(loads):
            raise SystemExit(f"{name}: {len(rows)} loads timed from {clock}, expected {len(loads)}")
        columns = list(zip(*rows))
        lines += ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {arc};"]
        lines += table("cell_rise", columns[0]) + table("rise_transition", columns[2])
        lines += table("cell_fall", columns[1]) + table("fall_transition", columns[3]) + ["      }"]
    lines.append("    }")
    return lines


# Library
text = [header]
for supply, use in sorted(supplies.items()):
    text.append(f"  voltage_map ({supply}, {voltage if use == 'POWER' else 0.0});")
text += ["", "  lu_table_template(load) {", "    variable_1 : total_output_net_capacitance;",
         f'    index_1("{index}");', "  }"]
text += [block.rstrip() for block in type_text]
text += [f'  cell ("levanzo_e2ec") {{', f"    area : {area};", "    is_macro_cell : true;"]
for supply, use in sorted(supplies.items()):
    kind = "primary_power" if use == "POWER" else "primary_ground"
    text += [f"    pg_pin ({supply}) {{", f"      voltage_name : {supply};", f"      pg_type : {kind};", "    }"]

buses = {name: [] for name in types}
for name in pins:
    if name in supplies:
        continue
    match = re.match(r"(\S+)\[(\d+)\]$", name)
    if match and match.group(1) in buses:
        buses[match.group(1)].append(name)
    else:
        text += pin_lines(name)
for bus, members in buses.items():
    if not members:
        raise SystemExit(f"{args.frame}: bus type {bus} has no pins")
    direction = pins[members[0]][0]
    text += [f'    bus("{bus}") {{', f"      bus_type : {bus};", f"      direction : {direction};"]
    for member in members:
        text += ["  " + line for line in pin_lines(member)]
    text.append("    }")
text += ["  }", "}"]

args.out.write_text(f"/* Written by flow/timing_model.tcl and flow/liberty_model.py for {library_name} */\n"
                    + "\n".join(text) + "\n")
print(f"{args.out}: {len(pins) - len(supplies)} signal pins, {sum(len(arcs) for arcs in inputs.values())} input arcs, "
      f"{sum(len(arcs) for arcs in outputs.values())} output arcs, loads {index} pF")
