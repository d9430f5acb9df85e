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


# RTL and bench from the patched copy; test cases, model and specification
# stay in the repository
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

# Runs of the patched bench alone, which reads their case format
design["bench"]["plusargs"] += ["+test=stalls", "+test=pauses +seed=3"]

with open(output_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
