#!/usr/bin/env python3
# ==============================================================================
# power_report.py  Power by class, unit and threshold voltage
# ==============================================================================

import argparse
import collections
import json
import os
import re
import sys
import tomllib

TOLERANCE_MW = 0.001

MACRO = re.compile(r"^fake(regfile|ram)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE_ROW)")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
FLAVOR_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
OUTPUT_PINS = {"Y", "Q", "QN", "SN", "CON", "GCLK", "H", "L", "rdata_out"}

# Top-level instances that the layout flow adds, by name
GROUPS = [
    ("clock tree", re.compile(r"^clkbuf_")),
    ("hold cells", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_length|max_cap)\d+$")),
    ("port buffers", re.compile(r"^(input\d+|output\d+|scan_out_\d+_buffer)$")),
    ("spare cells", re.compile(r"^spare_")),
    ("filler and taps", PHYSICAL),
]
SYNTHESIZED = re.compile(r"^_\d+_$")


def fail(message):
    print(f"power_report: FAIL, {message}")
    sys.exit(1)


def milliwatts(value):
    return f"{value * 1e3:9.3f}"


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_table(path):
    if not os.path.isfile(path):
        fail(f"no instance table {path}")
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            if len(fields) != 6 or abs(internal + switching + leakage - total) > 1e-9:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_figures(path):
    if not os.path.isfile(path):
        fail(f"no figures {path}")
    with open(path) as handle:
        document = json.load(handle)
    figures = document.get("figures", document)
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
            "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    values = {key: float(figures[key]) for key in keys}
    values["fixed_included"] = figures.get("fixed_macro_included", True)
    return values


# The netlist is flat, so only the connections are needed: each instance's
# cell and the nets on its output and input pins.
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+|\d+|[()\[\]{},;.:=])")


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed text {text[position:position + 40]!r}")
        tokens.append(match.group(1))
        position = match.end()

    statements = []
    current = []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "endmodule":
            current = []
        else:
            current.append(token)

    instances = {}
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            fail(f"{path}: unparsed statement {' '.join(statement[:8])} ...")
        cell, name = head, statement[1].lstrip("\\")
        outputs, inputs = [], []
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ",":
                index += 1
                continue
            if statement[index] != "." or statement[index + 2] != "(":
                fail(f"{path}: unparsed connection of {name} at {' '.join(statement[index:index + 4])}")
            pin = statement[index + 1]
            depth, end = 1, index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[end], 0)
                end += 1
            nets = []
            expression = statement[index + 3:end - 1]
            for position, token in enumerate(expression):
                if token in "{},[]:" or token.isdigit() or "'" in token:
                    continue
                bit = ""
                if position + 3 < len(expression) and expression[position + 1] == "[":
                    bit = "[" + expression[position + 2] + "]"
                nets.append(token.lstrip("\\") + bit)
            (outputs if pin in OUTPUT_PINS else inputs).extend(nets)
            index = end
        instances[name] = (cell, outputs, inputs)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

def named_unit(name):
    if "." in name:
        return name.split(".", 1)[0]
    for group, pattern in GROUPS:
        if pattern.match(name):
            return group
    if SYNTHESIZED.match(name):
        return None
    return "top level"


