# Layout picture of a level: klayout -zz -r flow/picture.py, with LEVEL, OUT, DEF and PICTURE set
# With MARK set to an ECO's change list, the cells that it added are drawn in red and the picture shows only
# the regions around them, side by side.
import glob
import os
import re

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
decap = layout.layer(db.LayerInfo(1003, 0, "decap"))
for inst in top.each_inst():
    box = inst.bbox()
    if inst.cell.name.startswith("sg13g2_fill") or box.empty():
        continue
    if inst.cell.name.startswith("sg13g2_decap"):
        top.shapes(decap).insert(box)
    else:
        top.shapes(macros if box.height() > 20000 else cells).insert(box)

# Added cells of an ECO, grouped into regions where they lie within 100 um of each other
regions = []
if os.environ.get("MARK"):
    with open(os.environ["MARK"]) as handle:
        lines = handle.read().split("# Cells removed")[0].splitlines()
    added = {line.split()[0].replace("\\", "") for line in lines if line and not line.startswith("#")}
    marked = layout.layer(db.LayerInfo(1002, 0, "marked"))
    reach = 100 * round(1 / layout.dbu)
    with open(os.environ.get("DEF", out + "/placed.def")) as handle:
        text = handle.read()
    components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)[^;]*?PLACED \( (-?\d+) (-?\d+) \)", components, re.M):
        if name.replace("\\", "") not in added:
            continue
        cell = layout.cell(master)
        box = cell.bbox().moved(int(x), int(y)) if cell else db.Box(int(x), int(y), int(x) + 1000, int(y) + 1000)
        top.shapes(marked).insert(box)
        near = [region for region in regions if region.enlarged(reach, reach).overlaps(box)]
        for region in near:
            regions.remove(region)
            box = box + region
        regions.append(box)
view.add_missing_layers()

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

styles = {"cells": ("#d6d6d6", 0), "decap": ("#c5e1a5", 0), "macros": ("#ffe082", 0), "marked": ("#e53935", 0), "Metal2": ("#b0bec5", 1),
          "Metal3": ("#90caf9", 1), "Metal4": ("#a5d6a7", 1), "Metal4.PIN": ("#2e7d32", 0), "Metal5": ("#c62828", 0),
          "TopMetal1": ("#1565c0", 0), "TopMetal2": ("#6a1b9a", 0)}
for layer in view.each_layer():
    name = (layer.source_name or layer.name or "").split("@")[0].strip()
    style = styles.get(name)
    layer.visible = style is not None
    if style:
        layer.fill_color = layer.frame_color = int(style[0][1:], 16)
        layer.dither_pattern = style[1]

bbox = top.dbbox()
if regions:
    # Each region with a margin, clipped and set beside the last
    margin = 15 * round(1 / layout.dbu)
    scene = layout.create_cell("regions")
    offset = 0
    for region in sorted(regions, key=lambda box: box.left):
        region = region.enlarged(margin, margin)
        clip = layout.clip(top.cell_index(), region)
        scene.insert(db.CellInstArray(clip, db.Trans(offset - region.left, -region.bottom)))
        offset += region.width() + margin
    view.select_cell(scene.cell_index(), index)
    view.max_hier()
    bbox = scene.dbbox()
width = 800
height = max(100, int(width * bbox.height() / bbox.width()))
view.resize(width, height)
view.zoom_box(bbox)
view.save_image(os.environ["PICTURE"], width, height)
