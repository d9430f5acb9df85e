#!/usr/bin/env python3
# ==============================================================================
# inject_faults.py  Stuck-at faults switched into a netlist copy
# ==============================================================================
import argparse
import random
import re
import sys

CLASSES = {"DS", "DC", "TI", "UU", "UR", "AU", "AB"}
SELECT = "fault_select"
STRATA = ("clock", "se", "scan", "enable", "other")


class InjectError(Exception):
    pass


# ==============================================================================
# Inputs
# ==============================================================================

def read_fault_report(path, classes):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 5 or fields[0] not in CLASSES or fields[1] not in ("sa0", "sa1"):
                raise InjectError(f"{path} line {number}: not a fault line: {text[:80]}")
            if fields[0] in classes:
                faults.append(fields)
    return faults


def read_pin_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.DOTALL):
            name, _, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]",
                                           body, re.MULTILINE):
                for pin in declaration.group(2).split(","):
                    pins[pin.strip()] = declaration.group(1)
            header = re.finditer(r"\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
            for declaration in header:
                pins[declaration.group(2)] = declaration.group(1)
            directions[name] = pins
    return directions


INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def index_instances(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "reg"):
            continue
        end = text.find(";", match.end())
        key = name[1:] if name.startswith("\\") else name
        if key in instances:
            raise InjectError(f"instance {key} appears twice in the netlist")
        instances[key] = (master, match.end(), end)
    return instances


def connection(text, start, end, pin):
    pattern = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^()]*?)\s*\)" % re.escape(pin))
    matches = list(pattern.finditer(text, start, end))
    if len(matches) != 1:
        return None
    return matches[0]


# ==============================================================================
# Strata
# ==============================================================================

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def connectivity(text, instances, directions):
    """Pins of every instance, and the drivers and loads of every net."""
    pins = {}
    drivers = {}
    loads = {}
    for name, (master, start, end) in instances.items():
        pins[name] = {}
        for match in PIN.finditer(text, start, end):
            pin, net = match.group(1), match.group(2).strip()
            pins[name][pin] = net
            direction = directions.get(master, {}).get(pin)
            if direction == "output":
                drivers[net] = (name, pin)
            elif direction == "input":
                loads.setdefault(net, []).append((name, pin))
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.MULTILINE))
    return pins, drivers, loads, aliases


def classify_pins(text, instances, directions):
    """Stratum of every pin on the clock network, at a scan enable, on the
    scan path or at a clock gate's enable."""
    pins, drivers, loads, aliases = connectivity(text, instances, directions)
    stratum = {}

    # Clock network from the clock port through buffers, inverters and clock gates
    queue = ["clk"]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            master = instances[name][0]
            output = None
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = "Y"
            elif GATE.match(master) and pin == "CLK":
                output = "GCLK"
            elif not (FLOP.match(master) and pin == "CLK"):
                continue
            stratum[(name, pin)] = "clock"
            if output is not None:
                stratum[(name, output)] = "clock"
                driven = pins[name].get(output)
                if driven and driven not in seen:
                    seen.add(driven)
                    queue.append(driven)

    # Scan path back from every SI pin and scan-out port to its flop or scan-in port
    starts = [pins[name]["SI"] for name in pins if "SI" in pins[name]]
    starts += [aliases.get(port, port) for port in aliases if port.startswith("scan_out[")]
    for name, connections in pins.items():
        if "SI" in connections:
            stratum.setdefault((name, "SI"), "scan")
    for net in starts:
        for _ in range(len(drivers) + 1):
            net = aliases.get(net, net)
            if net not in drivers:
                break
            name, pin = drivers[net]
            master = instances[name][0]
            if BUFFER.match(master) or INVERTER.match(master):
                stratum.setdefault((name, pin), "scan")
                stratum.setdefault((name, "A"), "scan")
                net = pins[name].get("A")
                continue
            if FLOP.match(master):
                stratum.setdefault((name, pin), "scan")
            break

    for name, connections in pins.items():
        master = instances[name][0]
        if "SE" in connections:
            stratum.setdefault((name, "SE"), "se")
        if GATE.match(master) and "ENA" in connections:
            stratum.setdefault((name, "ENA"), "enable")
    return stratum


