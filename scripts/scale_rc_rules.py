#!/usr/bin/env python3
"""Extraction rules of one RC corner, scaled from the nominal rules."""

import argparse
import re
import sys

HEADER = re.compile(r"^Metal (\d+) (\w+)")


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
                sections.setdefault(key, []).append(float(line.split()[3]))
    return sections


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

    # Take each layer's ratio of the kit's corner to its nominal rules
    # The kit scales every table of a layer, resistance and capacitance alike, by one factor.
    nominal = read_values(options.kit_nominal)
    corner = read_values(options.kit_corner)
    ratios = {}
    for key, values in nominal.items():
        ratios.setdefault(key[0], set()).update(round(b / a, 4) for a, b in zip(values, corner.get(key, [])) if a > 0)
    factors = {}
    for layer, values in ratios.items():
        if len(values) != 1:
            print(f"scale_rc_rules: FAIL, Metal {layer} has no single ratio in the kit's rules: {sorted(values)[:4]}")
            return 2
        factors[layer] = values.pop()

    # Scale every table value of the flow's rules by its section's ratio
    key = None
    scaled = 0
    with open(options.rules) as rules, open(options.out, "w") as out:
        for line in rules:
            match = HEADER.match(line)
            if match:
                key = match.group(1)
                if key not in factors:
                    print(f"scale_rc_rules: FAIL, the kit's rules have no Metal {key}")
                    return 2
            if key and numeric(line):
                fields = line.split()
                fields[3] = f"{float(fields[3]) * factors[key]:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            out.write(line)
    if not scaled:
        print(f"scale_rc_rules: FAIL, no table value found in {options.rules}")
        return 2
    layers = sorted(factors.items())
    print(f"scale_rc_rules: {scaled} values scaled into {options.out}; "
          + ", ".join(f"Metal {layer} x{factor}" for layer, factor in layers))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"scale_rc_rules: FAIL, could not run: {error!r}")
        sys.exit(2)
