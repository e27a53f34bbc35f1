# Layout picture of a level: klayout -zz -r flow/picture.py, with LEVEL, OUT, DEF and PICTURE set
import glob
import os

import klayout.db as db
import klayout.lay as lay

out = os.environ["OUT"]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
lefs += sorted(glob.glob(kit + "/sg13g2_sram/lef/*.lef"))
lefs += sorted(os.path.abspath(path) for path in glob.glob(os.path.dirname(out) + "/*/views/*.lef"))

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
index = view.load_layout(os.environ.get("DEF", out + "/placed.def"), options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell

# Library cells carry only their names here, so each instance is drawn as a box of its own
cells = layout.layer(db.LayerInfo(1000, 0, "cells"))
macros = layout.layer(db.LayerInfo(1001, 0, "macros"))
for inst in top.each_inst():
    box = inst.bbox()
    if inst.cell.name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    if not box.empty():
        top.shapes(macros if box.height() > 20000 else cells).insert(box)
view.add_missing_layers()

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

styles = {"cells": ("#d6d6d6", 0), "macros": ("#ffe082", 0), "Metal2": ("#b0bec5", 1), "Metal3": ("#90caf9", 1),
          "Metal4": ("#a5d6a7", 1), "Metal4.PIN": ("#2e7d32", 0), "Metal5": ("#c62828", 0),
          "TopMetal1": ("#1565c0", 0), "TopMetal2": ("#6a1b9a", 0)}
for layer in view.each_layer():
    name = (layer.source_name or layer.name or "").split("@")[0].strip()
    style = styles.get(name)
    layer.visible = style is not None
    if style:
        layer.fill_color = layer.frame_color = int(style[0][1:], 16)
        layer.dither_pattern = style[1]

bbox = top.dbbox()
width = 800
height = max(100, int(width * bbox.height() / bbox.width()))
view.resize(width, height)
view.zoom_box(bbox)
view.save_image(os.environ["PICTURE"], width, height)
