"""A hand-off timing model against OpenSTA on the final database at the same corner, port by port."""
import argparse
import collections
import hashlib
import importlib.util
import os
import pathlib
import re
import subprocess
import sys

from layout_text import LayoutError, def_pins

# Largest difference allowed between the model and the final database, in ns (doc/integration.rst, Hand-off views)
TOLERANCE_NS = 0.005
# The SDC's load, and one between the model's table points
LOADS = ("0.020", "0.075")

parser = argparse.ArgumentParser()
parser.add_argument("--corner", choices=("slow", "fast"), required=True)
parser.add_argument("--model", type=pathlib.Path, required=True, help="Liberty model of the block")
parser.add_argument("--sdc", type=pathlib.Path, required=True, help="constraints that the model was written from")
parser.add_argument("--spef", type=pathlib.Path, required=True)
parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
parser.add_argument("--work", type=pathlib.Path, required=True)
parser.add_argument("--top", default="levanzo_e2ec")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--sta", default="sta")
parser.add_argument("--threads", default="1")
parser.add_argument("--case", type=pathlib.Path, help="a bad model: must fail the check")
args = parser.parse_args()
build = pathlib.Path(os.environ.get("BUILD_DIR", "build/flow/levanzo_e2ec"))
script = pathlib.Path(__file__).with_suffix(".tcl")

case = None
if args.case:
    spec = importlib.util.spec_from_file_location("case", args.case)
    case = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(case)


def finish(failures, summary=()):
    if case is not None:
        caught = [failure for failure in failures if case.EXPECT in failure]
        verdict = f"caught: {caught[0]}" if caught else f"not caught, failures {failures[:3]}"
        print(f"case {args.case.name}: {verdict}")
        sys.exit(0 if caught else 1)
    for line in summary:
        print(line)
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more")
    sys.exit(1 if failures else 0)


def run(side, log):
    environment = dict(os.environ, CHECK_SIDE=side, CHECK_CORNER=args.corner, CHECK_WORK=str(args.work),
                       CHECK_LOADS=" ".join(LOADS), CHECK_SDC=str(args.sdc), CHECK_SPEF=str(args.spef),
                       CHECK_MODEL=str(model))
    # The database needs OpenROAD, while the model in an empty top is read by OpenSTA alone.
    tool = args.openroad if side == "flat" else args.sta
    command = [tool, "-no_init", "-no_splash", "-threads", args.threads, "-exit", str(script)]
    try:
        with log.open("w") as output:
            result = subprocess.run(command, env=environment, stdout=output, stderr=subprocess.STDOUT)
    except OSError as error:
        finish([f"{side} session could not start {tool}: {error.strerror}"])
    errors = [line for line in log.read_text(errors="replace").splitlines() if re.match(r"(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors:
        finish([f"{side} session failed (exit {result.returncode}): {errors[:1] or 'see ' + str(log)}"])


def read(path):
    rows = collections.defaultdict(dict)
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            rows["slack"][tuple(fields[1:5])] = float(fields[5])
        elif fields[0] == "arrival":
            rows["arrival"][tuple(fields[1:5])] = float(fields[5])
        elif fields[0] in ("clock", "input", "unchecked"):
            rows[fields[0]][fields[1]] = fields[2:]
        else:
            finish([f"{path}: line not understood: {line!r}"])
    return rows


args.work.mkdir(parents=True, exist_ok=True)
inputs = [build / "final.odb", args.sdc, args.spef, script]
for path in inputs + [args.model, args.def_path]:
    if not path.is_file():
        finish([f"cannot read {path}: no such file"])

# Flat side, timed again only when the database, constraints, parasitics or this check change
flat = args.work / f"flat_{args.corner}.tsv"
key = hashlib.sha256()
for path in inputs:
    key.update(path.read_bytes())
key = f"{args.corner} {' '.join(LOADS)} {key.hexdigest()}"
key_file = flat.with_suffix(".key")
model = args.model
if not (flat.is_file() and key_file.is_file() and key_file.read_text() == key):
    key_file.unlink(missing_ok=True)
    run("flat", args.work / f"flat_{args.corner}.log")
    key_file.write_text(key)

# Empty top around the model
try:
    _, pins = def_pins(args.def_path)
except LayoutError as error:
    finish([str(error)])
ports = {}
for name, pin in pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, index = (match.group(1), int(match.group(2))) if match else (name, None)
    ports.setdefault(base, [pin["direction"].lower(), []])[1].append(index)
declarations = []
for base, (direction, indices) in sorted(ports.items()):
    width = f"[{max(indices)}:{min(indices)}] " if indices != [None] else ""
    declarations.append(f"  {direction} {width}{base}")
connections = ",\n".join(f"    .{base}({base})" for base in sorted(ports))
(args.work / "top.v").write_text(
    "module check_top (\n" + ",\n".join(declarations) + "\n);\n"
    f"  {args.top} u_block (\n{connections}\n  );\nendmodule\n")

if case is not None:
    source = case.model(args.model) if hasattr(case, "model") else args.model
    text = source.read_text()
    model = args.work / f"case_{args.case.stem}.lib"
    model.write_text(case.damage(text) if hasattr(case, "damage") else text)
run("model", args.work / f"model_{args.corner}.log")

# Comparison
want = read(flat)
have = read(args.work / f"model_{args.corner}.tsv")
failures = []
worst = {}
for kind in ("slack", "arrival"):
    for key in sorted(set(want[kind]) - set(have[kind])):
        failures.append(f"{kind} {' '.join(key)}: no arc in the model ({want[kind][key]:.4f} ns on the database)")
    for key in sorted(set(have[kind]) - set(want[kind])):
        failures.append(f"{kind} {' '.join(key)}: no such path in the database ({have[kind][key]:.4f} ns in the model)")
    for key in sorted(set(want[kind]) & set(have[kind])):
        difference = have[kind][key] - want[kind][key]
        if kind not in worst or abs(difference) > abs(worst[kind][1]):
            worst[kind] = (key, difference)
        if abs(difference) > TOLERANCE_NS:
            failures.append(f"{kind} {' '.join(key)}: {have[kind][key]:.4f} ns in the model, "
                            f"{want[kind][key]:.4f} ns on the database")

summary = [f"{args.model.name} at the {args.corner} corner, within {TOLERANCE_NS * 1000:.0f} ps of the database:"]
for kind, label in (("slack", "input checks"), ("arrival", "output arrivals")):
    if kind not in worst:
        failures.append(f"no {label} compared")
        continue
    key, difference = worst[kind]
    summary.append(f"  {len(want[kind])} {label}, worst difference {difference * 1000:+.1f} ps at {' '.join(key)}")
unchecked = sorted(want["unchecked"])
summary.append(f"  {len(unchecked)} inputs end on no check: {', '.join(unchecked[:6])}"
               + (" ..." if len(unchecked) > 6 else ""))
finish(failures, summary)
