#!/usr/bin/env python3
"""Extraction rules of one RC corner, scaled from the nominal rules."""

import argparse
import re
import sys

HEADER = re.compile(r"^Metal (\d+) (\w+)")


COLUMNS = {1: "coupling", 2: "ground", 3: "resistance"}


def read_values(path):
    sections = {}
    key = None
    with open(path) as rules:
        for line in rules:
            match = HEADER.match(line)
            if match:
                key = (match.group(1), match.group(2))
                continue
            if key and numeric(line):
                sections.setdefault(key, []).append([float(field) for field in line.split()])
    return sections


def factor_of(factors, layer, kind, column):
    """Return the ratio of a table's column, or the layer's OVER table's where the kit has no such table."""
    for key in ((layer, kind, column), (layer, "OVER", column)):
        if key in factors:
            return factors[key]
    raise ValueError(f"the kit's rules give no {COLUMNS[column]} of Metal {layer}")


def numeric(line):
    fields = line.split()
    try:
        return len(fields) == 4 and [float(field) for field in fields] is not None
    except ValueError:
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", required=True, help="nominal rules that the flow extracts with")
    parser.add_argument("--kit-nominal", required=True)
    parser.add_argument("--kit-corner", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Take the ratio of the kit's corner to its nominal rules for each layer, table and column
    # The kit scales a layer's resistance by one factor and its capacitance by factors that vary a little
    # with spacing, so each column takes the ratio of its sums over the table. A RESOVER table holds
    # resistance in its last column only.
    nominal = read_values(options.kit_nominal)
    corner = read_values(options.kit_corner)
    factors = {}
    for (layer, kind), rows in nominal.items():
        others = corner.get((layer, kind), [])
        if len(others) != len(rows):
            print(f"scale_rc_rules: FAIL, the kit's rules differ in shape at Metal {layer} {kind}")
            return 2
        for column in ([3] if kind == "RESOVER" else COLUMNS):
            total = sum(row[column] for row in rows)
            if total > 0:
                factors[(layer, kind, column)] = sum(row[column] for row in others) / total

    # Scale every table value of the flow's rules by its layer's and column's ratio
    key = None
    scaled = 0
    with open(options.rules) as rules, open(options.out, "w") as out:
        for line in rules:
            match = HEADER.match(line)
            if match:
                key = (match.group(1), match.group(2))
            if key and numeric(line):
                fields = line.split()
                for column in ([3] if key[1] == "RESOVER" else COLUMNS):
                    fields[column] = f"{float(fields[column]) * factor_of(factors, key[0], key[1], column):.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            out.write(line)
    if not scaled:
        print(f"scale_rc_rules: FAIL, no table value found in {options.rules}")
        return 2
    print(f"scale_rc_rules: {scaled} rows scaled into {options.out}")
    for layer in sorted({key[0] for key in factors}):
        print(f"scale_rc_rules: Metal {layer} resistance x{factor_of(factors, layer, 'RESOVER', 3):.3f}, "
              f"coupling over x{factor_of(factors, layer, 'OVER', 1):.3f}, ground over x{factor_of(factors, layer, 'OVER', 2):.3f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"scale_rc_rules: FAIL, could not run: {error!r}")
        sys.exit(2)
