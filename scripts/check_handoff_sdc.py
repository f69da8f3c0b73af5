"""The hand-off SDC files, read by OpenSTA with the hand-off netlist and parasitics alone, from an empty folder."""
import argparse
import importlib.util
import pathlib
import re
import subprocess
import sys
import tempfile

MODES = ("func", "shift")

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", type=pathlib.Path, required=True, help="folder of the hand-off views")
parser.add_argument("--liberty", type=pathlib.Path, nargs="+", required=True, help="the kit's slow views")
parser.add_argument("--top", default="levanzo_e2ec")
parser.add_argument("--sta", default="sta")
parser.add_argument("--case", type=pathlib.Path, help="a bad SDC: must fail the check")
args = parser.parse_args()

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
    for failure in failures:
        print(f"FAIL: {failure}")
    sys.exit(1 if failures else 0)


handoff = args.handoff.resolve()
netlist = handoff / f"{args.top}.v"
spef = handoff / f"{args.top}_slow.spef"
for path in [netlist, spef] + [handoff / "constraints" / f"{mode}.sdc" for mode in MODES] + args.liberty:
    if not path.is_file():
        finish([f"cannot read {path}: no such file"])

failures = []
summary = []
with tempfile.TemporaryDirectory() as folder:
    folder = pathlib.Path(folder)
    for mode in MODES:
        text = (handoff / "constraints" / f"{mode}.sdc").read_text()
        if case is not None:
            text = case.damage(mode, text)
        sources = re.findall(r"^\s*source\s+(\S+)", text, re.M)
        if sources:
            failures.append(f"{mode}.sdc sources {sources[0]}, which does not go with the hand-off views")
        sdc = folder / f"{mode}.sdc"
        sdc.write_text(text)

        # Read from the empty folder, so that no path of the build can serve
        script = folder / f"{mode}.tcl"
        libraries = "\n".join(f"read_liberty {path.resolve()}" for path in args.liberty)
        script.write_text(f"{libraries}\nread_verilog {netlist}\nlink_design {args.top}\nread_spef {spef}\n"
                          f"read_sdc {sdc}\nset_propagated_clock [all_clocks]\n"
                          "report_worst_slack -max\nreport_worst_slack -min\n")
        try:
            result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", str(script)], cwd=folder,
                                    capture_output=True, text=True)
        except OSError as error:
            finish([f"could not start {args.sta}: {error.strerror}"])
        output = result.stdout + result.stderr
        problems = [line for line in output.splitlines() if re.match(r"(\[?(WARNING|ERROR)|Warning|Error)", line)]
        slacks = re.findall(r"^worst slack (max|min) (\S+)", output, re.M)
        if result.returncode != 0 or problems or len(slacks) != 2:
            failures.append(f"{mode}.sdc: {problems[0] if problems else 'no slack reported'}")
            continue
        summary.append(f"{mode}.sdc: read and timed with the hand-off netlist and slow parasitics alone, no warning")
finish(failures, summary)
