# Top GDS, merged with the partitions and the kit's cells

import os
import sys

import pya

design = os.environ["DESIGN_NAME"]
partition = os.environ["PARTITION_NAME"]

# Stream the DEF with the kit's layer map, each LEF named by its full path
# A LEF that the reader cannot find only warns, and the vias and pins drawn from it would be lost.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.environ["LAYER_MAP"]
lefdef.lef_files = os.environ["LEF_FILES"].split()
lefdef.read_lef_with_def = False
lefdef.dbu = 0.001
layout = pya.Layout()
layout.read(os.environ["LAYOUT_DEF"], options)
print(f"gds: read {os.environ['LAYOUT_DEF']}, {layout.cells()} cells")

# Put the layouts of the kit's cells, the SRAMs and the partition in place of their LEF views
# The partition's GDS brings its own copies of the kit's cells, which are the same as the kit's.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in os.environ["GDS_FILES"].split():
    if not os.path.exists(gds):
        sys.exit(f"gds: {gds} is missing")
    layout.read(gds, merge)
    print(f"gds: merged {gds}")

# Keep only the top's cell tree
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in the layout")
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Refuse a partition that is still its abstract
# An abstract holds only pins and obstructions (datatype 4), with no device layer at all.
quad = layout.cell(partition)
if quad is None:
    sys.exit(f"gds: no cell {partition} below {design}")
activ = pya.Region(quad.begin_shapes_rec(layout.layer(1, 0)))
if activ.is_empty():
    sys.exit(f"gds: {partition} has no Activ, so its GDS was not merged")

# Refuse an empty cell, apart from the SRAMs' empty placeholders
empty = [cell.name for cell in (layout.cell(index) for index in top.called_cells())
         if cell.bbox().empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    sys.exit(f"gds: cells without a layout: {', '.join(sorted(empty)[:10])}")

# Write no date into the headers, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["LAYOUT_GDS"], options)
print(f"gds: wrote {os.environ['LAYOUT_GDS']}, {len(list(top.called_cells()))} cells below {design}")
