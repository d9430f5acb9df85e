#!/usr/bin/env python3
# ==============================================================================
# pin_table.py  Pin table of the macro from its LEF
# ==============================================================================

import hashlib
import re
import sys
import textwrap
from collections import namedtuple

Pin = namedtuple("Pin", "name direction use shapes")
Row = namedtuple("Row", "name direction side layer start end count")

SIDES = ["north", "west", "south", "east", "top"]
SUPPLY_USES = {"POWER", "GROUND"}
BIT = re.compile(r"^(.+)\[(\d+)\]$")


def fail(message):
    sys.exit(f"pin_table: {message}")


# ------------------------------------------------------------------------------
# LEF reading
# ------------------------------------------------------------------------------

def read_macro(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")

    macro = None
    size = None
    pins = []
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines, 1):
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
            pin = Pin(words[1], None, "SIGNAL", [])
            layer = None
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "END" and len(words) == 1 and in_obs:
            in_obs = False
        elif pin is not None and keyword == "DIRECTION":
            pin = pin._replace(direction=words[1].lower())
        elif pin is not None and keyword == "USE":
            pin = pin._replace(use=words[1])
        elif pin is not None and keyword == "LAYER":
            layer = words[1]
        elif pin is not None and keyword == "RECT":
            if layer is None:
                fail(f"{path}:{number}: pin {pin.name} has a shape with no layer")
            pin.shapes.append((layer, *(float(value) for value in words[1:5])))
        elif pin is not None and keyword == "POLYGON":
            fail(f"{path}:{number}: pin {pin.name} has a polygon, which this table can't place")
        elif pin is not None and keyword == "END" and len(words) == 2 and words[1] == pin.name:
            pins.append(pin)
            pin = None

    if macro is None:
        fail(f"{path} holds no macro")
    if size is None:
        fail(f"macro {macro} in {path} has no SIZE")
    if pin is not None:
        fail(f"pin {pin.name} in {path} has no END")
    if not pins:
        fail(f"macro {macro} in {path} has no pins")
    for pin in pins:
        if pin.direction is None:
            fail(f"pin {pin.name} has no DIRECTION")
        if not pin.shapes:
            fail(f"pin {pin.name} has no shape")
    return macro, size, pins


# ------------------------------------------------------------------------------
# Side and position of each pin
# ------------------------------------------------------------------------------

def place(pin, width, height):
    """Side, layer and position along the side of one signal pin"""
    touched = set()
    layers = set()
    centres = []
    for layer, x1, y1, x2, y2 in pin.shapes:
        layers.add(layer)
        edges = {
            "west": abs(x1) < 1e-6,
            "east": abs(x2 - width) < 1e-6,
            "south": abs(y1) < 1e-6,
            "north": abs(y2 - height) < 1e-6,
        }
        touched |= {side for side, on in edges.items() if on}
        centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
    if len(touched) != 1:
        where = " and ".join(sorted(touched)) if touched else "no edge"
        fail(f"pin {pin.name} touches {where} of the {width} x {height} um outline")
    if len(layers) != 1:
        fail(f"pin {pin.name} has shapes on {', '.join(sorted(layers))}")
    side = touched.pop()
    along = [x if side in ("north", "south") else y for x, y in centres]
    return side, layers.pop(), min(along), max(along)


def rows_of(pins, width, height):
    signals = []
    supplies = []
    for pin in pins:
        if pin.use in SUPPLY_USES:
            supplies.append(pin)
        else:
            signals.append((pin, *place(pin, width, height)))

    # Bits of one bus join a row while they run on in index, side, direction
    # and layer.
    rows = []
    buses = {}
    for pin, side, layer, low, high in signals:
        match = BIT.match(pin.name)
        if not match:
            rows.append(Row(pin.name, pin.direction, side, layer, low, high, 1))
            continue
        buses.setdefault(match.group(1), []).append((int(match.group(2)), pin, side, layer, low, high))
    for base, bits in buses.items():
        bits.sort(key=lambda bit: bit[0], reverse=True)
        run = [bits[0]]
        for bit in bits[1:] + [None]:
            last = run[-1]
            if bit is not None and bit[0] == last[0] - 1 and bit[1].direction == last[1].direction \
                    and bit[2:4] == last[2:4]:
                run.append(bit)
                continue
            msb = run[0][0]
            lsb = run[-1][0]
            name = f"{base}[{msb}:{lsb}]" if len(run) > 1 else f"{base}[{msb}]"
            rows.append(Row(name, last[1].direction, last[2], last[3],
                            min(item[4] for item in run), max(item[5] for item in run), len(run)))
            run = [bit]

    # Supply pins are straps over the area, given by their x range.
    for pin in supplies:
        layers = sorted({shape[0] for shape in pin.shapes})
        lows = [shape[1] for shape in pin.shapes]
        highs = [shape[3] for shape in pin.shapes]
        rows.append(Row(pin.name, pin.direction, "top", ", ".join(layers),
                        min(lows), max(highs), len(pin.shapes)))

    rows.sort(key=lambda row: (SIDES.index(row.side), row.start, row.name))
    return rows


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def position(row):
    axis = "x" if row.side in ("north", "south", "top") else "y"
    if row.side == "top":
        return f"{row.count} straps, {axis} {row.start:.3f} to {row.end:.3f}"
    if row.count == 1:
        return f"{axis} {row.start:.3f}"
    return f"{axis} {row.start:.3f} to {row.end:.3f}"


def simple_table(header, cells):
    widths = [max(len(text) for text in column) for column in zip(header, *cells)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in cells:
        lines.append("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    lines.append(rule)
    return lines


def main(source, target):
    macro, (width, height), pins = read_macro(source)
    rows = rows_of(pins, width, height)
    digest = hashlib.sha256(open(source, "rb").read()).hexdigest()

    counts = {side: sum(row.count for row in rows if row.side == side) for side in SIDES}
    signal_count = sum(counts[side] for side in SIDES[:4])
    cells = [[f"``{row.name}``", row.direction, row.side, row.layer, position(row)] for row in rows]

    edges = [f"{counts[side]} on the {side} edge" for side in SIDES[:4] if counts[side]]
    if len(edges) > 1:
        edges = [", ".join(edges[:-1]) + " and " + edges[-1]]
    summary = (
        f"The {macro} macro is {width:g} x {height:g} um and has {signal_count} signal pins, "
        + edges[0]
        + ". They are given in the following table. A position is the centre of the pin shape "
        "along its edge, in um from the macro's lower left corner (x on the north and south "
        "edges, y on the west and east edges). A bus gives the range of its bits, which "
        "need not lie in index order, so the LEF gives the place of each bit. The "
        "supply pins are straps on the top layer, given by the x range that they cover."
    )
    text = [
        ".. " + "=" * 77,
        f".. {target.split('/')[-1]}  Pin table of the {macro} macro",
        ".. " + "=" * 77,
        "",
        ".. Generated by scripts/pin_table.py (make pin-table) from the LEF abstract",
        ".. of make views. Do not edit.",
        f".. LEF sha256 {digest}",
        "",
        *textwrap.wrap(summary, 79),
        "",
    ]
    text += simple_table(["Pin", "Direction", "Side", "Layer", "Position (um)"], cells)
    open(target, "w").write("\n".join(text) + "\n")
    print(f"pin_table: {len(pins)} pins of {macro} in {len(rows)} rows written to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table.py MACRO.lef TABLE.rst")
    main(sys.argv[1], sys.argv[2])
