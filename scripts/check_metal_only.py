#!/usr/bin/env python3
"""Metal-only difference of two GDS layouts"""

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")
PURPOSES = ("drawing", "pin", "filler", "text")


def fail(message):
    print(f"metal_only: FAIL, {message}")
    sys.exit(2)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--reference", required=True, help="GDS of the earlier revision")
parser.add_argument("--revised", required=True, help="GDS of the revision under check")
parser.add_argument("--top", required=True)
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for the layer names")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--diff-gds", help="GDS to write the differing shapes to")
args = parser.parse_args()
started = time.time()

# Name the kit's layers and pick those a metal-only change may touch
try:
    root = ElementTree.parse(args.layers).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read the layer names from {args.layers}: {error}")
names = {}
for entry in root.iter("properties"):
    name, source = entry.findtext("name"), entry.findtext("source")
    if name and source and "/" in source:
        layer, datatype = source.split("@")[0].split("/")
        names[(int(layer), int(datatype))] = name
by_name = {name: key for key, name in names.items()}
missing = [f"{metal}.drawing" for metal in METALS if f"{metal}.drawing" not in by_name]
if missing:
    fail(f"{args.layers} does not name {', '.join(missing)}")
allowed = {by_name[f"{metal}.{purpose}"] for metal in METALS for purpose in PURPOSES if f"{metal}.{purpose}" in by_name}
print(f"metal_only: {len(allowed)} metal and via layers may differ: "
      + ", ".join(f"{names[key]} {key[0]}/{key[1]}" for key in sorted(allowed)))


# Read both layouts
def read(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(args.top)
    if top is None:
        fail(f"{path} has no cell {args.top}")
    print(f"metal_only: read {path}, {layout.cells()} cells")
    return layout, top


reference, reference_top = read(args.reference)
revised, revised_top = read(args.revised)
if abs(reference.dbu - revised.dbu) > 1e-12:
    fail(f"the database units differ: {reference.dbu} and {revised.dbu} um")
um = reference.dbu
keys = set()
for layout in (reference, revised):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
print(f"metal_only: {len(keys)} layers in the two layouts, XOR in deep mode on {args.threads} threads")


# Collect a layer's texts flat, with their places
def texts(layout, top, key):
    index = layout.find_layer(*key)
    found = Counter()
    if index is None:
        return found
    shapes = top.begin_shapes_rec(index)
    shapes.shape_flags = pya.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# Sum up a layer's texts cell by cell, with the placements of the cells that hold texts
# Equal sums in both layouts mean equal flat texts, which spares the flat walk over millions of labels;
# unequal sums still go through the flat walk, which alone decides.
placements = {}


def text_sums(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return {}
    if id(layout) not in placements:
        placements[id(layout)] = {
            cell: [(instance.cell_index, (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb,
                                          str(instance.a), str(instance.b))) for instance in layout.cell(cell).each_inst()]
            for cell in layout.each_cell_bottom_up()}
    holding = set()
    sums = {}
    for cell in layout.each_cell_bottom_up():
        local = Counter((text.string, str(text.trans)) for text in
                        (shape.text for shape in layout.cell(cell).shapes(index).each(pya.Shapes.STexts)))
        placed = Counter(entry for child, entry in placements[id(layout)][cell] if child in holding)
        if local or placed:
            holding.add(cell)
            sums[layout.cell(cell).name] = (local, placed)
    return sums


# XOR every layer, shapes hierarchically and texts flat
store = pya.DeepShapeStore()
store.threads = args.threads
output = pya.Layout() if args.diff_gds else None
if output is not None:
    output.dbu = um
    output_top = output.create_cell(f"{args.top}_xor")
differing = []
for key in sorted(keys):
    layer_started = time.time()
    regions = []
    for layout, top in ((reference, reference_top), (revised, revised_top)):
        index = layout.find_layer(*key)
        regions.append(pya.Region(top.begin_shapes_rec(index), store) if index is not None else pya.Region())
    difference = regions[0] ^ regions[1]
    shapes = 0 if difference.is_empty() else difference.count()
    area = 0.0 if shapes == 0 else difference.area() * um * um
    before = after = Counter()
    if text_sums(reference, key) != text_sums(revised, key):
        before, after = texts(reference, reference_top, key), texts(revised, revised_top, key)
    text_changes = sum(((before - after) + (after - before)).values())
    name = names.get(key, "unnamed")
    if not shapes and not text_changes:
        print(f"metal_only: same     {key[0]}/{key[1]} {name}, {time.time() - layer_started:.0f} s")
    else:
        verdict = "metal or via, allowed" if key in allowed else "NOT a metal or via layer"
        print(f"metal_only: differs  {key[0]}/{key[1]} {name}: {shapes} shapes of {area:.3f} um2, "
              f"{text_changes} texts ({verdict}), {time.time() - layer_started:.0f} s")
        for string, x, y in list(((before - after) + (after - before)).keys())[:5]:
            print(f"metal_only:   text '{string}' at ({x * um:.3f}, {y * um:.3f})")
        differing.append(key)
        if output is not None and shapes:
            difference.insert_into(output, output_top.cell_index(), output.layer(*key))
if output is not None:
    output.write(args.diff_gds)
    print(f"metal_only: differing shapes written to {args.diff_gds}")

# Judge the layers
foreign = [key for key in differing if key not in allowed]
print(f"metal_only: {len(differing)} of {len(keys)} layers differ, {len(foreign)} of them outside the metal and via layers, "
      f"{time.time() - started:.0f} s")
if foreign:
    print("metal_only: FAIL, not a metal-only change: "
          + ", ".join(f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in foreign))
    sys.exit(1)
print("metal_only: PASS, " + ("no layer differs" if not differing else
                              "only " + ", ".join(f"{names.get(key, 'unnamed')} {key[0]}/{key[1]}" for key in differing) + " differ"))
