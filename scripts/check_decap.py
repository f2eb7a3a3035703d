#!/usr/bin/env python3
"""Decap share of the filler area of the routed lsm_quad partition."""

import argparse
import re
import sys

from check_floorplan import box_of, read_def, read_lefs

DECAP = re.compile(r"^sg13g2_decap_")
FILL = re.compile(r"^sg13g2_fill_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--least", type=float, default=60.0, help="least decap share in percent")
    options = parser.parse_args()

    macros, _ = read_lefs(options.lef)
    design = read_def(options.def_file)
    print(f"check_decap: {options.def_file}, {len(design['components'])} components")

    # Add up the area of the decap and of the plain fill cells
    decap = fill = 0.0
    decap_cells = fill_cells = 0
    for name, component in design["components"].items():
        kind = "decap" if DECAP.match(component["master"]) else "fill" if FILL.match(component["master"]) else None
        if kind is None:
            continue
        if component["master"] not in macros or component["at"] is None:
            print(f"check_decap: FAIL, {name} has no LEF size or no place")
            return 1
        box = box_of(component, macros, design["units"])
        area = (box[2] - box[0]) * (box[3] - box[1])
        if kind == "decap":
            decap += area
            decap_cells += 1
        else:
            fill += area
            fill_cells += 1
    if decap + fill == 0:
        print("check_decap: FAIL, the layout has no filler cells to judge")
        return 1
    share = 100.0 * decap / (decap + fill)
    ok = share >= options.least
    print(f"check_decap: {decap_cells} decap cells of {decap:.0f} um2, {fill_cells} fill cells of {fill:.0f} um2")
    print(f"check_decap: {'PASS' if ok else 'FAIL'}  decap share {share:.1f}% of the filler area (least {options.least})")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"check_decap: FAIL, could not run: {error!r}")
        sys.exit(2)
