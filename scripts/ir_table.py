#!/usr/bin/env python3
"""Worst static IR drop per rail and level, from the sign-off runs' ir folders."""

import argparse
import csv
import re
import sys
from pathlib import Path

SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+) V")
POWER = re.compile(r"^Total power\s*:\s*(\S+) W")


def worst_drop(folder, rail):
    voltages = folder / f"{rail}.voltage.csv"
    log = folder / f"{rail}.log"
    for path in (voltages, log):
        if not path.is_file():
            raise LookupError(f"{path} does not exist")
    supply = power = None
    for line in log.read_text().splitlines():
        match = SUPPLY.match(line)
        if match:
            supply = float(match.group(1))
        match = POWER.match(line)
        if match:
            power = float(match.group(1))
    if supply is None:
        raise LookupError(f"{log} gives no supply voltage")

    # Take the node farthest from the rail's own level: lowest on a supply, highest on a ground
    ground = supply == 0.0 or rail.upper().startswith("VSS")
    worst, where, nodes = None, None, 0
    with voltages.open() as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            nodes += 1
            if worst is None or (voltage > worst if ground else voltage < worst):
                worst, where = voltage, f"{row['Instance']}/{row['Terminal']} ({float(row['X location']):.1f}, {float(row['Y location']):.1f})"
    if not nodes:
        raise LookupError(f"{voltages} holds no node")
    nominal = supply
    drop = worst if ground else nominal - worst
    return drop, where, nodes, power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER, the ir folder of one level's run")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--supply", type=float, default=1.2, help="supply in volts, for the percentages")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    rows = []
    for entry in options.level:
        name, _, folder = entry.partition("=")
        folder = Path(folder)
        if not folder.is_dir():
            print(f"ir_table: FAIL, the ir folder {folder} of {name} does not exist")
            return 1
        for rail in options.rails.split(","):
            try:
                drop, where, nodes, power = worst_drop(folder, rail)
            except LookupError as missing:
                print(f"ir_table: FAIL, rail {rail} of {name}: {missing}")
                return 1
            rows.append((name, rail, drop, where, nodes, power, folder))

    width = max([10] + [len(row[0]) for row in rows])
    lines = [f"{'level':<{width}} {'rail':<5} {'worst drop':>11} {'of supply':>10} {'power':>9}  nodes   worst node"]
    for name, rail, drop, where, nodes, power, folder in rows:
        lines.append(f"{name:<{width}} {rail:<5} {1000 * drop:>8.2f} mV {100 * drop / options.supply:>9.3f}% "
                     f"{'-' if power is None else f'{1000 * power:.1f} mW':>9}  {nodes:<7} {where}")
    lines += [f"from {folder}" for folder in sorted({str(row[6]) for row in rows})]
    Path(options.out).write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"ir_table: {line}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"ir_table: FAIL, could not run: {error!r}")
        sys.exit(2)
