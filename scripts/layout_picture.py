# Draws the macros, the standard cells, the spare groups and the pins of a DEF as a PNG.
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE.def -rd png=FILE.png
import os
import sys

import klayout.db as db
import klayout.lay as lay


# KLayout ends with status 0 when SystemExit carries a message, so a failure
# prints its own line and exits with a number.
def fail(message):
    print(f"layout_picture: FAIL: {message}", flush=True)
    sys.exit(1)


def_path = globals().get("def")
png_path = globals().get("png")
if not def_path or not png_path:
    fail("give -rd def=FILE -rd png=FILE")
if not os.environ.get("FLOW_HOME"):
    fail("set FLOW_HOME")
if not os.path.isfile(def_path):
    fail(f"{def_path} is missing")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
lefs = [
    os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef"),
    os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
    os.path.abspath("build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
]
for path in lefs:
    if not os.path.exists(path):
        fail(f"missing {path}")

# READ
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.instance_property_name = "name"
source = db.Layout()
try:
    source.read(def_path, options)
except RuntimeError as error:
    fail(f"{def_path} is not readable: {error}")
top = source.top_cell()
if top is None:
    fail(f"{def_path} holds no design")

# CELL SIZES
# The LEF reader gives cells without geometry here, so the outline of each
# instance is built from the SIZE of its LEF macro.
sizes = {}
for path in lefs[1:]:
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))

# DRAW
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("acq")
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
cell_layer = picture.layer(3, 0)
spare_layer = picture.layer(4, 0)
canvas.shapes(die_layer).insert(top.bbox())
counts = {"macros": 0, "cells": 0}
spare_groups = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans)
    box = box.to_itype(picture.dbu)
    if name.startswith("sky130_sram"):
        canvas.shapes(macro_layer).insert(box)
        counts["macros"] += 1
    elif not name.startswith("sky130_fd_sc_hd__") or "tapvpwrvgnd" in name or "fill" in name or "decap" in name:
        continue
    else:
        canvas.shapes(cell_layer).insert(box)
        counts["cells"] += 1
    instance_name = str(instance.property("name") or "")
    if instance_name.startswith("spare_g"):
        group = instance_name.split("_")[1]
        spare_groups[group] = spare_groups.get(group, db.Box()) + box

# A spare group is a few um across, under one pixel, so it is drawn as a
# 24 um square around its cells' centre.
marker = round(12 / picture.dbu)
for group_box in spare_groups.values():
    centre = group_box.center()
    canvas.shapes(spare_layer).insert(db.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))
if counts["macros"] == 0 or counts["cells"] == 0:
    fail(f"{def_path} holds {counts['macros']} macros and {counts['cells']} cells")

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(picture, False)
view.max_hier()
style = {(1, 0): (0x000000, 1), (2, 0): (0x5a78b4, 0), (3, 0): (0xd05030, 0), (4, 0): (0x10a040, 0)}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = picture.get_info(node.layer_index())
    colour, pattern = style.get((info.layer, info.datatype), (0x808080, 1))
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    iterator.next()
view.zoom_fit()
try:
    view.save_image(png_path, 800, 640)
except RuntimeError as error:
    fail(f"{png_path} not written: {error}")
print(f"layout_picture: {png_path}: {counts['macros']} macros, {counts['cells']} cells, {len(spare_groups)} spare groups")
