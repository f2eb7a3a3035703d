#!/usr/bin/env python3
"""Utilization check of the routed lsm_quad partition."""

import argparse
import sys

from check_floorplan import NOT_COUNTED, box_of, read_def, read_lefs, read_settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings; a later file's settings replace an earlier one's")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--band", type=float, nargs=2, default=(51.0, 53.0),
                        help="allowed utilization in percent, low and high")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    macros, _ = read_lefs(options.lef)
    design = read_def(options.def_file)
    units = design["units"]
    print(f"check_utilization: {options.def_file}, {len(design['components'])} components")
    if design["die"] is None or not design["components"]:
        print("check_utilization: FAIL, the DEF has no die or no components")
        return 1

    # Take the core from the die and the floorplan's margins
    die = tuple(value / units for value in design["die"])
    bottom, top, left, right = (float(value) for value in settings["QUAD_CORE_MARGIN"].split())
    core_area = (die[2] - die[0] - left - right) * (die[3] - die[1] - bottom - top)

    # Count every placed cell but fill and decap, and take the SRAM footprints off the core
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None:
            print(f"check_utilization: FAIL, {name} is a {component['master']}, which no LEF holds")
            return 1
        if component["at"] is None:
            print(f"check_utilization: FAIL, {name} is not placed")
            return 1
        box = box_of(component, macros, units)
        area = (box[2] - box[0]) * (box[3] - box[1])
        if master["block"]:
            macro_area += area
        elif not NOT_COUNTED.match(component["master"]):
            cell_area += area
            cells += 1
    free = core_area - macro_area
    if free <= 0:
        print(f"check_utilization: FAIL, the macros cover the core ({macro_area:.0f} of {core_area:.0f} um2)")
        return 1
    utilization = 100.0 * cell_area / free
    low, high = options.band
    ok = low <= utilization <= high
    print(f"check_utilization: {cells} cells of {cell_area:.0f} um2 in {free:.0f} um2 of core less the macros")
    print(f"check_utilization: {'PASS' if ok else 'FAIL'}  utilization {utilization:.1f}% (band {low} to {high})")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"check_utilization: FAIL, could not run: {error!r}")
        sys.exit(2)
