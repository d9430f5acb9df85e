#!/usr/bin/env python3
# ==============================================================================
# lef_keepout.py  Frees the keep-out's lower layers in the abstract
# ==============================================================================
#
# The abstract writer merges obstructions across the north-east keep-out, so
# the chip would see M1 to M3 as blocked where the sensor is to be wired. The
# layout has no cell and no wire below M4 there (the routed floorplan check),
# so those layers' obstructions are cut back to the keep-out's edge.

import re
import sys

KEEPOUT_UM = 15.0
FREE_LAYERS = {"M1", "M2", "M3", "V1", "V2"}

RECT = re.compile(r"^(\s*RECT\s+)([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)(\s*;.*)$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")


def cut(box, hole):
    """Rectangles that cover box less hole"""
    x1, y1, x2, y2 = box
    hx1, hy1, hx2, hy2 = hole
    if x2 <= hx1 or x1 >= hx2 or y2 <= hy1 or y1 >= hy2:
        return [box]
    pieces = []
    if y1 < hy1:
        pieces.append((x1, y1, x2, hy1))
    if y2 > hy2:
        pieces.append((x1, hy2, x2, y2))
    low = max(y1, hy1)
    high = min(y2, hy2)
    if x1 < hx1:
        pieces.append((x1, low, hx1, high))
    if x2 > hx2:
        pieces.append((hx2, low, x2, high))
    return pieces


def main(source, target):
    text = open(source).read().split("\n")

    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", "\n".join(text))
    if not size:
        sys.exit(f"lef_keepout: no SIZE in {source}")
    width = float(size.group(1))
    height = float(size.group(2))
    hole = (width - KEEPOUT_UM, height - KEEPOUT_UM, width, height)

    out = []
    in_obs = False
    layer = None
    freed = 0
    for line in text:
        if line.strip() == "OBS":
            in_obs = True
        elif in_obs and line.strip() == "END":
            in_obs = False
        match = LAYER.match(line)
        if in_obs and match:
            layer = match.group(1)
        match = RECT.match(line)
        if in_obs and match and layer in FREE_LAYERS:
            box = tuple(float(value) for value in match.group(2, 3, 4, 5))
            pieces = cut(box, hole)
            if pieces != [box]:
                freed += 1
            for piece in pieces:
                corners = " ".join(f"{value:.3f}".rstrip("0").rstrip(".") for value in piece)
                out.append(f"{match.group(1)}{corners}{match.group(6)}")
            continue
        out.append(line)

    open(target, "w").write("\n".join(out))
    print(f"lef_keepout: {freed} obstructions on M1 to M3 cut back to the "
          f"keep-out at ({hole[0]:.2f}, {hole[1]:.2f})")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: lef_keepout.py IN.lef OUT.lef")
    main(sys.argv[1], sys.argv[2])
