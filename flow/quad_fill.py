# Partition metal and device fill

import os
import re

import pya

design = os.environ["DESIGN_NAME"]
settings = {}
with open("flow/settings.tcl") as handle:
    for line in handle:
        match = re.match(r"\s*set\s+::env\((\w+)\)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
layout = pya.Layout()
layout.read(os.environ["LAYOUT_GDS"])
top = layout.cell(design)
frame = pya.Region(top.bbox())
um = layout.dbu


def shapes(layer, datatype):
    region = pya.Region()
    region.insert(top.begin_shapes_rec(layout.layer(layer, datatype)))
    return region


def grown(region, distance):
    return region.sized(int(round(distance / um)))


# Collect the placed cells' outlines
# Device fill stays off every cell, and the lower metals' fill off every SRAM.
cells = pya.Region()
srams = pya.Region()
for instance in top.each_inst():
    box = instance.bbox()
    cells.insert(box)
    if instance.cell.name.startswith("RM_IHPSG13"):
        srams.insert(box)
cells.merge()

# Keep fill off the die edge, where the top's wires meet the pins
inside = grown(frame, -float(settings["FILL_EDGE"]))


def fill(layer, size, space, keep_out):
    """Fill the free area with squares or bars of one size and pitch, as shapes of the top cell."""
    pattern = layout.create_cell(f"fill_{layer}")
    width, height = (int(round(value / um)) for value in size)
    pattern.shapes(layout.layer(layer, 22)).insert(pya.Box(0, 0, width, height))
    free = inside - keep_out
    holder = layout.create_cell(f"fill_{layer}_holder")
    step_x = pya.Vector(width + int(round(space[0] / um)), 0)
    step_y = pya.Vector(0, height + int(round(space[1] / um)))
    holder.fill_region(free, pattern.cell_index(), pattern.bbox(), step_x, step_y, frame.bbox().p1, None, pya.Vector(), None)
    added = pya.Region()
    added.insert(holder.begin_shapes_rec(layout.layer(layer, 22)))
    top.shapes(layout.layer(layer, 22)).insert(added)
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(pattern.cell_index())
    return added


# Fill Activ, then GatPoly, outside the cells
# Cell outlines grown by 1.5 um cover the rules' distances to GatPoly, contacts, wells and transistors.
activ = fill(1, (3.4, 3.4), (1.6, 1.6), grown(cells, 1.5) + shapes(1, 23))
gatpoly = fill(5, (5.0, 1.4), (5.0, 1.1), grown(cells, 1.5) + grown(activ, 1.1) + shapes(5, 23))

# Fill the metals with large squares, then smaller ones in what is left
# Fill keeps a wider distance from drawn metal than the rules ask, to keep coupling low. The squares stay at
# the filler rules' least width of 1 um, and the partition's Metal2 must reach about 29% for the die's
# global 35%, since the top's own area holds only a third of the die.
clearance = float(settings["FILL_METAL_CLEARANCE"])
spacing = float(settings["FILL_METAL_SPACING"])
for layer, lower in ((8, True), (10, True), (30, True), (50, True), (67, False)):
    keep_out = grown(shapes(layer, 0) + shapes(layer, 2), clearance) + shapes(layer, 23) + grown(shapes(26, 0), 1.0)
    if layer == 8:
        keep_out += grown(cells, clearance)
    elif lower:
        keep_out += grown(srams, clearance)
    for size in (3.5, 2.0, 1.0):
        keep_out += grown(fill(layer, (size, size), (spacing, spacing), keep_out), spacing)
fill(126, (5.0, 10.0), (3.05, 3.05), grown(shapes(126, 0) + shapes(126, 2), 3.0) + shapes(126, 23) + grown(shapes(26, 0), 4.9))

# Report the density of each filled layer over the die
area = frame.area()
for name, layer in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                    ("Metal5", 67), ("TopMetal1", 126)):
    drawn = (shapes(layer, 0) + shapes(layer, 22)).merged()
    print(f"fill: {name} density {100.0 * drawn.area() / area:.1f}%")

# Write no time stamps, so that the same layout always gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["FILLED_GDS"], options)
print(f"fill: wrote {os.environ['FILLED_GDS']}")