def draw_by_stratum(faults, stratum, quotas, seed):
    pools = {name: [] for name, _ in quotas}
    for fault in faults:
        key = (fault[2].lstrip("\\"), fault[3])
        pool = stratum.get(key, "other")
        if pool in pools:
            pools[pool].append(fault)
    generator = random.Random(seed)
    drawn = []
    for name, count in quotas:
        if len(pools[name]) < count:
            raise InjectError(f"stratum {name}: {len(pools[name])} faults, {count} to draw")
        drawn += [fault + [name] for fault in generator.sample(pools[name], count)]
    return drawn


# ==============================================================================
# Injection
# ==============================================================================

def inject(arguments):
    classes = set(arguments.classes.split(","))
    if not classes <= CLASSES:
        raise InjectError(f"unknown classes {sorted(classes - CLASSES)}")
    faults = read_fault_report(arguments.fault_report, classes)

    directions = read_pin_directions(arguments.cells)
    with open(arguments.netlist) as handle:
        text = handle.read()
    header = re.search(r"\bmodule\s+dsu\s*\(.*?\)\s*;", text, re.DOTALL)
    if header is None:
        raise InjectError("no module dsu in the netlist")
    if re.search(r"\b%s\b" % SELECT, text):
        raise InjectError(f"the netlist already uses the name {SELECT}")
    instances = index_instances(text)
    stratum = classify_pins(text, instances, directions)

    # Draw
    if arguments.strata:
        quotas = []
        for item in arguments.strata.split(","):
            name, _, count = item.partition(":")
            if name not in STRATA or not count.isdigit():
                raise InjectError(f"stratum {item} not understood, strata are {', '.join(STRATA)}")
            quotas.append((name, int(count)))
        faults = draw_by_stratum(faults, stratum, quotas, arguments.seed)
        drawing = f"strata {arguments.strata}, seed {arguments.seed}"
    else:
        faults = [fault + [stratum.get((fault[2].lstrip("\\"), fault[3]), "other")] for fault in faults]
        drawing = "all"
        if arguments.draw:
            if len(faults) < arguments.draw:
                raise InjectError(f"{len(faults)} faults of classes {arguments.classes}, {arguments.draw} to draw")
            faults = random.Random(arguments.seed).sample(faults, arguments.draw)
            drawing = f"{arguments.draw} at random, seed {arguments.seed}"
    if not faults:
        raise InjectError("no faults to inject")

    # Faults grouped by pin, several faults may sit on one pin
    by_pin = {}
    for index, (fault_class, value, instance, pin, unit, _) in enumerate(faults, 1):
        key = (instance.lstrip("\\"), pin)
        if key[0] not in instances:
            raise InjectError(f"fault {index}: no instance {instance} in the netlist")
        master = instances[key[0]][0]
        if master not in directions:
            raise InjectError(f"fault {index}: no model of cell {master}")
        if pin not in directions[master]:
            raise InjectError(f"fault {index}: cell {master} has no pin {pin}")
        by_pin.setdefault(key, []).append((index, value[-1]))

    edits = []
    declarations = []
    assigns = []
    for (instance, pin), entries in sorted(by_pin.items()):
        master, start, end = instances[instance]
        match = connection(text, start, end, pin)
        if match is None:
            raise InjectError(f"{instance} pin {pin}: no single connection in the netlist")
        net = match.group(1).strip()
        if not net:
            raise InjectError(f"{instance} pin {pin} is not connected")
        if net.startswith("\\"):
            net += " "

        if directions[master][pin] == "input":
            selected = net
            for index, value in entries:
                selected = f"({SELECT} == 32'd{index}) ? 1'b{value} : {selected}"
            edits.append((match.start(1), match.end(1), f"{selected}"))
        elif directions[master][pin] == "output":
            if re.match(r"^\d+'", net) or net.startswith("{"):
                raise InjectError(f"{instance} pin {pin} drives {net}, not a net")
            driven = f"fault_driven_{entries[0][0]}"
            edits.append((match.start(1), match.end(1), driven))
            declarations.append(f" wire {driven};")
            selected = driven
            for index, value in entries:
                selected = f"({SELECT} == 32'd{index}) ? 1'b{value} : {selected}"
            assigns.append(f" assign {net} = {selected};")
        else:
            raise InjectError(f"{instance} pin {pin} is neither input nor output")

    # Edits from the end, so that earlier offsets hold
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    end_module = text.rfind("endmodule")
    text = text[:end_module] + "\n".join(assigns) + "\n" + text[end_module:]
    header = re.search(r"\bmodule\s+dsu\s*\(.*?\)\s*;", text, re.DOTALL)
    selection = [
        "",
        f" reg [31:0] {SELECT};",
        "",
        " initial begin",
        f"   if (!$value$plusargs(\"fault=%d\", {SELECT})) {SELECT} = 0;",
        " end",
        "",
    ] + declarations
    text = text[:header.end()] + "\n".join(selection) + "\n" + text[header.end():]
    source = f"// Fault-injected copy of {arguments.netlist}, written by tests/patterns/inject_faults.py\n"

    with open(arguments.output, "w") as handle:
        handle.write(source + text)
    with open(arguments.list, "w") as handle:
        handle.write(f"# Faults of {arguments.output}, selected with +fault=<index>\n")
        handle.write(f"# Drawn from {arguments.fault_report}, classes {arguments.classes}, {drawing}\n")
        for index, fields in enumerate(faults, 1):
            handle.write(f"{index} {' '.join(fields)}\n")
    print(f"inject_faults: {len(faults)} faults on {len(by_pin)} pins in {arguments.output}")


