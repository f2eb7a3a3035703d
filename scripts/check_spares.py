#!/usr/bin/env python3
"""Spare-cell check of the routed lsm_quad partition."""

import argparse
import math
import re
import sys
from collections import defaultdict

from check_floorplan import box_of, read_def, read_lefs

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--share", type=float, default=1.5, help="least share of the instances in percent")
    parser.add_argument("--distance", type=float, default=150.0, help="farthest distance of a cell from a group in um")
    options = parser.parse_args()

    macros, _ = read_lefs(options.lef)
    design = read_def(options.def_file)
    units = design["units"]
    components = design["components"]
    print(f"check_spares: {options.def_file}, {len(components)} components")
    failures = 0

    # Find the spare cells and their groups
    groups = defaultdict(list)
    counted = 0
    for name, component in components.items():
        if component["master"] not in macros or component["at"] is None:
            print(f"check_spares: FAIL, {name} has no LEF size or no place")
            return 1
        if NOT_COUNTED.match(component["master"]) or macros[component["master"]]["block"]:
            continue
        counted += 1
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append(name)
    spares = sum(len(members) for members in groups.values())
    if not spares:
        print("check_spares: FAIL, the layout has no spare cells")
        return 1
    share = 100.0 * spares / counted
    ok = share >= options.share
    failures += not ok
    print(f"check_spares: {'pass' if ok else 'FAIL'}  {spares} spare cells in {len(groups)} groups, "
          f"{share:.2f}% of {counted} instances (least {options.share}%)")

    # Check that every input of a spare is tied off
    driver = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance in components and TIE.match(components[instance]["master"]):
                driver[net] = instance
    loose = []
    for members in groups.values():
        for name in members:
            pins = macros[components[name]["master"]]["pins"]
            for pin, entry in pins.items():
                if entry["use"] not in ("SIGNAL", "CLOCK") or pin in ("Q", "Q_N", "X", "Y"):
                    continue
                net = next((n for n, connections in design["nets"].items() if (name, pin) in connections), None)
                if net not in driver:
                    loose.append(f"{name}/{pin}")
    failures += bool(loose)
    print(f"check_spares: {'pass' if not loose else 'FAIL'}  spare inputs not tied off: {len(loose)}"
          + (f", such as {loose[0]}" if loose else ""))

    # Measure each cell's distance to the nearest group
    centres = []
    for members in groups.values():
        boxes = [box_of(components[name], macros, units) for name in members]
        centres.append((sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)), sum(b[1] + b[3] for b in boxes) / (2 * len(boxes))))
    farthest, far_name = 0.0, None
    for name, component in components.items():
        if NOT_COUNTED.match(component["master"]) or macros[component["master"]]["block"]:
            continue
        box = box_of(component, macros, units)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
        if distance > farthest:
            farthest, far_name = distance, name
    ok = farthest <= options.distance
    failures += not ok
    print(f"check_spares: {'pass' if ok else 'FAIL'}  farthest cell from a group: {far_name} at {farthest:.1f} um "
          f"(most {options.distance} um)")

    print(f"check_spares: {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"check_spares: FAIL, could not run: {error!r}")
        sys.exit(2)
