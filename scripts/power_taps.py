#!/usr/bin/env python3
"""Supply taps of lsm_top from its final DEF, and the current each carries at a given power."""

import argparse
import sys

from check_abstract import GRID, read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--power-mw", default="POWER_MW", help="power at the specification's workload, or its placeholder")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    die, pins, _ = read_def(options.def_file)
    height = die[3] - die[1]
    lines = [f"taps of {options.def_file}, die {die[2] - die[0]:.2f} x {height:.2f} um",
             f"{'rail':<5} {'edge':<6} {'x centre':>9} {'from x':>9} {'to x':>9} {'width':>7} {'depth':>7}  current"]
    for rail in ("VDD", "VSS"):
        shapes = [shape for shape in pins.get(rail, {"shapes": []})["shapes"] if shape[0] == options.layer]
        if not shapes:
            print(f"power_taps: FAIL, {rail} has no {options.layer} pin")
            return 1
        for _, x1, y1, x2, y2 in sorted(shapes, key=lambda shape: (shape[2] > GRID, shape[1])):
            edge = "south" if y1 <= GRID else "north" if abs(y2 - height) <= GRID else "inside"
            if edge == "inside":
                print(f"power_taps: FAIL, a {rail} pin at x {x1:.2f} reaches neither edge")
                return 1
            try:
                current = f"{float(options.power_mw) / options.supply / len(shapes):.1f} mA"
            except ValueError:
                current = f"{options.power_mw} / ({options.supply} V x {len(shapes)})"
            lines.append(f"{rail:<5} {edge:<6} {(x1 + x2) / 2:9.2f} {x1:9.2f} {x2:9.2f} {x2 - x1:7.2f} {y2 - y1:7.2f}  {current}")
    with open(options.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    for line in lines:
        print(f"power_taps: {line}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"power_taps: FAIL, could not run: {error!r}")
        sys.exit(2)