# Synthesis flattens the design and names most gates by number. Such a gate
# is charged to the unit of the nearest named cell that it drives, and failing
# that, to the nearest one that drives it.
def attribute_units(names, instances):
    unit = {name: named_unit(name) for name in names}
    drivers, sinks = {}, collections.defaultdict(list)
    for name, (cell, outputs, inputs) in instances.items():
        for net in outputs:
            drivers[net] = name
        for net in inputs:
            sinks[net].append(name)

    def spread(step):
        queue = collections.deque(sorted(name for name in names if unit[name] and unit[name].startswith("u_")))
        while queue:
            name = queue.popleft()
            for neighbour in step(name):
                if neighbour in unit and unit[neighbour] is None:
                    unit[neighbour] = unit[name]
                    queue.append(neighbour)

    spread(lambda name: [drivers[net] for net in instances[name][2] if net in drivers])
    spread(lambda name: [sink for net in instances[name][1] for sink in sinks.get(net, [])])
    for name in names:
        if unit[name] is None:
            unit[name] = "top level"
    return unit


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Power by class, unit and threshold voltage")
    parser.add_argument("run", nargs="?", help="sign-off output folder (report.json, power/instances.tsv, layout/final.v)")
    parser.add_argument("--table", help="instance table, in place of the run's")
    parser.add_argument("--figures", help="figures in JSON, in place of the run's report.json")
    parser.add_argument("--netlist", help="netlist, in place of the run's")
    parser.add_argument("--limits", default="signoff/dsu_900.limits.toml",
                        help="limits file with the fixed SRAM power [power] macro_mw")
    parser.add_argument("--title", default=None)
    arguments = parser.parse_args()

    if arguments.run and not os.path.isdir(arguments.run):
        fail(f"no run folder {arguments.run}")
    if not arguments.run and not (arguments.table and arguments.figures and arguments.netlist):
        fail("give a run folder, or --table, --figures and --netlist")
    run = arguments.run or ""
    table_path = arguments.table or os.path.join(run, "power", "instances.tsv")
    figures_path = arguments.figures or os.path.join(run, "report.json")
    netlist_path = arguments.netlist or os.path.join(run, "layout", "final.v")

    rows = read_table(table_path)
    figures = read_figures(figures_path)
    instances = read_netlist(netlist_path)
    if not os.path.isfile(arguments.limits):
        fail(f"no limits file {arguments.limits}")
    with open(arguments.limits, "rb") as handle:
        macro_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    names = [row[0] for row in rows]
    absent = [name for name in names if name not in instances and not PHYSICAL.match(name)]
    if absent:
        fail(f"{len(absent)} instances of the table are not in the netlist, such as {absent[0]}")
    listed = set(names)
    extra = [name for name in instances if name not in listed]
    if extra:
        fail(f"{len(extra)} instances of the netlist are not in the table, such as {extra[0]}")
    unit = attribute_units([name for name in names if name in instances], instances)
    unit.update({name: "filler and taps" for name in names if name not in instances})

    failures = []

    def check(label, measured, expected):
        status = "ok" if abs(measured - expected) <= TOLERANCE_MW else "MISMATCH"
        print(f"  {label:38s} {measured:9.3f} {expected:9.3f}  {status}")
        if status != "ok":
            failures.append(label)

    # Classes
    classes = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    macros = collections.Counter()
    for name, cell, *power in rows:
        if MACRO.match(cell):
            kind = "macro"
            macros[cell] += 1
        elif CLOCK_GATE.match(cell) or unit[name] == "clock tree":
            kind = "clock"
        elif REGISTER.match(cell):
            kind = "sequential"
        else:
            kind = "combinational"
        for index, value in enumerate(power):
            classes[kind][index] += value
    for cell in macros:
        if cell not in macro_mw:
            fail(f"{arguments.limits} gives no fixed power for {cell}")
    fixed_stated = sum(count * macro_mw[cell] for cell, count in macros.items())
    fixed_mw = fixed_stated if figures["fixed_included"] else 0.0
    table_total = sum(row[5] for row in rows)
    model = classes["macro"]
    cells_total = table_total - model[3]
    cells_leakage = sum(classes[kind][2] for kind in ("clock", "sequential", "combinational"))

    title = arguments.title or f"{run or table_path}"
    print(f"power report  {title}")
    print(f"  total {figures['power_mw']:.3f} mW: standard cells {cells_total * 1e3:.3f}, "
          f"SRAM model {model[3] * 1e3:.3f} (typical-only, an estimate), "
          f"fixed SRAM {fixed_stated:.3f} ({sum(macros.values())} SRAMs, "
          f"{'included' if figures['fixed_included'] else 'left out'})")
    print()

    print("by class                      internal switching   leakage     total   share (mW)")
    order = [("clock", "clock"), ("sequential", "sequential"), ("combinational", "combinational"),
             ("macro", "SRAM model")]
    grand = table_total * 1e3 + fixed_mw
    for kind, label in order:
        internal, switching, leakage, total = classes[kind]
        print(f"  {label:26s} {milliwatts(internal)} {milliwatts(switching)} {milliwatts(leakage)} "
              f"{milliwatts(total)} {100 * total * 1e3 / grand:6.1f} %")
    if figures["fixed_included"]:
        print(f"  {'SRAM fixed':26s} {'':9s} {'':9s} {'':9s} {fixed_mw:9.3f} {100 * fixed_mw / grand:6.1f} %")
    else:
        print(f"  {'SRAM fixed, left out':26s} {'':9s} {'':9s} {'':9s} ({fixed_stated:7.3f})")
    print(f"  {'total':26s} {milliwatts(sum(c[0] for c in classes.values()))} "
          f"{milliwatts(sum(c[1] for c in classes.values()))} {milliwatts(sum(c[2] for c in classes.values()))} "
          f"{grand:9.3f}")
    print()

    print("by class, leakage apart                              power   share (mW)")
    apart = [(label, (classes[kind][0] + classes[kind][1]) * 1e3) for kind, label in order]
    apart += [("SRAM fixed", fixed_mw)] if figures["fixed_included"] else []
    apart += [("leakage, standard cells", cells_leakage * 1e3),
              ("leakage, SRAMs", model[2] * 1e3)]
    for label, value in apart:
        print(f"  {label:46s} {value:9.3f} {100 * value / grand:6.1f} %")
    print(f"  {'total':46s} {sum(value for _, value in apart):9.3f}")
    print()

    print("check against the figures                  classes   figures")
    check("total", sum(value for _, value in apart), figures["power_mw"])
    check("internal", sum(c[0] for c in classes.values()) * 1e3, figures["internal_power_mw"])
    check("switching", sum(c[1] for c in classes.values()) * 1e3, figures["switching_power_mw"])
    check("leakage", sum(c[2] for c in classes.values()) * 1e3, figures["leakage_power_mw"])
    check("clock", classes["clock"][3] * 1e3, figures["clock_power_mw"])
    check("sequential", classes["sequential"][3] * 1e3, figures["sequential_power_mw"])
    check("combinational", classes["combinational"][3] * 1e3, figures["combinational_power_mw"])
    check("macro (model and fixed)", model[3] * 1e3 + fixed_mw, figures["macro_power_mw"])
    print()

    # Units
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    sram_units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, *power in rows:
        target = sram_units if MACRO.match(cell) else units
        entry = target[unit[name]]
        entry[0] += 1
        for index, value in enumerate(power):
            entry[index + 1] += value
    print("standard cells by unit          cells  internal switching   leakage     total   share (mW)")
    for name, entry in sorted(units.items(), key=lambda item: -item[1][4]):
        print(f"  {name:26s} {entry[0]:7d} {milliwatts(entry[1])} {milliwatts(entry[2])} "
              f"{milliwatts(entry[3])} {milliwatts(entry[4])} {100 * entry[4] / cells_total:6.1f} %")
    print(f"  {'total':26s} {sum(e[0] for e in units.values()):7d} {'':9s} {'':9s} "
          f"{milliwatts(cells_leakage)} {milliwatts(cells_total)}")
    print()
    print("SRAM model by unit             SRAMs  internal switching   leakage     total (mW)")
    for name, entry in sorted(sram_units.items()):
        print(f"  {name:26s} {entry[0]:7d} {milliwatts(entry[1])} {milliwatts(entry[2])} "
              f"{milliwatts(entry[3])} {milliwatts(entry[4])}")
    print()

    # Thresholds
    print("threshold voltage              cells  share   leakage   share  dynamic (mW)")
    flavors = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if MACRO.match(cell) or PHYSICAL.match(name):
            continue
        match = FLAVOR.search(cell)
        if not match:
            fail(f"no threshold voltage in the cell name {cell} of {name}")
        entry = flavors[FLAVOR_NAMES[match.group(1)]]
        entry[0] += 1
        entry[1] += leakage
        entry[2] += internal + switching
    counted = sum(entry[0] for entry in flavors.values())
    for flavor in ("RVT", "LVT", "SLVT"):
        entry = flavors[flavor]
        print(f"  {flavor:26s} {entry[0]:7d} {100 * entry[0] / counted:5.1f} % {milliwatts(entry[1])} "
              f"{100 * entry[1] / cells_leakage:5.1f} % {milliwatts(entry[2])}")
    print(f"  {'total, fillers and taps left out':26s} {counted:7d}")
    print()

    print(f"{'leakage (uW) and cells':28s} " + "".join(f"{flavor:>17s}" for flavor in ("RVT", "LVT", "SLVT")))
    kinds = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name, cell, internal, switching, leakage, total in rows:
        if MACRO.match(cell) or PHYSICAL.match(name):
            continue
        if unit[name] in ("hold cells", "spare cells"):
            kind = unit[name]
        elif CLOCK_GATE.match(cell) or unit[name] == "clock tree":
            kind = "clock tree and gates"
        elif REGISTER.match(cell):
            kind = "flip-flops"
        else:
            kind = "logic"
        entry = kinds[kind][FLAVOR_NAMES[FLAVOR.search(cell).group(1)]]
        entry[0] += 1
        entry[1] += leakage
    for kind in ("flip-flops", "clock tree and gates", "logic", "hold cells", "spare cells"):
        columns = "".join(f"{kinds[kind][flavor][1] * 1e6:9.1f} {kinds[kind][flavor][0]:7d}"
                          for flavor in ("RVT", "LVT", "SLVT"))
        print(f"  {kind:26s} {columns}")
    print()

    print(f"standard-cell leakage {cells_leakage * 1e3:.4f} mW "
          f"(leakage {figures['leakage_power_mw']:.4f} less the SRAMs' {model[2] * 1e3:.4f})")
    if failures:
        fail(f"the classes do not add up to the figures: {', '.join(failures)}")
    print("power_report: pass")


if __name__ == "__main__":
    main()
