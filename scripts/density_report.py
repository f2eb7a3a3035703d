#!/usr/bin/env python3
"""Fill and density per layer from the kit's density deck, against the kit's limits."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

DENSITY = re.compile(r"(\w+)\s+Density % =\s*([\d.]+)%\s+\[(.*)\]")
LIMIT = re.compile(r"(Min|Max) = ([\d.]+)%")
LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True, help="the deck's own log")
    parser.add_argument("--report", required=True, help="the deck's marker database")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read the global density of each layer that the deck prints at its end
    rows = {}
    with open(options.log) as log:
        for line in log:
            match = DENSITY.search(line)
            if match:
                limits = dict(LIMIT.findall(match.group(3)))
                rows[match.group(1)] = (float(match.group(2)), limits.get("Min"), limits.get("Max"))
    missing = [layer for layer in LAYERS if layer not in rows]
    if missing:
        print(f"density_report: FAIL, the deck's log gives no density of {', '.join(missing)}")
        return 2

    # Count the markers of each rule
    root = ElementTree.parse(options.report).getroot()
    if root.tag != "report-database":
        print(f"density_report: FAIL, {options.report} is no marker database")
        return 2
    rules = [category.findtext("name") for category in root.iter("category") if category.findtext("name")]
    markers = Counter(item.findtext("category").strip("'") for item in root.iter("item"))
    if not rules:
        print(f"density_report: FAIL, {options.report} names no rule")
        return 2

    lines = [f"{'layer':<10} {'density':>8} {'min':>6} {'max':>6}  verdict"]
    for layer, (density, low, high) in rows.items():
        ok = (low is None or density >= float(low)) and (high is None or density <= float(high))
        lines.append(f"{layer:<10} {density:>7.2f}% {low or '-':>6} {high or '-':>6}  {'within' if ok else 'OUT OF LIMITS'}")
    lines.append(f"{len(rules)} density rules run, {sum(markers.values())} markers"
                 + (": " + ", ".join(f"{rule} {count}" for rule, count in sorted(markers.items())) if markers else ""))
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"density_report: {line}")
    outside = [line for line in lines if line.endswith("OUT OF LIMITS")]
    failed = bool(markers or outside)
    print(f"density_report: {'FAIL' if failed else 'PASS'}, {len(outside)} layers out of limits, {sum(markers.values())} markers")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ElementTree.ParseError, ValueError) as error:
        print(f"density_report: FAIL, could not run: {error}")
        sys.exit(2)
