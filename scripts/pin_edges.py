#!/usr/bin/env python3
"""Pin edges of lsm_top from its final DEF, by link and by interface."""

import argparse
import re
import sys
from collections import defaultdict

from check_abstract import GRID, read_def

LINK_BUSES = {"rx_data": 40, "dec_data": 32, "dec_k": 4, "dec_valid": 1, "dec_err": 1}


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if y1 <= GRID:
        return "south", (x1 + x2) / 2
    if abs(y2 - height) <= GRID:
        return "north", (x1 + x2) / 2
    if x1 <= GRID:
        return "west", (y1 + y2) / 2
    if abs(x2 - width) <= GRID:
        return "east", (y1 + y2) / 2
    return "inside", (x1 + x2) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    die, pins, _ = read_def(options.def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            print(f"pin_edges: FAIL, pin {name} has no shape")
            return 1
        edge, place = edge_of(pin["shapes"][0], width, height)
        match = re.match(r"^(\w+)\[(\d+)\]$", name)
        base = match.group(1) if match else name
        if base in LINK_BUSES:
            key = (f"link {int(match.group(2)) // LINK_BUSES[base]:02d}", "rx_data" if base == "rx_data" else "dec_*")
        else:
            key = ("other", base)
        groups[key].append((edge, place, pin["shapes"][0][0]))

    lines = [f"pins of {options.def_file}, die {width:.2f} x {height:.2f} um",
             f"{'group':<10} {'ports':<14} {'count':>5}  edge   {'from':>8} {'to':>8}  layer"]
    for (group, ports), members in sorted(groups.items()):
        edges = {edge for edge, _, _ in members}
        layers = {layer for _, _, layer in members}
        places = [place for _, place, _ in members]
        lines.append(f"{group:<10} {ports:<14} {len(members):>5}  {'/'.join(sorted(edges)):<6} {min(places):8.2f} "
                     f"{max(places):8.2f}  {'/'.join(sorted(layers))}")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"pin_edges: {line}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"pin_edges: FAIL, could not run: {error!r}")
        sys.exit(2)
