#!/usr/bin/env python3
# Design description of a patched copy

import json
import shlex
import sys
from pathlib import Path

# The copy's description keeps the repository's keys, with every path of the design, bench, vectors
# and model moved into the copy. The bench runs from the repository root, so each run also gets
# +cases with the copy's vector folder.
root = Path(sys.argv[1])
copy = Path(sys.argv[2])
design = json.loads((root / "design.json").read_text())


def inside(name):
    path = copy / name
    if not (root / path).exists():
        sys.exit(f"design_json: {path} is missing from the copy")
    return str(path)


design["files"] = [inside(name) for name in design["files"]]
design["inc"] = [inside(name) for name in design.get("inc") or []]
bench = design["bench"]
bench["files"] = [inside(name) for name in bench["files"]]
bench["inc"] = [inside(name) for name in bench.get("inc") or []]
bench["data"] = [inside(name) for name in bench.get("data") or []]
design["model"] = inside(design["model"])

# Take the runs from the copy's own list
runs = [line.strip() for line in (root / copy / "tests" / "bench_runs.txt").read_text().splitlines() if line.strip()]
if not runs or len(runs) > 12:
    sys.exit(f"design_json: {len(runs)} bench runs in the copy, 1 to 12 allowed")
cases = shlex.quote(str(copy / "tests" / "cases"))
bench["plusargs"] = [f"{run} +cases={cases}" for run in runs]

(root / copy / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"design_json: wrote {copy / 'design.json'} with {len(runs)} bench runs")