# ==============================================================================
# Result table
# ==============================================================================

VERDICT = re.compile(r"^PATTERNS (PASS|FAIL) fault (\d+): (.*)$")
FIRST = re.compile(r"first mismatch cycle (\d+) pattern (\d+) port (\S+)")


def table(arguments):
    faults = [("-", "none", "-", "-", "-", "-")]
    with open(arguments.list) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7 or int(fields[0]) != len(faults):
                raise InjectError(f"{arguments.list}: bad line {line.strip()}")
            faults.append(tuple(fields[1:]))

    rows = []
    failures = 0
    for index, (fault_class, value, instance, pin, unit, pool) in enumerate(faults):
        path = f"{arguments.log_folder}/fault_{index}.log"
        verdict, detail, cycle, pattern, port = "missing", "", "-", "-", "-"
        try:
            with open(path) as handle:
                lines = [VERDICT.match(line.strip()) for line in handle]
            lines = [match for match in lines if match]
            if len(lines) == 1 and int(lines[0].group(2)) == index:
                verdict, detail = lines[0].group(1), lines[0].group(3)
        except OSError:
            pass
        first = FIRST.search(detail)
        if first:
            cycle, pattern, port = first.groups()
        wanted = "PASS" if index == 0 else "FAIL"
        good = verdict == wanted and (index == 0 or first is not None)
        if not good:
            failures += 1
        status = ("detected" if index else "passes") if good else \
                 ("NOT DETECTED" if verdict == "PASS" else f"ERROR, {verdict.lower()} run" if index else "ERROR, fails")
        rows.append((str(index), pool, fault_class, value, instance, pin, unit, cycle, pattern, port, status))

    heading = ("fault", "stratum", "class", "value", "instance", "pin", "unit", "first mismatch cycle", "pattern",
               "port", "result")
    widths = [max(len(row[k]) for row in rows + [heading]) for k in range(len(heading))]
    lines = [f"Fault injection runs of {arguments.list}", ""]
    for row in [heading] + rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    detected = sum(1 for row in rows[1:] if row[-1] == "detected")
    lines.append("")
    lines.append(f"{detected} of {len(rows) - 1} injected faults detected, run without a fault "
                 f"{rows[0][-1]}: {'PASS' if failures == 0 else 'FAIL'}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failures == 0 else 1


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Stuck-at faults in a netlist copy, and their pattern runs.")
    commands = parser.add_subparsers(dest="command", required=True)
    injection = commands.add_parser("inject")
    injection.add_argument("netlist")
    injection.add_argument("fault_report")
    injection.add_argument("output")
    injection.add_argument("list")
    injection.add_argument("--cells", nargs="+", required=True, help="cell models that give the pin directions")
    injection.add_argument("--draw", type=int, default=0, help="faults drawn at random (0: all of the classes)")
    injection.add_argument("--strata", help="faults drawn per stratum, e.g. clock:4,se:4,scan:4,enable:2,other:6")
    injection.add_argument("--seed", type=int, default=1)
    injection.add_argument("--classes", default="DS,DC")
    results = commands.add_parser("table")
    results.add_argument("list")
    results.add_argument("log_folder")
    results.add_argument("report")
    arguments = parser.parse_args()

    try:
        if arguments.command == "inject":
            inject(arguments)
            return 0
        return table(arguments)
    except (InjectError, OSError, ValueError) as error:
        print(f"inject_faults: ERROR, {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
