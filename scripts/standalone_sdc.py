#!/usr/bin/env python3
"""Standalone constraints of lsm_top: sources flattened and the sign-off procedures replaced."""

import argparse
import re
import sys
from pathlib import Path

SOURCE = re.compile(r"^\s*source\s+(\S+)\s*$")
MEAN_ARRIVAL = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
SIGNOFF_PROCEDURES = "/opt/signoff/sdc.tcl"


def read_arrivals(path):
    means, pins = {}, {}
    with open(path) as table:
        for line in table:
            fields = line.split(None, 3)
            if fields[0] == "mean" and len(fields) == 3:
                means[fields[1]] = float(fields[2])
            elif fields[0] == "pin" and len(fields) == 4:
                pins[(fields[1], fields[3].strip())] = float(fields[2])
            else:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
    return means, pins


def pick_references(paths):
    """Pick for each clock and corner the register clock pin nearest the clock's mean arrival."""
    references = {}
    for path in paths:
        corner, _, path = path.partition("=")
        means, pins = read_arrivals(path)
        for clock, mean in means.items():
            candidates = [(abs(arrival - mean), pin) for (name, pin), arrival in pins.items() if name == clock]
            if not candidates:
                raise ValueError(f"{path} times no register clock pin of {clock}")
            error, pin = min(candidates)
            print(f"standalone_sdc: {clock} at the {corner} corner counts from {pin}, {1000 * error:.2f} ps from the mean")
            references.setdefault(clock, {})[corner] = pin
    return references


def flatten(path, references, lines, depth=0):
    if depth > 8:
        raise ValueError(f"{path} sources files more than eight deep")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        source = SOURCE.match(line)
        mean_arrival = MEAN_ARRIVAL.match(line)
        if source and source.group(1) == SIGNOFF_PROCEDURES:
            continue
        if source:
            included = source.group(1)
            if not Path(included).is_file():
                raise ValueError(f"{path}:{number} sources {included}, which does not exist")
            lines.append(f"# {included}")
            flatten(included, references, lines, depth + 1)
            lines.append("")
        elif mean_arrival:
            name, clock = mean_arrival.groups()
            if clock not in references:
                raise ValueError(f"{path}:{number} asks for the mean arrival of {clock}, and no reference pin was read for it")
            pins = " ".join(f"{corner} {{{pin}}}" for corner, pin in references[clock].items())
            if not any(entry.startswith("if {![info exists lsm_corner]}") for entry in lines):
                lines.append("# Count the port budgets from each clock's mean arrival at the registers. The register")
                lines.append("# nearest that mean differs between corners, so set lsm_corner to the corner that you")
                lines.append(f"# time ({', '.join(references[clock])}) before reading this file. The slow corner is the default.")
                lines.append("if {![info exists lsm_corner]} { set lsm_corner slow }")
            lines.append(f"set {name} [list -clock {clock} -reference_pin [get_pins [dict get {{{pins}}} $lsm_corner]]]")
        else:
            lines.append(line)


def check(path):
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.search(r"(^|[\s;\[])source\s", code):
            faults.append(f"{path}:{number} sources a file: {line.strip()}")
        if "at_mean_arrival" in code or "/opt/signoff" in code:
            faults.append(f"{path}:{number} calls a sign-off procedure: {line.strip()}")
    for fault in faults:
        print(f"standalone_sdc: {fault}")
    print(f"standalone_sdc: {'FAIL' if faults else 'PASS'}, {path} {'is not' if faults else 'is'} standalone")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    expand = commands.add_parser("expand")
    expand.add_argument("--sdc", required=True)
    expand.add_argument("--arrivals", required=True, action="append", help="CORNER=FILE, the register arrivals at one corner")
    expand.add_argument("--out", required=True)
    expand.add_argument("--design", default="lsm_top", help="the constrained cell, named in the header")
    checked = commands.add_parser("check")
    checked.add_argument("sdc")
    slack = commands.add_parser("compare")
    slack.add_argument("--original", required=True, action="append", help="log of a timing run on the original constraints")
    slack.add_argument("--standalone", required=True, action="append")
    options = parser.parse_args()

    if options.command == "check":
        return check(options.sdc)
    if options.command == "compare":
        return compare(options.original, options.standalone)

    lines = [f"# {options.design}, {Path(options.sdc).stem.split('.')[-1]} mode, standalone",
             f"# Written by scripts/standalone_sdc.py from {options.sdc} and the files it sources, with the",
             "# reference pins of the final layout in place of the sign-off procedures.", ""]
    flatten(options.sdc, pick_references(options.arrivals), lines)
    Path(options.out).write_text("\n".join(lines).rstrip() + "\n")
    print(f"standalone_sdc: wrote {options.out}")
    return check(options.out)


def slacks(paths):
    found = {}
    for line in "\n".join(Path(path).read_text() for path in paths).splitlines():
        match = re.match(r"^sdc: \S+ (\w+) (\w+) setup (\S+) hold (\S+)$", line)
        if match:
            found[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    if not found:
        raise ValueError(f"{' '.join(paths)} report no slack")
    return found


def compare(original_log, standalone_log):
    original = slacks(original_log)
    standalone = slacks(standalone_log)
    failures = 0
    for key in sorted(original):
        if key not in standalone:
            print(f"standalone_sdc: FAIL, no slack of {key[0]} at the {key[1]} corner from the standalone constraints")
            failures += 1
            continue
        same = all(abs(a - b) < 0.0005 for a, b in zip(original[key], standalone[key]))
        failures += not same
        print(f"standalone_sdc: {'same' if same else 'DIFFERENT'}  {key[0]} {key[1]}  setup {original[key][0]:.4f} / "
              f"{standalone[key][0]:.4f}  hold {original[key][1]:.4f} / {standalone[key][1]:.4f} ns (original / standalone)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"standalone_sdc: FAIL, could not run: {error}")
        sys.exit(2)
