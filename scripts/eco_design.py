"""Point a copied design.json at the copy it lies in."""
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("source", help="folder of the copied tree, relative to the project root")
args = parser.parse_args()

root = Path(args.source)
path = root / "design.json"
design = json.loads(path.read_text())


def moved(name):
    return str(root / name)


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["bench"]["data"] = [moved(name) for name in design["bench"]["data"]]
design["bench"]["plusargs"] = [f"{entry} +cases={moved('tests/cases')}" for entry in design["bench"]["plusargs"]]
design["spec"] = moved(design["spec"]) if Path(moved(design["spec"])).exists() else design["spec"]
design["model"] = moved(design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
