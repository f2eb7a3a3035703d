#!/usr/bin/env python3
"""Stricter antenna check of a merged GDS with the kit's antenna deck"""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck takes a net as protected once any diode joins it, even through a higher metal that is
# drawn after the lower metals have been etched. This copy counts a layer's area against the gate
# unless a diode already joins the net at that layer, and judges every net by the limit without diode.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"antenna: FAIL, {message}")
    sys.exit(2)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True, help="folder for the deck copy, the report and the log")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
parser.add_argument("--allowed-ratio", type=float, default=220.0,
                    help="cumulative metal ratio up to which a marker of the 200 limit may stand")
args = parser.parse_args()

# Write the stricter copy of the kit's deck
decks = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
source = os.path.join(decks, "antenna.drc")
if not os.path.exists(source):
    fail(f"the kit's antenna deck {source} is missing")
if not os.path.exists(args.gds):
    fail(f"{args.gds} is missing")
with open(source) as handle:
    deck = handle.read()
for pattern, replacement in EDITS:
    deck, count = re.subn(pattern, replacement, deck)
    if count == 0:
        fail(f"the kit's antenna deck no longer holds '{pattern}', so the stricter copy cannot be made")
deck, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{decks}'", deck)
if count == 0:
    fail("the kit's antenna deck no longer sets script_dir")
os.makedirs(args.work, exist_ok=True)
strict = os.path.join(args.work, "antenna_strict.drc")
with open(strict, "w") as handle:
    handle.write(deck)
report = os.path.abspath(os.path.join(args.work, "antenna_strict.lyrdb"))
log = os.path.abspath(os.path.join(args.work, "antenna_strict.log"))
if os.path.exists(report):
    os.remove(report)
print(f"antenna: running the stricter deck on {args.gds} ({args.top}), report in {report}")

# Run the deck
command = ["klayout", "-b", "-r", strict, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
           "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
try:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
except subprocess.TimeoutExpired:
    fail(f"the deck did not end within {args.timeout} s")
except FileNotFoundError:
    fail("klayout is not installed")
with open(os.path.join(args.work, "antenna_strict.out"), "w") as handle:
    handle.write(result.stdout)
if result.returncode != 0:
    print("\n".join(result.stdout.splitlines()[-15:]))
    fail(f"the deck ended with exit code {result.returncode}")
if not os.path.exists(report):
    fail("the deck wrote no report")

# Count the markers of each rule, with the largest cumulative metal ratio of the Ant.b rules
# Only those, whose limit is 200, may stand up to the allowed ratio; any other marker fails.
cumulative = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"cannot read {report}: {error}")
items = root.find("items")
if items is None:
    fail(f"{report} has no items section")
counts = {}
worst = {}
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    values = {}
    for value in item.iter("value"):
        match = re.match(r"\[#(\w+)\] float: (\S+)", value.text or "")
        if match:
            values[match.group(1)] = float(match.group(2))
    layer = category.split("_", 1)[1] if category.startswith("Ant.b_") else None
    if layer in cumulative and cumulative[layer] in values:
        worst[category] = max(worst.get(category, 0.0), values[cumulative[layer]])
    else:
        worst[category] = float("inf")
blocking = 0
for category in sorted(counts):
    ratio = f", largest cumulative ratio {worst[category]:.1f}" if worst[category] != float("inf") else ""
    print(f"antenna: {category}: {counts[category]} markers{ratio}")
    if worst[category] > args.allowed_ratio:
        blocking += counts[category]
total = sum(counts.values())
if blocking:
    print(f"antenna: FAIL, {total} markers, {blocking} of them over a ratio of {args.allowed_ratio:.0f} or of another rule")
    sys.exit(1)
if total:
    print(f"antenna: PASS, {total} markers of the 200 limit, each within a ratio of {args.allowed_ratio:.0f}")
else:
    print("antenna: PASS, no marker")
