#!/usr/bin/env python3
# =============================================================================
# eco_design.py  Design description of the patched source copy
# =============================================================================

import json
import os
import sys

design_path, source_dir, output_path = sys.argv[1:4]

with open(design_path) as handle:
    design = json.load(handle)


def moved(path):
    copy = os.path.join(source_dir, path)
    if not os.path.exists(copy):
        sys.exit(f"eco_design: {copy} is missing from the patched copy")
    return copy


# RTL, model and case files from the patched copy; the bench is the locked one
design["files"] = [moved(path) for path in design["files"]]
design["model"] = moved(design["model"])
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]

# The bench opens tests/cases/NAME.hex from the project's root, so each run
# names its case file by a path from there into the copy.
cases = os.path.relpath(moved("tests/cases"), "tests/cases")
runs = []
for run in design["bench"]["plusargs"]:
    words = run.split()
    if not words or not words[0].startswith("+test="):
        sys.exit(f"eco_design: run '{run}' names no test")
    words[0] = "+test=" + os.path.join(cases, words[0][len("+test="):])
    runs.append(" ".join(words))
design["bench"]["plusargs"] = runs

with open(output_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
