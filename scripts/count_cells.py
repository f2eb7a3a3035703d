#!/usr/bin/env python3
"""Placed cell counts of both levels."""

import argparse
import re
import sys

LEFT_OUT = re.compile(r"^sg13g2_(fill|decap|tie)")


def count(def_file, skip_masters):
    cells = 0
    in_components = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                return cells
            if in_components:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match and not LEFT_OUT.match(match.group(2)) and match.group(2) not in skip_masters:
                    cells += 1
    raise ValueError(f"{def_file} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quad", required=True, help="final DEF of lsm_quad")
    parser.add_argument("--top", required=True, help="final DEF of lsm_top")
    options = parser.parse_args()

    # Count standard cells only: SRAMs and partitions are macros here
    macros = {"RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist", "lsm_quad", "lsm_quad_d512"}
    quad = count(options.quad, macros)
    top = count(options.top, macros)
    print(f"count_cells: lsm_quad {quad} placed cells, fill, decap and ties left out")
    print(f"count_cells: lsm_top {top} placed cells of its own")
    print(f"count_cells: total {4 * quad + top} (four partitions and the top)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"count_cells: FAIL, could not count: {error}")
        sys.exit(2)
