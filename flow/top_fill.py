# Top metal and device fill

import os
import sys

import pya

design = os.environ["DESIGN_NAME"]
partition = os.environ["PARTITION_NAME"]
layout = pya.Layout()
layout.read(os.environ["LAYOUT_GDS"])
top = layout.cell(design)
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


# Read the die from the DEF's outline and the partitions' places from their instances
outline = flat(top.begin_shapes_rec(layout.layer(189, 4)))
if outline.is_empty():
    sys.exit("fill: the layout has no die outline (189/4)")
die = pya.Region(outline.bbox())
quads = pya.Region()
cells = pya.Region()
for instance in top.each_inst():
    cells.insert(instance.bbox())
    if instance.cell.name == partition:
        quads.insert(instance.bbox())
cells.merge()
if quads.count() != 4:
    sys.exit(f"fill: expected 4 instances of {partition}, found {quads.count()}")
own = die - quads
print(f"fill: die {die.bbox().width() * um:.2f} x {die.bbox().height() * um:.2f} um, "
      f"own area {own.area() * um * um / 1e6:.3f} mm2")


def drawn(layer, datatype, inside_partitions):
    """Return a layer's shapes of the top, with or without those inside the partitions."""
    iterator = top.begin_shapes_rec(layout.layer(layer, datatype))
    if not inside_partitions:
        iterator.unselect_cells(partition)
    return flat(iterator)


def fill(layer, size, space, area, keep_out):
    """Fill the area less the keep-out with boxes of one size and pitch, as shapes of the top cell."""
    width, height = dbu(size[0]), dbu(size[1])
    pattern = layout.create_cell(f"fill_pattern_{layer}")
    pattern.shapes(layout.layer(layer, 22)).insert(pya.Box(0, 0, width, height))
    holder = layout.create_cell(f"fill_holder_{layer}")
    step_x = pya.Vector(width + dbu(space[0]), 0)
    step_y = pya.Vector(0, height + dbu(space[1]))
    # The pattern's origin moves from pass to pass, so narrow channels between wires are filled too
    margin = pya.Vector(step_x.x - width, step_y.y - height)
    holder.fill_region_multi(area - keep_out, pattern.cell_index(), pattern.bbox(), step_x, step_y, margin, None, pya.Box())
    added = flat(holder.begin_shapes_rec(layout.layer(layer, 22)))
    top.shapes(layout.layer(layer, 22)).insert(added)
    layout.delete_cell(holder.cell_index())
    layout.delete_cell(pattern.cell_index())
    return added


# Keep fill a little off the die edge, where the pins stand
inside = grown(die, -float(os.environ["FILL_EDGE"]))
own_inside = inside & own

# Fill Activ, then GatPoly, in the top's own area outside every cell
# Cell outlines grown by 1.5 um keep the fill clear of the cells' wells, poly, contacts and transistors.
cell_keep_out = grown(cells, 1.5)
activ = fill(1, (3.4, 3.4), (1.6, 1.6), own_inside, cell_keep_out + drawn(1, 23, False))
fill(5, (5.0, 1.4), (5.0, 1.1), own_inside, cell_keep_out + grown(activ, 1.1) + drawn(5, 23, False))

# Fill Metal1 to Metal5 in the top's own area, large squares first and smaller ones in what is left
# The partitions' own shapes are left out of the keep-out, to keep the regions small, so the metal fill
# stays 1 um clear of their edges, where their pins and edge wires stand.
# The fill keeps more than the rule's 0.42 um from drawn metal, to keep the coupling onto signal wires low.
# Metal2 needs the densest fill: the partitions reach only about 27% on it, against the kit's global 35%.
clearance = float(os.environ["FILL_METAL_CLEARANCE"])
for layer in (8, 10, 30, 50, 67):
    keep_out = grown(drawn(layer, 0, False) + drawn(layer, 2, False), clearance) + drawn(layer, 23, False)
    for size in (5.0, 2.0, 1.0, 0.6, 0.45):
        keep_out += grown(fill(layer, (size, size), (0.45, 0.45), own_inside - grown(quads, 1.0), keep_out), 0.45)

# Fill TopMetal1 in the top's own area
keep_out = grown(drawn(126, 0, False) + drawn(126, 2, False), 3.1) + drawn(126, 23, False)
fill(126, (5.0, 10.0), (3.1, 3.1), own_inside - grown(quads, 3.1), keep_out)

# Fill TopMetal2 over the whole die, the partitions included, up to the density cap
# The trunks already cover about 60% of the die, so the fill is thinned to stay under the kit's 70%.
trunks = drawn(134, 0, True) + drawn(134, 2, True)
tm2_fill = fill(134, (5.0, 10.0), (3.1, 3.1), inside, grown(trunks, 3.1) + drawn(134, 23, True))
cap = float(os.environ["FILL_TM2_CAP"]) / 100.0
room = cap * die.area() - trunks.merged().area()
if tm2_fill.area() > room:
    ratio = max(0.0, room / tm2_fill.area())
    kept = pya.Region()
    for index, polygon in enumerate(tm2_fill.each()):
        if int((index + 1) * ratio) > int(index * ratio):
            kept.insert(polygon)
    shapes = top.shapes(layout.layer(134, 22))
    shapes.clear()
    shapes.insert(kept)
    print(f"fill: TopMetal2 fill thinned to {kept.count()} of {tm2_fill.count()} boxes")

# Mark the die as the chip's boundary, over which the density rules are judged
top.shapes(layout.layer(189, 0)).insert(die.bbox())

# Report each layer's density over the die and over the top's own area
for name, layer in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                    ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    mine = (drawn(layer, 0, False) + drawn(layer, 22, False)).merged() & own
    print(f"fill: {name} density {100.0 * mine.area() / own.area():.1f}% of the top's own area")
tm2 = (drawn(134, 0, True) + drawn(134, 22, True)).merged()
print(f"fill: TopMetal2 density {100.0 * tm2.area() / die.area():.1f}% of the die")

# Write no date into the headers, so that a rebuild gives the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.environ["FILLED_GDS"], options)
print(f"fill: wrote {os.environ['FILLED_GDS']}")
