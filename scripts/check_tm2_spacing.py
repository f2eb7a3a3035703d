#!/usr/bin/env python3
"""TopMetal2 wide-line spacing check"""

import argparse
import sys

import pya

WIDE_UM = 5.0
GAP_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 20.0


def fail(message):
    print(f"tm2: FAIL, {message}")
    sys.exit(2)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

# Read the layout and the drawn and filled TopMetal2
layout = pya.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
metal = pya.Region()
for datatype in (0, 22):
    index = layout.find_layer(134, datatype)
    if index is not None:
        metal.insert(top.begin_shapes_rec(index))
metal.remove_properties()
metal.merge()
if metal.is_empty():
    fail(f"{args.top} has no TopMetal2")
um = layout.dbu
print(f"tm2: {metal.count()} TopMetal2 shapes in {args.top}")


def dbu(value):
    return int(round(value / um))


# Find the parts of each shape wider than 5 um
# An opening by just over half the width keeps exactly the parts that are wider.
half = dbu(WIDE_UM / 2) + 1
shapes = list(metal.each())
wide_count = 0
narrowest = None
faults = []
for index, polygon in enumerate(shapes):
    own = pya.Region(polygon)
    wide = own.sized(-half).sized(half) & own
    if wide.is_empty():
        continue
    wide_count += 1
    others = pya.Region()
    for other_index, other in enumerate(shapes):
        if other_index != index and other.bbox().enlarged(dbu(SEARCH_UM), dbu(SEARCH_UM)).overlaps(polygon.bbox()):
            others.insert(other)
    if others.is_empty():
        continue

    # Measure each gap to another shape where the two run side by side for more than 50 um
    pairs = wide.separation_check(others, dbu(SEARCH_UM), False, pya.Metrics.Projection, None, dbu(RUN_UM) + 1)
    for pair in pairs.each():
        gap = pair.distance() * um
        if narrowest is None or gap < narrowest:
            narrowest = gap
        if gap < GAP_UM:
            box = pair.bbox()
            faults.append((gap, box.left * um, box.bottom * um, box.right * um, box.top * um))

print(f"tm2: {wide_count} shapes wider than {WIDE_UM:.1f} um")
if wide_count == 0:
    fail("no TopMetal2 line is wider than 5 um, which no grid of this design gives")
for gap, x0, y0, x1, y1 in sorted(faults)[:20]:
    print(f"tm2: gap of {gap:.2f} um over a run of more than {RUN_UM:.0f} um at ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
if faults:
    print(f"tm2: FAIL, {len(faults)} gaps under {GAP_UM:.1f} um beside wide TopMetal2")
    sys.exit(1)
if narrowest is None:
    print(f"tm2: PASS, no wide line runs beside another for more than {RUN_UM:.0f} um within {SEARCH_UM:.0f} um")
else:
    print(f"tm2: PASS, narrowest gap beside wide TopMetal2 {narrowest:.2f} um, margin {narrowest - GAP_UM:.2f} um")
