# Top metal fill by the kit's filler rules, and slits in TopMetal2 wider than the slit rule allows
#
# Runs on the GDS that flow/top_fill.py filled. That step's Metal1 to Metal5 fill ends in 0.6 and 0.45 um
# squares, under the filler rules' least width of 1 um, and its passes can set squares closer than their
# 0.42 um spacing; this step takes that fill out and fills those layers again. The step also cuts slits into
# the TopMetal2 supply taps, which are 32 um wide against the 30 um that the kit allows without a slit.
# Activ, GatPoly, TopMetal1 and TopMetal2 fill stay as flow/top_fill.py laid them.

import math
import os
import sys

import pya

design = os.environ["DESIGN_NAME"]
partition = os.environ["PARTITION_NAME"]
layout = pya.Layout()
layout.read(os.environ["LAYOUT_GDS"])
top = layout.cell(design)
if top is None:
    sys.exit(f"fill_rules: the layout has no cell {design}")
um = layout.dbu


def flat(iterator):
    """Copy the shapes of an iterator without their net properties, which would keep them from merging."""
    region = pya.Region()
    region.insert(iterator)
    region.remove_properties()
    return region


def dbu(value):
    return int(round(value / um))


def grown(region, distance):
    return region.sized(dbu(distance))


def drawn(layer, datatype, inside_partitions):
    """Return a layer's shapes of the top, with or without those inside the partitions."""
    iterator = top.begin_shapes_rec(layout.layer(layer, datatype))
    if not inside_partitions:
        iterator.unselect_cells(partition)
    return flat(iterator)


# Read the die from the DEF's outline and the partitions' places from their instances
outline = flat(top.begin_shapes_rec(layout.layer(189, 4)))
if outline.is_empty():
    sys.exit("fill_rules: the layout has no die outline (189/4)")
die = pya.Region(outline.bbox())
quads = pya.Region()
for instance in top.each_inst():
    if instance.cell.name == partition:
        quads.insert(instance.bbox())
if quads.count() != 4:
    sys.exit(f"fill_rules: expected 4 instances of {partition}, found {quads.count()}")
own = die - quads
own_inside = grown(die, -float(os.environ["FILL_EDGE"])) & own

# Fill Metal1 to Metal5 in the top's own area with tiles cut to the free room
# The free room is cut by a grid of 5 um tiles 0.45 um apart, 5 um being the kit's largest filler, and each
# piece is opened by a 1 um square, which leaves no part narrower than the filler rules' least width. A piece
# that still breaks the filler rules' width or spacing, where the opening split a neck of the free room, is
# left out whole. The fill keeps the released step's distances: 0.45 um from drawn metal, more than the
# rule's 0.42 um, to keep the coupling onto signal wires low, and 1 um from the partitions' edges, where their
# pins and edge wires stand. Metal2 sets the fill: the partitions reach only about 27% on it, against the
# kit's global 35%.
clearance = float(os.environ["FILL_METAL_CLEARANCE"])
tile, tile_gap, least_width, least_space = 5.0, 0.45, 1.0, 0.42
tiles = pya.Region()
pitch = dbu(tile + tile_gap)
origin = die.bbox().p1
for column in range(die.bbox().width() // pitch + 1):
    for row in range(die.bbox().height() // pitch + 1):
        corner = origin + pya.Vector(column * pitch, row * pitch)
        tiles.insert(pya.Box(corner, corner + pya.Vector(dbu(tile), dbu(tile))))
metal_area = (own_inside - grown(quads, 1.0)) & tiles
for layer in (8, 10, 30, 50, 67):
    top.shapes(layout.layer(layer, 22)).clear()
    keep_out = grown(drawn(layer, 0, False) + drawn(layer, 2, False), clearance) + drawn(layer, 23, False)
    pieces = (metal_area - keep_out).merged()
    pieces = grown(grown(pieces, -least_width / 2), least_width / 2)
    faults = pieces.width_check(dbu(least_width)).polygons() + pieces.space_check(dbu(least_space)).polygons()
    dropped = pieces.interacting(faults)
    pieces -= dropped
    left = pieces.width_check(dbu(least_width)).count() + pieces.space_check(dbu(least_space)).count()
    if left:
        sys.exit(f"fill_rules: layer {layer} fill keeps {left} width or spacing faults")
    top.shapes(layout.layer(layer, 22)).insert(pieces)
    print(f"fill_rules: layer {layer}, {pieces.count()} pieces, {dropped.count()} left out")

# Cut slits into TopMetal2 wherever it is wider than the kit's 30 um without a slit: the supply taps at the
# die edge. Slits are 3 um wide and at most 19 um long, run along the tap, keep 1 um inside the metal and 1 um
# off TopVia2, and leave at most 12 um of metal between them, so no 30 um square of metal is left.
slit_width, slit_length, slit_metal, slit_row_gap = 3.0, 19.0, 12.0, 2.0


def opened(region, width):
    """Return the parts of a region that a square of the width fits in."""
    return grown(grown(region, -width / 2), width / 2)


def on_grid(value):
    return value // 5 * 5


tm2 = drawn(134, 0, True).merged()
wide = opened(tm2, 30.0)
slits = pya.Region()
if not wide.is_empty():
    room = grown(tm2, -1.0) - grown(drawn(133, 0, True), 1.0) - drawn(99, 0, True) - drawn(41, 0, True)
    zones = opened(room & wide, slit_width)
    for zone in zones.each():
        if not zone.is_box():
            sys.exit(f"fill_rules: the room for TopMetal2 slits at {zone.bbox().to_dtype(um)} um is not a rectangle")
        box = zone.bbox()
        columns = max(1, math.ceil((box.width() - dbu(slit_metal)) / dbu(slit_width + slit_metal)))
        rows = max(1, math.ceil((box.height() + dbu(slit_row_gap)) / dbu(slit_length + slit_row_gap)))
        gap = on_grid((box.width() - columns * dbu(slit_width)) // (columns + 1))
        length = on_grid((box.height() - (rows - 1) * dbu(slit_row_gap)) // rows)
        for column in range(columns):
            x = box.left + gap + column * (gap + dbu(slit_width))
            for row in range(rows):
                y = box.bottom + row * (length + dbu(slit_row_gap))
                slits.insert(pya.Box(x, y, x + dbu(slit_width), y + length))
    top.shapes(layout.layer(134, 24)).insert(slits)
left = opened(tm2 - slits, 30.0)
if not left.is_empty():
    sys.exit(f"fill_rules: TopMetal2 stays wider than 30 um without a slit at {left.bbox().to_dtype(um)} um")
print(f"fill_rules: {slits.count()} TopMetal2 slits in {wide.count()} plates over 30 um wide")

# Report the metal layers' density over the die and over the top's own area
for name, layer in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    metal = (drawn(layer, 0, True) + drawn(layer, 22, True)).merged()
    print(f"fill_rules: {name} density {100.0 * (metal & own).area() / own.area():.1f}% of the top's own area, "
          f"{100.0 * metal.area() / die.area():.1f}% of the die")

# Write no date into the headers, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["FILLED_GDS"], options)
print(f"fill_rules: wrote {os.environ['FILLED_GDS']}")
