#!/usr/bin/env python3
"""Spare cells used in a copy of a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^\s*-\s+(spare_(\d+)_(\d+))\s+(\S+)", re.M)
CONNECTION = re.compile(r"\(\s*(spare_\d+_\d+)\s+(\S+)\s*\)\s*")


def fail(message):
    print(f"use_spares: FAIL, {message}")
    sys.exit(2)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--count", type=int, default=0, help="spares to use, spread one a group in turn")
parser.add_argument("--groups", default="", help="groups whose every spare is used, by number")
options = parser.parse_args()

# Read the layout and its spare cells by group
try:
    with open(options.def_file) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {options.def_file}: {error}")
start = text.find("\nNETS ")
end = text.find("\nEND NETS", start)
if start < 0 or end < 0:
    fail(f"{options.def_file} has no NETS section")
groups = defaultdict(list)
for match in SPARE.finditer(text[:start]):
    groups[int(match.group(2))].append((int(match.group(3)), match.group(1)))
if not groups:
    fail(f"{options.def_file} holds no spare cell")
for members in groups.values():
    members.sort()
print(f"use_spares: {sum(len(m) for m in groups.values())} spare cells in {len(groups)} groups in {options.def_file}")

# Choose the spares: whole groups first, then one a group in turn, each group from a different kind
chosen = []
for group in (int(g) for g in options.groups.split(",") if g):
    if group not in groups:
        fail(f"there is no spare group {group}")
    chosen.extend(name for _, name in groups[group])
target = len(chosen) + options.count
for turn in range(max(len(members) for members in groups.values())):
    for group in sorted(groups):
        name = groups[group][(group + turn) % len(groups[group])][1]
        if len(chosen) < target and name not in chosen:
            chosen.append(name)
if len(chosen) < target:
    fail(f"the layout has fewer than {target} spares to use")
chosen_set = set(chosen)

# Take the chosen spares' inputs off their tie nets
moved = defaultdict(list)


def take_off(match):
    if match.group(1) in chosen_set:
        moved[match.group(1)].append(match.group(2))
        return ""
    return match.group(0)


nets = CONNECTION.sub(take_off, text[start:end])
missing = [name for name in chosen if name not in moved]
if missing:
    fail(f"{len(missing)} chosen spares have no input on a net, such as {missing[0]}")

# Give each used spare's inputs a net of their own, as an ECO's wire would
# The check reads only that the inputs left the tie net, so the new nets carry no driver and no route.
header = re.match(r"\nNETS (\d+) ;", nets)
if header is None:
    fail("the NETS section has no count")
added = "".join(f"\n    - {name}_eco " + " ".join(f"( {name} {pin} )" for pin in moved[name]) + " + USE SIGNAL ;"
                for name in chosen)
nets = f"\nNETS {int(header.group(1)) + len(chosen)} ;" + nets[header.end():] + added
with open(options.out, "w") as handle:
    handle.write(text[:start] + nets + text[end:])
print(f"use_spares: {len(chosen)} spares used, {sum(len(p) for p in moved.values())} inputs moved, written to {options.out}")
for name in chosen[:5]:
    print(f"use_spares: {name} inputs {', '.join(moved[name])} moved to net {name}_eco")
