#!/usr/bin/env python3
"""Changed copies of a finished GDS"""

import argparse
import re
import sys

import pya

LOGIC_CELL = re.compile(r"^sg13g2_(nand|nor|inv|buf|a21|o21|mux|dfrbp)")


def fail(message):
    print(f"change_gds: FAIL, {message}")
    sys.exit(2)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--case", required=True, choices=("moved_cell", "extra_metal2", "partition_activ"))
parser.add_argument("--partition", default="lsm_quad")
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = pya.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    fail(f"cannot read {args.gds}: {error}")
top = layout.cell(args.top)
if top is None:
    fail(f"{args.gds} has no cell {args.top}")
um = layout.dbu
print(f"change_gds: {args.case} copy of {args.gds}")


# Find a box of the given size that keeps 0.5 um off every shape of the layer, stepping right from a start
def free_spot(cell, layer, width, height, start):
    for step in range(1000):
        box = pya.Box(0, 0, int(width / um), int(height / um)).moved(start.x + int(step / um), start.y)
        if cell.begin_shapes_rec_touching(layer, box.enlarged(int(0.5 / um), int(0.5 / um))).at_end():
            return box
    fail(f"no free spot on layer {layout.get_info(layer)} in {cell.name}")


# Move one standard cell of the top by one site
if args.case == "moved_cell":
    chosen = next((instance for instance in top.each_inst() if LOGIC_CELL.match(instance.cell.name)), None)
    if chosen is None:
        fail(f"{args.top} places no logic cell of the kit")
    before = chosen.trans.disp
    chosen.transform(pya.Trans(int(round(0.48 / um)), 0))
    print(f"change_gds: moved {chosen.cell.name} from ({before.x * um:.3f}, {before.y * um:.3f}) "
          f"by 0.48 um to ({chosen.trans.disp.x * um:.3f}, {chosen.trans.disp.y * um:.3f})")

# Draw one Metal2 rectangle in a free spot near the die's lower left corner
elif args.case == "extra_metal2":
    metal2 = layout.find_layer(10, 0)
    if metal2 is None:
        fail(f"{args.gds} has no Metal2")
    box = free_spot(top, metal2, 2.0, 0.4, top.bbox().p1 + pya.Vector(int(5.0 / um), int(5.0 / um)))
    top.shapes(metal2).insert(box)
    print(f"change_gds: Metal2 rectangle of 2.0 x 0.4 um at ({box.left * um:.3f}, {box.bottom * um:.3f})")

# Draw one Activ square in a free spot of the partition, so that every placement of it changes
else:
    partition = layout.cell(args.partition)
    if partition is None:
        fail(f"{args.gds} has no cell {args.partition}")
    box = free_spot(partition, layout.layer(1, 0), 1.0, 1.0, partition.bbox().p1 + pya.Vector(int(5.0 / um), int(5.0 / um)))
    partition.shapes(layout.layer(1, 0)).insert(box)
    print(f"change_gds: Activ square of 1 um in {args.partition} at ({box.left * um:.3f}, {box.bottom * um:.3f})")

layout.write(args.out)
print(f"change_gds: written to {args.out}")
