"""Write the design description of the ECO's patched copy, with its file paths taken from the project's root."""
import argparse
import json
import pathlib

parser = argparse.ArgumentParser()
parser.add_argument("--source", required=True, help="folder of the patched copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

source = pathlib.Path(args.source)
design = json.loads((source / "design.json").read_text())


def moved(name):
    path = source / name
    if not path.is_file():
        raise SystemExit(f"eco design: {name} is not in the patched copy")
    return str(path)


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["model"] = moved(design["model"])
if design["bench"]["data"]:
    raise SystemExit("eco design: bench data files are not copied")

pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
