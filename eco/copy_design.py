#!/usr/bin/env python3
"""Writes the design.json of an ECO source copy with paths from the repository root."""

import json
import os
import sys

MAX_RUNS = 12

copy = sys.argv[1]
path = os.path.join(copy, "design.json")
with open(path) as source:
    design = json.load(source)


def moved(names):
    return [os.path.join(copy, name) for name in names]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
design["model"] = os.path.join(copy, design["model"])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])

# every case of the revision is a run, the base revision's first
# A case is taken from the first folder that holds it, so a later revision's
# folder, named first, replaces some cases of the one before.
# "base" names the base revision's own folder
folders = [os.path.join(copy, "tests", "cases", *([] if name == "base" else [name])) for name in sys.argv[2:] or ["eco"]]
names = [arg.split("=", 1)[1] for arg in bench["plusargs"]]
found = {}
for folder in reversed(folders):
    for name in os.listdir(folder):
        if name.endswith(".txt"):
            found[name[:-4]] = folder
names += sorted(name for name in found if name not in names)
missing = [name for name in names if name not in found]
if missing or len(names) > MAX_RUNS:
    sys.exit(f"{' '.join(folders)}: missing {' '.join(missing) or 'nothing'}, {len(names)} runs")
bench["plusargs"] = [f"+test={name} +cases={found[name]}" for name in names]

with open(path, "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
