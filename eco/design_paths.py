#!/usr/bin/env python3
# Design description of a patched copy

import argparse
import json
import os

# The sign-off and the benches run from the project's root, so every path of the copy's
# design description is given from there, and each bench run reads the copy's cases.
parser = argparse.ArgumentParser(description="Point a patched copy's design.json at the copy")
parser.add_argument("copy", help="folder of the copy, relative to the project's root")
arguments = parser.parse_args()

root = arguments.copy.rstrip("/")
path = os.path.join(root, "design.json")
with open(path) as handle:
    design = json.load(handle)


def inside(names):
    return [f"{root}/{name}" for name in names or []]


# Move the sources, the bench and the model into the copy
design["files"] = inside(design["files"])
design["inc"] = inside(design["inc"])
bench = design["bench"]
bench["files"] = inside(bench["files"])
bench["inc"] = inside(bench["inc"])
bench["data"] = inside(bench["data"])
bench["plusargs"] = [f"{run} +cases={root}/tests/cases" for run in bench["plusargs"]]
design["model"] = f"{root}/{design['model']}"

# Check that every named file exists
missing = [name for name in design["files"] + bench["files"] + [design["model"]] if not os.path.isfile(name)]
if missing:
    raise SystemExit(f"eco-sources: {path} names missing files: {' '.join(missing)}")

with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco-sources: {path} lists {len(design['files'])} sources and {len(bench['plusargs'])} bench runs in {root}")
