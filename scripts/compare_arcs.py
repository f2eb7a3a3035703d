#!/usr/bin/env python3
"""Port arcs of two revisions' timing views."""

import argparse
import sys

FIELDS = ("setup", "hold", "out_max", "out_min")


def read(path):
    arcs = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["port", "direction", "clock"] or any(field not in header for field in FIELDS):
            sys.exit(f"compare_arcs: {path} has no arc table header")
        for number, line in enumerate(handle, 2):
            values = dict(zip(header, line.split()))
            if len(values) != len(header):
                sys.exit(f"compare_arcs: {path} line {number} cannot be read")
            arcs[(values["port"], values["clock"])] = values
    if not arcs:
        sys.exit(f"compare_arcs: {path} holds no arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="arc table of the earlier revision")
    parser.add_argument("--new", required=True, help="arc table of the later revision")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--threshold", type=float, default=0.001, help="smallest change reported, in ns")
    options = parser.parse_args()
    old, new = read(options.old), read(options.new)

    # Ports or clocks that one view has and the other lacks
    missing = sorted(set(old) ^ set(new))
    for port, clock in missing:
        print(f"compare_arcs: {options.corner} {port} ({clock}) is in only one view")

    # Arcs that moved by more than the threshold
    moved = []
    for key in sorted(set(old) & set(new)):
        for field in FIELDS:
            before, after = old[key][field], new[key][field]
            if before == "-" and after == "-":
                continue
            if "-" in (before, after):
                moved.append((key, field, before, after, None))
                continue
            change = float(after) - float(before)
            if abs(change) >= options.threshold:
                moved.append((key, field, before, after, change))
    for (port, clock), field, before, after, change in moved:
        text = "appears or disappears" if change is None else f"{change:+.4f} ns"
        print(f"compare_arcs: {options.corner} {port} ({clock}) {field} {before} -> {after}, {text}")
    print(f"compare_arcs: {options.corner}: {len(old)} and {len(new)} port arcs, {len(moved)} moved by "
          f"{options.threshold * 1000:.0f} ps or more, {len(missing)} in one view only")
    sys.exit(0)


if __name__ == "__main__":
    main()
