#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's own sources."""
import json
import pathlib
import sys

if len(sys.argv) != 2:
    sys.exit("usage: eco_design.py COPY")
copy = pathlib.Path(sys.argv[1])
path = copy / "design.json"
design = json.loads(path.read_text())


def moved(name):
    target = copy / name
    if not target.exists():
        sys.exit(f"eco_design: {target} is missing from the copy")
    return str(target)


design["files"] = [moved(name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["data"] = [moved(name) for name in bench["data"]]
# the bench reads its cases from the folder that +cases names
cases = moved("tests/cases")
bench["plusargs"] = [f"{run} +cases={cases}/" for run in bench["plusargs"]]
design["model"] = moved(design["model"])
path.write_text(json.dumps(design, indent=2) + "\n")
