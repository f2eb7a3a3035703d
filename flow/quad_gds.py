# Partition GDS

import os
import sys

import pya

design = os.environ["DESIGN_NAME"]
layout_def = os.environ["LAYOUT_DEF"]
output = os.environ["LAYOUT_GDS"]

# Read the DEF with the kit's layer map, naming every LEF by its full path
# The LEF paths in the technology file count from the DEF's folder, and a missing LEF only warns, so
# the vias would be lost without a word.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["LAYER_MAP"]
config.lef_files = os.environ["LEF_FILES"].split()
config.read_lef_with_def = False
config.dbu = 0.001
layout = pya.Layout()
layout.read(layout_def, options)
print(f"gds: read {layout_def}, {layout.cells()} cells")

# Put the cells' and SRAMs' own layouts in place of their LEF views
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ["GDS_FILES"].split():
    layout.read(gds, merge)
    print(f"gds: merged {gds}")

# Keep only the design's cell tree
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in the layout")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Refuse a cell that has no shapes, apart from the SRAMs' empty placeholders
empty = [cell.name for cell in (layout.cell(index) for index in top.called_cells())
         if cell.bbox().empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    sys.exit(f"gds: cells without a layout: {', '.join(sorted(empty)[:10])}")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
print(f"gds: wrote {output}, {len(list(top.called_cells()))} cells below {design}")
