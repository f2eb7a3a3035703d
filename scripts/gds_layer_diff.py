#!/usr/bin/env python3
"""List the cells and layers on which two GDS files differ, cell by cell and shape by shape"""

import argparse
import sys

import pya

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("reference")
parser.add_argument("revised")
args = parser.parse_args()


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def content(layout, cell):
    """Return a cell's shapes by layer and its instances, as sorted lists of strings."""
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        items = sorted(str(shape) for shape in cell.shapes(index).each())
        if items:
            shapes[(info.layer, info.datatype)] = items
    instances = sorted(f"{instance.cell.name} {instance.trans} {instance.na} {instance.nb}" for instance in cell.each_inst())
    return shapes, instances


reference, revised = load(args.reference), load(args.revised)
if abs(reference.dbu - revised.dbu) > 1e-12:
    sys.exit(f"layer_diff: database units differ, {reference.dbu} against {revised.dbu}")
names = sorted({cell.name for cell in reference.each_cell()} | {cell.name for cell in revised.each_cell()})
differences = 0
for name in names:
    old, new = reference.cell_by_name(name), revised.cell_by_name(name)
    if old is None or new is None:
        print(f"layer_diff: cell {name} only in {'the revised' if old is None else 'the reference'} file")
        differences += 1
        continue
    old_shapes, old_instances = content(reference, reference.cell(old))
    new_shapes, new_instances = content(revised, revised.cell(new))
    if old_instances != new_instances:
        print(f"layer_diff: cell {name}: instances differ")
        differences += 1
    for layer in sorted(set(old_shapes) | set(new_shapes)):
        a, b = old_shapes.get(layer, []), new_shapes.get(layer, [])
        if a != b:
            print(f"layer_diff: cell {name}: layer {layer[0]}/{layer[1]}: {len(a)} shapes against {len(b)}")
            differences += 1
print(f"layer_diff: {len(names)} cells compared, {differences} differences")
