#!/usr/bin/env python3
"""Compare the flow's timing of the routed stages with a sign-off run of the same layout.

The flow's reports (flow/timing.mk) hold one line for each stage, mode, corner and check:
    STAGE: MODE_CORNER CHECK SLACK ENDPOINT
The sign-off run's report.json gives its slack items as KIND/MODE/CORNER. Setup is the worst of setup,
output_setup, recovery and gating setup; hold is the worst of hold, output_hold, removal and gating hold.
The compared stages must agree with sign-off within the tolerance in every mode at the slow and the fast
corner; other stages are shown for information. Exit 0 when they agree, 1 when one differs by more, and
2 when an input is missing or holds a line that can't be read.
"""

import argparse
import json
import re
import sys

SETUP_KINDS = ("setup", "output_setup", "recovery", "gating_setup")
HOLD_KINDS = ("hold", "output_hold", "removal", "gating_hold")
LINE = re.compile(r"^(\S+): (\S+)_(slow|fast)\s+(setup|hold)\s+(-?\d+\.\d+)\s+(\S+)\s*$")


def fail(message):
    print(f"flow-timing: {message}", file=sys.stderr)
    sys.exit(2)


def read_flow(path):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    for line in lines:
        if not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{path}: can't read the line '{line}'")
        stage, mode, corner, check, slack, endpoint = match.groups()
        found[(stage, mode, corner, check)] = (float(slack), endpoint)
    if not found:
        fail(f"{path} holds no timing line")
    return found


def read_signoff(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"can't read {path}: {error}")
    items = report.get("checks", {}).get("slack", {}).get("items")
    if not items:
        fail(f"{path} has no slack items")
    found = {}
    for item in items:
        parts = item.get("name", "").split("/")
        if len(parts) != 3:
            fail(f"{path}: can't read the slack item '{item.get('name')}'")
        kind, mode, corner = parts
        side = "setup" if kind in SETUP_KINDS else "hold" if kind in HOLD_KINDS else None
        if side is None:
            continue
        role = corner.split("_")[0]
        match = re.match(r"^\s*(-?\d+(?:\.\d+)?(?:e-?\d+)?) ns", item.get("text", ""))
        if not match:
            fail(f"{path}: can't read the slack of {item['name']}: '{item.get('text')}'")
        slack = float(match.group(1))
        key = (mode, role, side)
        if key not in found or slack < found[key][0]:
            found[key] = (slack, kind, item["text"].split(", ", 1)[-1])
    return report.get("top", "?"), found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", action="append", required=True, help="a flow timing report")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--compare", action="append", required=True, help="a stage that must agree")
    parser.add_argument("--tolerance", type=float, default=0.025, help="ns")
    parser.add_argument("--modes", default="func,shift,mbist")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    flow = {}
    for path in options.flow:
        flow.update(read_flow(path))
    top, signoff = read_signoff(options.signoff)
    stages = []
    for stage, *_ in flow:
        if stage not in stages:
            stages.append(stage)
    for stage in options.compare:
        if stage not in stages:
            fail(f"no report of the stage {stage}")

    rows = []
    worst = 0.0
    for mode in options.modes.split(","):
        for corner in ("slow", "fast"):
            for check in ("setup", "hold"):
                if (mode, corner, check) not in signoff:
                    fail(f"the sign-off run has no {check} slack in {mode} at the {corner} corner")
                reference, kind, path = signoff[(mode, corner, check)]
                cells = []
                for stage in stages:
                    if (stage, mode, corner, check) not in flow:
                        fail(f"the flow's report of {stage} has no {check} slack in {mode} at the {corner} corner")
                    slack = flow[(stage, mode, corner, check)][0]
                    cells.append(slack)
                    if stage in options.compare:
                        worst = max(worst, abs(slack - reference))
                final = flow[(options.compare[-1], mode, corner, check)]
                rows.append((mode, corner, check, reference, kind, cells, final[0] - reference, final[1], path))

    with open(options.out, "w") as out:
        out.write(f"Flow timing of {top} against sign-off (ns); agreement asked of {', '.join(options.compare)} "
                  f"within {options.tolerance:.3f}\n\n")
        header = ["mode", "corner", "check", "sign-off", "kind"] + stages + [f"{options.compare[-1]} - sign-off"]
        out.write("\t".join(header) + "\n")
        for mode, corner, check, reference, kind, cells, delta, endpoint, path in rows:
            out.write("\t".join([mode, corner, check, f"{reference:.3f}", kind] + [f"{c:.3f}" for c in cells]
                                + [f"{delta:+.3f}"]) + "\n")
        out.write(f"\nlargest difference of the compared stages: {worst:.3f} ns\n")
    print(open(options.out).read(), end="")
    if worst > options.tolerance + 1e-9:
        print(f"flow-timing: FAIL, the flow differs from sign-off by {worst:.3f} ns, over {options.tolerance:.3f}")
        return 1
    print(f"flow-timing: PASS, within {worst:.3f} ns of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
