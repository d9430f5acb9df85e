#!/usr/bin/env python3
# =============================================================================
# chipfeed_currents.py  Current through each chip-feed crossing
# =============================================================================

import csv
import os
import re
import statistics
import sys

# The chip-feed run's ir folder holds, for each net, the solver's script
# (with the feed boxes it was given, in database units) and the branch
# currents in amperes. A feed point's current is the sum of the currents of
# the branches that leave its box on M9.
ir_folder = sys.argv[1]
failures = 0

for net in ("VDD", "VSS"):
    script = os.path.join(ir_folder, f"{net}.tcl")
    currents = os.path.join(ir_folder, f"{net}.current.csv")
    for path in (script, currents):
        if not os.path.isfile(path):
            sys.exit(f"chipfeed_currents: {path} is missing")

    boxes = []
    with open(script) as handle:
        for line in handle:
            if line.startswith("set ::so::sources"):
                for layer, x1, y1, x2, y2 in re.findall(
                        r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line):
                    boxes.append((layer, int(x1) / 1000, int(y1) / 1000, int(x2) / 1000, int(y2) / 1000))
    if not boxes:
        sys.exit(f"chipfeed_currents: no feed boxes in {script}")

    def box_of(layer, x, y):
        for index, (box_layer, x1, y1, x2, y2) in enumerate(boxes):
            if layer == box_layer and x1 <= x <= x2 and y1 <= y <= y2:
                return index
        return None

    feed = [0.0] * len(boxes)
    with open(currents) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[-1] != "Current":
            sys.exit(f"chipfeed_currents: {currents} has no current column")
        for number, row in enumerate(rows, start=2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                x0, y0, x1, y1, current = map(float, (x0, y0, x1, y1, current))
            except ValueError:
                sys.exit(f"chipfeed_currents: {currents} line {number} can't be read")
            inside0 = box_of(layer0, x0, y0)
            inside1 = box_of(layer1, x1, y1)
            if inside0 == inside1:
                continue
            for inside in (inside0, inside1):
                if inside is not None:
                    feed[inside] += abs(current)

    milliamps = [value * 1e3 for value in feed]
    largest = max(range(len(boxes)), key=lambda index: milliamps[index])
    _, x1, y1, x2, y2 = boxes[largest]
    unfed = sum(1 for value in milliamps if value <= 0.0)
    print(f"{net}: {len(boxes)} feed points, {sum(milliamps):.1f} mA in all, "
          f"largest {milliamps[largest]:.2f} mA at ({(x1 + x2) / 2:.2f}, {(y1 + y2) / 2:.2f}), "
          f"median {statistics.median(milliamps):.2f} mA, smallest {min(milliamps):.3f} mA")
    if unfed:
        print(f"{net}: {unfed} feed points carry no current")
        failures += 1

if failures:
    sys.exit("chipfeed_currents: a feed point carries no current")
