#!/usr/bin/env python3
"""Bad case of the utilization check: a copy of a routed partition's DEF whose die is taller by some rows.

Nothing else moves, so the core grows by the rows' area and the same cells fill less of it. Ten rows of
3.78 um on the 1,233.12 um core add about 46,600 um2, which takes a partition at 52% down to about 46%.
"""

import argparse
import re
import sys

ROW_HEIGHT_UM = 3.78


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--rows", type=int, default=10)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = open(options.def_file).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        print(f"extra_rows: {options.def_file} has no UNITS or no two-point DIEAREA line")
        return 2
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    added = round(options.rows * ROW_HEIGHT_UM * int(units.group(1)))
    line = f"DIEAREA ( {x0} {y0} ) ( {x1} {y1 + added} ) ;"
    open(options.out, "w").write(text[:die.start()] + line + text[die.end():])
    print(f"extra_rows: {options.out}, die taller by {options.rows} rows ({added / int(units.group(1)):.2f} um)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
