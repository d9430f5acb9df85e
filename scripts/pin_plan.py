#!/usr/bin/env python3
# ==============================================================================
# pin_plan.py  Pin plan of the macro from a LEF
# ==============================================================================

import argparse
import csv
import hashlib
import sys
import textwrap

COLUMNS = ["port", "direction", "side", "layer", "x1", "y1", "x2", "y2"]
SIDES = ["west", "north", "east", "south"]
SUPPLY_USES = {"POWER", "GROUND"}

# Pins on M4 and M5 stand on tracks of 0.048 um from an offset of 0.012 um,
# and no two pins of an edge come closer than two tracks.
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
PIN_PITCH = 2 * TRACK_PITCH


def fail(message):
    sys.exit(f"pin_plan: {message}")


# ------------------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------------------

def read_lef(path):
    """Outline and signal pins of the one macro in a LEF, - for stdin"""
    try:
        data = sys.stdin.buffer.read() if path == "-" else open(path, "rb").read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")

    macro = None
    size = None
    pins = []
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(data.decode().split("\n"), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                fail(f"{path} holds more than one macro ({macro}, {words[1]})")
            macro = words[1]
        elif keyword == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"port": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            layer = None
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif pin is None:
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            if layer is None:
                fail(f"{path}:{number}: pin {pin['port']} has a shape with no layer")
            pin["shapes"].append((layer, *(float(value) for value in words[1:5])))
        elif keyword == "POLYGON":
            fail(f"{path}:{number}: pin {pin['port']} has a polygon, which a plan can't hold")
        elif keyword == "END" and len(words) == 2 and words[1] == pin["port"]:
            pins.append(pin)
            pin = None

    if macro is None:
        fail(f"{path} holds no macro")
    if size is None:
        fail(f"macro {macro} in {path} has no SIZE")
    if pin is not None:
        fail(f"pin {pin['port']} in {path} has no END")
    signals = [pin for pin in pins if pin["use"] not in SUPPLY_USES]
    if not signals:
        fail(f"macro {macro} in {path} has no signal pins")
    return macro, size, data, signals


# ------------------------------------------------------------------------------
# Plan rows
# ------------------------------------------------------------------------------

def plan_row(pin, width, height):
    """One row of the plan: the pin's single shape and the edge it touches"""
    if pin["direction"] is None:
        fail(f"pin {pin['port']} has no DIRECTION")
    if len(pin["shapes"]) != 1:
        fail(f"pin {pin['port']} has {len(pin['shapes'])} shapes, and a plan holds one a pin")
    layer, x1, y1, x2, y2 = pin["shapes"][0]
    touched = [side for side, on in (
        ("west", abs(x1) < 1e-6),
        ("north", abs(y2 - height) < 1e-6),
        ("east", abs(x2 - width) < 1e-6),
        ("south", abs(y1) < 1e-6),
    ) if on]
    if len(touched) != 1:
        where = " and ".join(touched) if touched else "no edge"
        fail(f"pin {pin['port']} touches {where} of the {width:g} x {height:g} um outline")
    return {
        "port": pin["port"], "direction": pin["direction"], "side": touched[0], "layer": layer,
        "x1": f"{x1:.3f}", "y1": f"{y1:.3f}", "x2": f"{x2:.3f}", "y2": f"{y2:.3f}",
    }


def order_key(row):
    """Edge by edge, clockwise from the south-west corner"""
    side = SIDES.index(row["side"])
    x = float(row["x1"])
    y = float(row["y1"])
    along = {"west": y, "north": x, "east": -y, "south": -x}[row["side"]]
    return side, along, row["port"]


def write_plan(lef, plan, source, command):
    macro, (width, height), data, pins = read_lef(lef)
    rows = sorted((plan_row(pin, width, height) for pin in pins), key=order_key)
    digest = hashlib.sha256(data).hexdigest()
    counts = ", ".join(f"{sum(row['side'] == side for row in rows)} {side}" for side in SIDES)

    with open(plan, "w", newline="") as stream:
        stream.write("# " + "=" * 78 + "\n")
        stream.write(f"# {plan.split('/')[-1]}  Signal pins of the {macro} macro\n")
        stream.write("# " + "=" * 78 + "\n")
        origin = f"Generated by {command} from {source}. Do not edit."
        stream.writelines(f"# {line}\n" for line in textwrap.wrap(origin, 78))
        stream.write(f"# LEF sha256 {digest}\n")
        stream.write(f"# Outline {width:g} x {height:g} um, {len(rows)} pins ({counts}).\n")
        stream.write("# Rectangles in um from the lower left corner, rows in edge order.\n")
        writer = csv.DictWriter(stream, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"pin_plan: {len(rows)} pins of {macro} from {source} written to {plan}")


# ------------------------------------------------------------------------------
# Comparison of two plans
# ------------------------------------------------------------------------------

def read_plan(path):
    try:
        lines = [line for line in open(path) if not line.startswith("#")]
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    reader = csv.DictReader(lines)
    if reader.fieldnames != COLUMNS:
        fail(f"{path} has the columns {reader.fieldnames}, not {COLUMNS}")
    rows = {}
    for row in reader:
        if row["port"] in rows:
            fail(f"{path} names {row['port']} twice")
        rows[row["port"]] = row
    if not rows:
        fail(f"{path} holds no pins")
    return rows


def compare(plan_path, built_path):
    plan = read_plan(plan_path)
    built = read_plan(built_path)
    faults = [f"{port} missing" for port in sorted(set(plan) - set(built))]
    faults += [f"{port} not in the plan" for port in sorted(set(built) - set(plan))]
    for port in sorted(set(plan) & set(built)):
        changed = [column for column in COLUMNS[1:] if plan[port][column] != built[port][column]]
        if changed:
            wanted = " ".join(plan[port][column] for column in changed)
            found = " ".join(built[port][column] for column in changed)
            faults.append(f"{port} {'/'.join(changed)} {found}, planned {wanted}")
    if faults:
        for fault in faults:
            print(f"pin_plan: {fault}")
        print(f"pin_plan: FAIL, {len(faults)} of {len(plan)} planned pins differ in {built_path}")
        sys.exit(1)
    print(f"pin_plan: pass, all {len(plan)} pins of {built_path} equal the plan")



# ------------------------------------------------------------------------------
# Plan for another outline
# ------------------------------------------------------------------------------

def outline_of(path):
    """Outline of a plan, from its header"""
    for line in open(path):
        if line.startswith("# Outline "):
            words = line.split()
            return float(words[2]), float(words[4].rstrip(","))
    fail(f"{path} gives no outline in its header")


def usable(side, width, height, keepout, free=None):
    """Length of an edge from its start that the keep-out leaves free, with
    a micron clear of the keep-out's side, or the length given for the side"""
    if free and side in free:
        return free[side]
    if side in ("north", "east"):
        return (width if side == "north" else height) - keepout - 1.0
    return width if side == "south" else height


def fit_plan(plan_path, output, width, height, keepout, command, free=None, old_free=None):
    """Each edge's pins in the same order and layers on a new outline. Places
    along an edge scale with the free length of the edge, and are put on the
    nearest track at least two tracks past the pin before."""
    old_width, old_height = outline_of(plan_path)
    rows = list(read_plan(plan_path).values())
    fitted = []
    for side in SIDES:
        pins = sorted((row for row in rows if row["side"] == side), key=order_key)
        if not pins:
            continue
        scale = (usable(side, width, height, keepout, free)
                 / usable(side, old_width, old_height, keepout, old_free))
        along_x = side in ("north", "south")
        last = None
        placed = []
        for row in pins:
            x1, y1, x2, y2 = (float(row[name]) for name in ("x1", "y1", "x2", "y2"))
            start, size = (x1, x2 - x1) if along_x else (y1, y2 - y1)
            centre = (start + size / 2) * scale
            track = round((centre - TRACK_OFFSET) / TRACK_PITCH)
            placed.append([row, track, size])
        # West and east rows run up the edge, north and south rows run
        # west and east from the corner that order_key starts at.
        if side in ("north", "west"):
            placed.sort(key=lambda item: item[1])
        else:
            placed.sort(key=lambda item: -item[1])
        # Pins pushed along by a crowded stretch are pulled back from the
        # end of the free edge.
        step = round(PIN_PITCH / TRACK_PITCH)
        limit = usable(side, width, height, keepout, free)
        sign = 1 if side in ("north", "west") else -1
        for index in range(1, len(placed)):
            placed[index][1] = sign * max(sign * placed[index][1], sign * placed[index - 1][1] + step)
        last_track = int((limit - TRACK_OFFSET - PIN_PITCH / 2) // TRACK_PITCH)
        if sign > 0 and placed[-1][1] > last_track:
            placed[-1][1] = last_track
            for index in range(len(placed) - 2, -1, -1):
                placed[index][1] = min(placed[index][1], placed[index + 1][1] - step)
        elif sign < 0 and placed[0][1] > last_track:
            placed[0][1] = last_track
            for index in range(1, len(placed)):
                placed[index][1] = min(placed[index][1], placed[index - 1][1] - step)
        for row, track, size in placed:
            centre = TRACK_OFFSET + track * TRACK_PITCH
            start = centre - size / 2
            if start < 0 or start + size > limit + 1e-9:
                fail(f"pin {row['port']} falls off the free {limit:g} um of the {side} edge")
            new = dict(row)
            if side == "west":
                new.update(y1=f"{start:.3f}", y2=f"{start + size:.3f}")
            elif side == "east":
                depth = float(row["x2"]) - float(row["x1"])
                new.update(x1=f"{width - depth:.3f}", x2=f"{width:.3f}", y1=f"{start:.3f}", y2=f"{start + size:.3f}")
            elif side == "north":
                depth = float(row["y2"]) - float(row["y1"])
                new.update(x1=f"{start:.3f}", x2=f"{start + size:.3f}", y1=f"{height - depth:.3f}", y2=f"{height:.3f}")
            else:
                new.update(x1=f"{start:.3f}", x2=f"{start + size:.3f}")
            fitted.append(new)

    fitted.sort(key=order_key)
    if [row["port"] for row in fitted] != [row["port"] for row in sorted(rows, key=order_key)]:
        fail("the fitted plan changes the order of the pins along an edge")
    counts = ", ".join(f"{sum(row['side'] == side for row in fitted)} {side}" for side in SIDES)
    digest = hashlib.sha256(open(plan_path, "rb").read()).hexdigest()
    with open(output, "w", newline="") as stream:
        stream.write("# " + "=" * 78 + "\n")
        stream.write(f"# {output.split('/')[-1]}  Signal pins of the compact dsu layout\n")
        stream.write("# " + "=" * 78 + "\n")
        limits = "".join(f", the {side} edge's pins within {length:g} um of its start"
                         for side, length in sorted((free or {}).items()))
        origin = (f"Generated by {command} from {plan_path}, each edge's pins in the same order "
                  f"on the outline below with a {keepout:g} um keep-out{limits}. Do not edit.")
        stream.writelines(f"# {line}\n" for line in textwrap.wrap(origin, 78))
        stream.write(f"# Plan sha256 {digest}\n")
        stream.write(f"# Outline {width:g} x {height:g} um, {len(fitted)} pins ({counts}).\n")
        stream.write("# Rectangles in um from the lower left corner, rows in edge order.\n")
        writer = csv.DictWriter(stream, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(fitted)
    print(f"pin_plan: {len(fitted)} pins of {plan_path} fitted to {width:g} x {height:g} um in {output}")

# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes or compares the pin plan of a macro.")
    parser.add_argument("--source", help="origin of the LEF, for the plan's header")
    parser.add_argument("--command", default="scripts/pin_plan.py", help="command that writes the plan, for its header")
    parser.add_argument("--compare", action="store_true", help="compare PLAN (committed) with OUTPUT (built)")
    parser.add_argument("--fit", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="fit the plan INPUT to a die of WIDTH x HEIGHT um")
    parser.add_argument("--keepout", type=float, default=15.0, help="side of the north-east keep-out, um")
    parser.add_argument("--free", action="append", default=[], metavar="SIDE:LENGTH[:OLD]",
                        help="with --fit, the length of an edge from its start that its pins may take, um, "
                             "and the same length on the plan's outline")
    parser.add_argument("input", help="LEF, or - for stdin; the committed plan with --compare")
    parser.add_argument("output", help="plan to write; the built plan with --compare")
    arguments = parser.parse_args()
    if arguments.compare:
        compare(arguments.input, arguments.output)
    elif arguments.fit:
        free = {}
        old_free = {}
        for entry in arguments.free:
            side, *lengths = entry.split(":")
            if side not in SIDES or len(lengths) not in (1, 2):
                fail(f"--free takes SIDE:LENGTH[:OLD] with a side of {', '.join(SIDES)}, not {entry}")
            free[side] = float(lengths[0])
            if len(lengths) == 2:
                old_free[side] = float(lengths[1])
        fit_plan(arguments.input, arguments.output, *arguments.fit, arguments.keepout, arguments.command,
                 free, old_free)
    else:
        write_plan(arguments.input, arguments.output, arguments.source or arguments.input, arguments.command)


if __name__ == "__main__":
    main()
