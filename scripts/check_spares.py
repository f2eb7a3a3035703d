#!/usr/bin/env python3
"""Spare-cell check of a routed level."""

import argparse
import math
import re
import sys
from collections import defaultdict

from check_floorplan import box_of, read_def, read_lefs

SPARE = re.compile(r"^spare_(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie_\d+$")
TIE_MASTER = "sg13g2_tielo"
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--share", type=float, default=1.5, help="least share of unused spares in the instances, percent")
    parser.add_argument("--distance", type=float, default=150.0,
                        help="farthest distance of a cell from a group with an unused spare, um")
    options = parser.parse_args()

    macros, _ = read_lefs(options.lef)
    design = read_def(options.def_file)
    units = design["units"]
    components = design["components"]
    print(f"check_spares: {options.def_file}, {len(components)} components")
    failures = 0

    # Find the spare cells and their groups
    groups = defaultdict(list)
    counted = []
    for name, component in components.items():
        if component["master"] not in macros or component["at"] is None:
            print(f"check_spares: FAIL, {name} has no LEF size or no place")
            return 1
        if NOT_COUNTED.match(component["master"]) or macros[component["master"]]["block"]:
            continue
        counted.append(name)
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append(name)
    spares = sum(len(members) for members in groups.values())
    if not spares:
        print("check_spares: FAIL, the layout has no spare cells")
        return 1

    # Index the net on each pin and the group whose tie cell drives each tie net
    net_of = {}
    tie_group = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
            match = SPARE_TIE.match(instance)
            if match and components.get(instance, {}).get("master") == TIE_MASTER:
                tie_group[net] = match.group(1)

    # Mark a spare used once any input has left its group's tie net
    used = []
    for group in sorted(groups, key=int):
        for name in sorted(groups[group], key=lambda member: int(member.rsplit("_", 1)[1])):
            master = components[name]["master"]
            moved = []
            for pin, entry in macros[master]["pins"].items():
                if entry["use"] not in ("SIGNAL", "CLOCK") or pin in ("Q", "Q_N", "X", "Y"):
                    continue
                net = net_of.get((name, pin))
                if tie_group.get(net) != group:
                    moved.append(f"{pin} on {net or 'no net'}")
            if moved:
                used.append((name, master, group, moved))
    for name, master, group, moved in used:
        print(f"check_spares: used  {name}  {master}  group {group}  ({', '.join(moved)})")

    # Keep enough spares unused
    unused = spares - len(used)
    least = math.ceil(options.share * len(counted) / 100.0 - 1e-9)
    share = 100.0 * unused / len(counted)
    ok = unused >= least
    failures += not ok
    print(f"check_spares: {len(used)} of {spares} spare cells in {len(groups)} groups used, "
          f"at most {max(spares - least, 0)} may be")
    print(f"check_spares: {'pass' if ok else 'FAIL'}  {unused} unused spare cells, {share:.2f}% of {len(counted)} "
          f"instances (least {least}, {options.share}%)")

    # Measure each cell's distance to the nearest group that still holds an unused spare
    used_names = {name for name, _, _, _ in used}
    centres = []
    emptied = []
    for group in sorted(groups, key=int):
        members = groups[group]
        if all(name in used_names for name in members):
            emptied.append(group)
            continue
        boxes = [box_of(components[name], macros, units) for name in members]
        centres.append((sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)), sum(b[1] + b[3] for b in boxes) / (2 * len(boxes))))
    if emptied:
        print(f"check_spares: groups with every spare used: {', '.join(emptied)}")
    if not centres:
        print("check_spares: FAIL  no group holds an unused spare")
        failures += 1
    else:
        farthest, far_name, beyond = 0.0, None, 0
        for name in counted:
            box = box_of(components[name], macros, units)
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            beyond += distance > options.distance
            if distance > farthest:
                farthest, far_name = distance, name
        ok = farthest <= options.distance
        failures += not ok
        print(f"check_spares: {'pass' if ok else 'FAIL'}  farthest cell from a group with an unused spare: {far_name} "
              f"at {farthest:.1f} um (most {options.distance} um), {beyond} cells beyond")

    print(f"check_spares: {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"check_spares: FAIL, could not run: {error!r}")
        sys.exit(2)
