import os
import re
import sys

import klayout.db as pya

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
macros = ["RM_IHPSG13_1P_1024x64_c2_bm_bist"]

# LAYER MAP AND VIEWS
# The LEF files are named by absolute path. The kit's technology file lists none,
# and KLayout would look for them beside the DEF, which drops the vias silently.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(sram, "lef", macro + ".lef") for macro in macros]

layout = pya.Layout()
layout.read(def_file, options)
top_name = layout.top_cell().name

# CELL LAYOUTS
# The LEF abstracts are emptied and replaced by the cells' own GDS. Vias made from
# the DEF keep their shapes.
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
for macro in macros:
    layout.read(os.path.join(sram, "gds", macro + ".gds"))

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

# The SRAM layouts hold a few empty placeholder cells of their own.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = []
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append("cell %s has no layout" % cell.name)
    if cell.name != top_name and cell.parent_cells() == 0:
        errors.append("cell %s is not placed in %s" % (cell.name, top_name))
if errors:
    sys.exit("\n".join(errors))

save = pya.SaveLayoutOptions()
save.format = "GDS2"
result.write(gds_file + ".tmp", save)
os.replace(gds_file + ".tmp", gds_file)
print("wrote %s, top cell %s, %d cells" % (gds_file, top_name, result.cells()))
