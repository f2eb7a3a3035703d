#!/usr/bin/env python3
"""Spare cells of a routed level, as an ECO reads them: groups, places, cells and reach."""

import argparse
import math
import sys
from collections import defaultdict

from check_floorplan import box_of, read_def, read_lefs
from check_spares import NOT_COUNTED, SPARE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--table", required=True, help="every spare cell, one a line")
    parser.add_argument("--summary", required=True)
    options = parser.parse_args()

    macros, _ = read_lefs(options.lef)
    design = read_def(options.def_file)
    units = design["units"]
    components = design["components"]

    # Gather the spare cells by group
    groups = defaultdict(list)
    for name, component in components.items():
        match = SPARE.match(name)
        if not match:
            continue
        if component["master"] not in macros or component["at"] is None:
            print(f"spare_report: FAIL, spare {name} has no LEF size or no place")
            return 2
        box = box_of(component, macros, units)
        groups[int(match.group(1))].append((name, component["master"], box, component["orient"]))
    if not groups:
        print(f"spare_report: FAIL, {options.def_file} holds no spare cell")
        return 1

    # Write every cell with its place, and each group's centre and cell list
    centres = {}
    with open(options.table, "w") as table:
        table.write("group\tinstance\tcell\tx_um\ty_um\torient\n")
        for group in sorted(groups):
            members = sorted(groups[group], key=lambda member: int(member[0].rsplit("_", 1)[1]))
            for name, master, box, orient in members:
                table.write(f"{group}\t{name}\t{master}\t{box[0]:.2f}\t{box[1]:.2f}\t{orient}\n")
            centres[group] = (sum(b[0] + b[2] for _, _, b, _ in members) / (2 * len(members)),
                              sum(b[1] + b[3] for _, _, b, _ in members) / (2 * len(members)))

    # Find the cell farthest from its nearest group
    farthest, far_name, far_group = 0.0, None, None
    for name, component in components.items():
        master = component["master"]
        if master not in macros or NOT_COUNTED.match(master) or macros[master]["block"] or SPARE.match(name):
            continue
        box = box_of(component, macros, units)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        group, distance = min(((g, math.hypot(x - cx, y - cy)) for g, (cx, cy) in centres.items()), key=lambda item: item[1])
        if distance > farthest:
            farthest, far_name, far_group = distance, name, group

    # Summarise the groups
    kinds = defaultdict(int)
    for members in groups.values():
        for _, master, _, _ in members:
            kinds[master] += 1
    cells = sum(kinds.values())
    lines = [f"{options.level}: {cells} spare cells in {len(groups)} groups, from {options.def_file}",
             "cells: " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())),
             f"farthest cell from a group: {far_name} at {farthest:.1f} um from group {far_group}",
             "group  centre x, y (um)  cells"]
    for group in sorted(groups):
        cx, cy = centres[group]
        lines.append(f"{group:>5}  {cx:8.1f} {cy:8.1f}  {len(groups[group])}")
    with open(options.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
    for line in lines[:3]:
        print(f"spare_report: {line}")
    print(f"spare_report: {len(groups)} groups written to {options.summary}, every cell to {options.table}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"spare_report: FAIL, could not run: {error!r}")
        sys.exit(2)
