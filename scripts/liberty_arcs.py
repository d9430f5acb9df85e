#!/usr/bin/env python3
# ==============================================================================
# liberty_arcs.py  Timing arcs of two Liberty models compared
# ==============================================================================
"""Usage: liberty_arcs.py OLD.lib NEW.lib

Prints, for each kind of arc (setup, hold, clock to output, combinational,
minimum period and pulse width), how many arcs the two models share and how
many changed, with the largest change in the models' time unit (ps here).
The writer chooses each table's index points anew, so a table is compared
by its smallest value, at the sharpest slew and lightest load, and the
tables whose size changed are counted. The pins whose arcs differ in number
are listed. Exits 1 on a model that holds no arc.
"""

import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def arcs(path):
    text = open(path).read()
    found = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
        start = pin.end()
        depth = 1
        index = start
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[start:index]
        for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body):
            group_start = timing.end()
            depth = 1
            cursor = group_start
            while depth and cursor < len(body):
                depth += {"{": 1, "}": -1}.get(body[cursor], 0)
                cursor += 1
            group = body[group_start:cursor]
            related = re.search(r'related_pin\s*:\s*"?([^";\s]+)', group)
            kind = re.search(r'timing_type\s*:\s*"?([^";\s]+)', group)
            values = {table: [float(v) for v in re.findall(r'-?\d+\.?\d*(?:[eE]-?\d+)?', block)]
                      for table, block in re.findall(r'(\w+)\s*\([^)]*\)\s*\{[^{}]*?values\s*\(([^;]*)\)\s*;', group)}
            key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational")
            found.setdefault(key, []).append(values)
        for name in ("min_period", "min_pulse_width_high", "min_pulse_width_low"):
            match = re.search(name + r'\s*:\s*([-\d.eE]+)', body)
            if match:
                found.setdefault((pin.group(1), "", name), []).append({name: [float(match.group(1))]})
    return found

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
if not old or not new:
    sys.exit("liberty_arcs: a model holds no timing arc")

summary = defaultdict(lambda: [0, 0, 0.0])
resized = defaultdict(int)
for key in sorted(set(old) & set(new)):
    kind = key[2]
    change = 0.0
    for before, after in zip(old[key], new[key]):
        for table in set(before) | set(after):
            first, second = before.get(table, []), after.get(table, [])
            if len(first) != len(second):
                resized[kind] += 1
            if first and second:
                change = max(change, abs(min(first) - min(second)))
    entry = summary[kind]
    entry[0] += 1
    if change > 0.0005:
        entry[1] += 1
    entry[2] = max(entry[2], change)

print(f"{'kind':<28} {'arcs':>6} {'changed':>8} {'largest change':>15} {'tables resized':>15}")
for kind, (count, changed, largest) in sorted(summary.items()):
    print(f"{kind:<28} {count:>6} {changed:>8} {largest:>12.1f} ps {resized[kind]:>15}")
only_old = sorted({key[0] for key in set(old) - set(new)})
only_new = sorted({key[0] for key in set(new) - set(old)})
print(f"pins with arcs only in the first model: {len(only_old)} {' '.join(only_old[:8])}")
print(f"pins with arcs only in the second model: {len(only_new)} {' '.join(only_new[:8])}")
