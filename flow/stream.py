import os
import sys

import klayout.db as db

# ARGUMENTS
def_path, gds_path, top_name = sys.argv[1], sys.argv[2], sys.argv[3]
lef_paths = [path for path in sys.argv[4:] if path.endswith(".lef")]
gds_paths = [path for path in sys.argv[4:] if path.endswith(".gds")]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# READ THE DEF
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in lef_paths]
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(top_name)

# Cells drawn from LEF are emptied, so that only their GDS remains. Vias made
# from the DEF are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# MERGE
# A partition's GDS repeats the kit's cells under their own names, so a later copy
# of a cell replaces the earlier one rather than adding its shapes twice.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_paths:
    if not os.path.isfile(path):
        sys.exit(f"missing GDS {path}")
    layout.read(path, merge)

# CHECK
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top_name).copy_tree(layout.cell(top_name))
# The kit ships the SRAMs' bit-cell kit as empty cells.
empty = [cell.name for cell in result.each_cell()
         if cell.is_empty() and cell.name != top_name and not cell.name.startswith("RM_IHPSG13_1P_BITKIT_16x2_")]
if empty:
    sys.exit(f"cells without layout: {' '.join(sorted(empty))}")
orphans = [cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0]
if orphans:
    sys.exit(f"orphan cells: {' '.join(sorted(orphans))}")

result.write(gds_path)
print(f"wrote {gds_path} with {result.cells()} cells")
