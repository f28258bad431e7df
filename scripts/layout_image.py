#!/usr/bin/env python3
# ----------------------------------------------------------------------
# layout_image.py  PNG of a DEF for run records
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--cells", action="store_true", help="draw cell outlines instead of the grid")
parser.add_argument("--bumps", help="floorplan settings.tcl with the bump sites")
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

# Kit views, read in place
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
if arguments.cells:
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "CELL_OUTLINE (200/0)"
    options.lefdef_config.produce_special_routing = False

layout = db.Layout()
layout.read(arguments.def_file, options)

# Bump pads, 16 um squares
if arguments.bumps:
    text = open(arguments.bumps).read()
    top = layout.top_cell()
    for net, x, y in re.findall(r"\{(VDD|VSS) ([0-9.]+) ([0-9.]+)\}", text):
        layer = layout.layer(db.LayerInfo(300 if net == "VDD" else 301, 0, "BUMP_" + net))
        top.shapes(layer).insert(db.DBox(float(x) - 8, float(y) - 8, float(x) + 8, float(y) + 8))

# Layer colours
if arguments.cells:
    style = {"CELL_OUTLINE": "#4070d0", "OUTLINE": "#000000", "M4.PIN": "#000000"}
else:
    style = {"BUMP_VDD": "#ff00ff", "BUMP_VSS": "#00a0ff", "M4": "#a0a0a0", "M7": "#00b000",
             "M8": "#3060ff", "M9": "#e00000", "OUTLINE": "#000000", "M4.PIN": "#000000"}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for name, colour in style.items():
    for info in layout.layer_infos():
        if (info.name or "") != name:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.frame_color = int(colour[1:], 16)
        node.fill_color = int(colour[1:], 16)
        node.transparent = True
        node.dither_pattern = 1
        if name.startswith("BUMP"):
            node.width = 4
            node.dither_pattern = 5
        view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
height = int(arguments.width * 1150 / 1800)
view.save_image(arguments.png, arguments.width, height)
