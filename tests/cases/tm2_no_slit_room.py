#!/usr/bin/env python3
"""Bad input for the top's fill step: a merged top GDS whose TopMetal2 plates wider than 30 um are covered
by TopVia2, so that no slit can keep 1 um off the vias and the fill step must refuse the layout."""

import sys

import pya

top_name, source, target = sys.argv[1:4]
layout = pya.Layout()
layout.read(source)
top = layout.cell(top_name)
half = int(round(15.0 / layout.dbu))
tm2 = pya.Region(top.begin_shapes_rec(layout.layer(134, 0)))
tm2.remove_properties()
plates = tm2.merged().sized(-half).sized(half)
if plates.is_empty():
    sys.exit("tm2_no_slit_room: the layout has no TopMetal2 wider than 30 um to cover")
top.shapes(layout.layer(133, 0)).insert(plates)
layout.write(target)
print(f"tm2_no_slit_room: {plates.count()} plates covered by TopVia2 in {target}")
