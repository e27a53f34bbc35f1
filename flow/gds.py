# GDS of a routed level: klayout -zz -r flow/gds.py, with LEVEL, OUT and BLOCK_GDS set
# The DEF is read with the platform's .lyt and layer map. Every cell that the DEF names is then filled from
# its own GDS: the standard cells, the SRAMs (the platform's copy first, as sign-off takes it) and the
# hardened blocks' final GDS.
import os
import re

import klayout.db as db

level = os.environ["LEVEL"]
out = os.environ["OUT"]
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
block_gds = os.environ.get("BLOCK_GDS", "").split()
def_path = out + "/final.def"

# Masters in the DEF, for their LEF and GDS
with open(def_path) as handle:
    text = handle.read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
masters = set(re.findall(r"^\s*- \S+ (\S+)", components, re.M))


def first(*paths):
    return next((path for path in paths if os.path.exists(path)), None)


lefs = [platform + "/lef/sg13g2_tech.lef", platform + "/lef/sg13g2_stdcell.lef"]
gds = [platform + "/gds/sg13g2_stdcell.gds"]
for master in sorted(masters):
    if master.startswith("RM_IHPSG13_"):
        lefs.append(first(f"{platform}/lef/{master}.lef", f"{kit}/sg13g2_sram/lef/{master}.lef"))
        gds.append(first(f"{platform}/gds/{master}.gds", f"{kit}/sg13g2_sram/gds/{master}.gds"))
for path in block_gds:
    name = os.path.basename(os.path.dirname(path))
    lefs.append(os.path.join(os.path.dirname(path), "views", name + ".lef"))
    gds.insert(0, path)
if None in lefs or None in gds:
    print("gds: a macro has no LEF or GDS")
    raise SystemExit(1)

technology = db.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(level)

# Cells from the LEFs keep only their outlines: clear them, keeping the vias that the DEF made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill each from its GDS, replacing a cell of the same name, so that no shape is doubled
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds:
    print(f"gds: reading {path}")
    layout.read(path, merge)

# Only what the top cell holds
print("gds: copying the top cell")
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(level).copy_tree(layout.cell(level))
# The SRAMs' bit-cell kits hold a few cells that are empty by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in final.each_cell()
         if cell.is_empty() and not cell.name.startswith("VIA_") and not allowed_empty.match(cell.name)]
orphans = [cell.name for cell in final.each_cell() if cell.name != level and cell.parent_cells() == 0]
if empty or orphans:
    print(f"gds: empty cells {empty[:10]}, orphan cells {orphans[:10]}")
    raise SystemExit(1)
# Without timestamps, so that the same database always gives the same file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
final.write(out + "/final.gds", save)
print(f"gds: {out}/final.gds with {final.cells()} cells")
