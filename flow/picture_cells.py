#!/usr/bin/env python3
# ==============================================================================
# picture_cells.py  Map of a DEF's cells with some highlighted
# ==============================================================================
"""Usage: picture_cells.py DEF PNG PATTERN [masters]

Every standard cell of the DEF is drawn as a grey dot at its origin, and the
cells whose names match the regular expression PATTERN as red squares over
them, with the register file's fence as a blue frame and the memories as
dark blue boxes. With "masters", the pattern is matched against the cells'
masters instead. With PICTURE_KEEPOUT set (um), the keep-out square at the
die's north-east corner is drawn as an orange frame. With PICTURE_SECOND set
to a second regular expression, the cells that match it and not PATTERN are
drawn as green dots.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def_path, png_path, pattern = sys.argv[1], sys.argv[2], re.compile(sys.argv[3])
by_master = len(sys.argv) > 4 and sys.argv[4] == "masters"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + \
                   [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef")
                    for flavor in ("L", "R", "SL")] + \
                   [os.path.join(platform, "lef", "fakeregfile_128x64.lef")]
config.instance_property_name = "name"
config.produce_special_routing = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

with open(def_path) as text:
    head = text.read(200000)
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M).group(1))

# ------------------------------------------------------------------------------
# Dots and squares
# ------------------------------------------------------------------------------

# The cells from LEF alone have no shapes, so each is drawn at its origin,
# and each memory as its LEF outline. The red layer has the higher number, so
# that it is drawn over the grey one.
memory_size = {}
with open(os.path.join(platform, "lef", "fakeregfile_128x64.lef")) as lef:
    match = re.search(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S | re.M)
    memory_size[match.group(1)] = (float(match.group(2)), float(match.group(3)))

others = layout.layer(1001, 0)
marked = layout.layer(1002, 0)
memories = layout.layer(1003, 0)
keepout = layout.layer(1004, 0)
seconds = layout.layer(1006, 0)
second = re.compile(os.environ["PICTURE_SECOND"]) if "PICTURE_SECOND" in os.environ else None
count = 0
for inst in top.each_inst():
    name = inst.cell.name if by_master else inst.property("name")
    point = inst.dcplx_trans.disp
    physical = inst.cell.name.startswith(("FILLER", "TAPCELL", "DECAP"))
    if inst.cell.name in memory_size:
        continue
    elif name is not None and pattern.match(str(name)) and not physical:
        top.shapes(marked).insert(db.DBox(point.x - 0.7, point.y - 0.7, point.x + 0.7, point.y + 0.7))
        count += 1
    elif second is not None and name is not None and second.match(str(name)) and not physical:
        top.shapes(seconds).insert(db.DBox(point.x, point.y, point.x + 0.3, point.y + 0.27))
    elif not physical:
        top.shapes(others).insert(db.DBox(point.x, point.y, point.x + 0.3, point.y + 0.27))
if count == 0:
    sys.exit(f"picture_cells: no cell of {def_path} matches {pattern.pattern}")

# Memory outlines from the DEF's placement, since the cells from LEF alone
# have no extent. Every orientation that the floorplan uses keeps the width
# along x.
with open(def_path) as text:
    for line in text:
        placed = re.match(r"\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (N|S|FN|FS) ;", line)
        if placed and placed.group(1) in memory_size:
            width, height = memory_size[placed.group(1)]
            x, y = int(placed.group(2)) / units, int(placed.group(3)) / units
            top.shapes(memories).insert(db.DBox(x, y, x + width, y + height))

# Fence outlines as wide frames, on a layer drawn over the cells
fences = layout.layer(1005, 0)
region_layer = layout.find_layer(33, 0)
if region_layer is not None:
    for shape in top.shapes(region_layer).each():
        box = shape.dbbox()
        corners = [box.p1, db.DPoint(box.left, box.top), box.p2, db.DPoint(box.right, box.bottom), box.p1]
        top.shapes(fences).insert(db.DPath(corners, 0.5))

if "PICTURE_KEEPOUT" in os.environ:
    side = float(os.environ["PICTURE_KEEPOUT"])
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", head, re.M)
    x2, y2 = int(die.group(3)) / units, int(die.group(4)) / units
    top.shapes(keepout).insert(db.DPath([db.DPoint(x2 - side, y2), db.DPoint(x2 - side, y2 - side),
                                         db.DPoint(x2, y2 - side)], 0.5))

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

view = lay.LayoutView()
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
view.add_missing_layers()

colors = {(1001, 0): 0xb0b0b0, (1002, 0): 0xff2020, (1003, 0): 0x203080, (1004, 0): 0xff9000,
          (1005, 0): 0x4060ff, (1006, 0): 0x30a040}
for props in view.each_layer():
    key = (props.source_layer, props.source_datatype)
    props.visible = key in colors
    if key in colors:
        props.fill_color = colors[key]
        props.frame_color = colors[key]
        props.dither_pattern = 0

view.set_config("ghost-cells-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 770)
print(f"picture_cells: {count} cells highlighted in {png_path}")
