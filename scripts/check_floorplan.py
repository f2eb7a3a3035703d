#!/usr/bin/env python3
"""Floorplan check of the placed lsm_quad partition."""

import argparse
import re
import sys
from collections import defaultdict

SCAN_PREFIX = "sg13g2_sdfrbpq"
PLAIN_FLOP_PREFIXES = ("sg13g2_dfrbp", "sg13g2_dfrbpq", "sg13g2_dllr", "sg13g2_dlhq", "sg13g2_dlhr")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)")


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, ok, name, detail):
        print(f"check_floorplan: {'pass' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.count += 1


def read_settings(paths):
    """Flow settings from one file or a list of files, where a later file's setting replaces an earlier one."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*set\s+::env\((\w+)\)\s+(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def read_lefs(paths):
    macros = {}
    layers = []
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "LAYER" and name is None and len(words) == 2:
                    layers.append(words[1])
                elif words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "block": False, "pins": {}}
                elif name and words[0] == "CLASS":
                    macros[name]["block"] = words[1] == "BLOCK"
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"use": "SIGNAL", "rects": []}
                elif name and pin and words[0] == "USE":
                    macros[name]["pins"][pin]["use"] = words[1]
                elif name and pin and words[0] == "RECT":
                    macros[name]["pins"][pin]["rects"].append(tuple(float(w) for w in words[1:5]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros, layers


def statements(lines):
    text = " ".join(lines)
    for part in text.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].split()


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "die": None, "units": 1000}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    body = []
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
            else:
                body.append(line)
    return design


def parse_section(design, section, body):
    for words in statements(body):
        name = words[0]
        if section == "COMPONENTS":
            entry = {"master": words[1], "at": None, "orient": None}
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    entry["at"] = (int(words[index + 2]), int(words[index + 3]))
                    entry["orient"] = words[index + 5]
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"layer": None, "at": None, "net": None}
            for index, word in enumerate(words):
                if word == "LAYER":
                    entry["layer"] = words[index + 1]
                elif word == "NET":
                    entry["net"] = words[index + 1]
                elif word in ("PLACED", "FIXED", "COVER"):
                    entry["at"] = (int(words[index + 2]), int(words[index + 3]))
            design["pins"].setdefault(name, []).append(entry)
        elif section == "NETS":
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[1:]))
            design["nets"][name] = connections


def box_of(component, macros, units):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x / units, y / units, x / units + width, y / units + height)


def pin_edge_side(master, orient, macros):
    """Return the side (N, S, E, W) on which the signal pins of a placed macro lie."""
    width, height = macros[master]["size"]
    ys = [r[1] for pin in macros[master]["pins"].values() if pin["use"] == "SIGNAL" for r in pin["rects"]]
    if not ys:
        return None
    bottom = sum(1 for y in ys if y < height / 2) > len(ys) / 2
    if orient in ("N", "FN"):
        return "S" if bottom else "N"
    if orient in ("FS", "S"):
        return "N" if bottom else "S"
    return None


def gap(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0.0)
    dy = max(a[1] - b[3], b[1] - a[3], 0.0)
    if dx == 0.0 and dy == 0.0:
        return -1.0
    return max(dx, dy) if dx == 0.0 or dy == 0.0 else (dx * dx + dy * dy) ** 0.5


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", action="append", required=True,
                        help="flow settings; a later file's settings replace an earlier one's")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the clock gate count")
    parser.add_argument("--utilization", type=float, nargs=2, default=(35.0, 52.0),
                        help="allowed band of placed utilization in percent")
    options = parser.parse_args()

    failures = Failures()
    settings = read_settings(options.settings)
    macros, layers = read_lefs(options.lef)
    design = read_def(options.def_file)
    units = design["units"]
    print(f"check_floorplan: {options.def_file}, {len(design['components'])} components, {len(design['pins'])} pins")

    # Flow settings
    wanted = {"CORE_UTILIZATION": "52", "MACRO_PLACE_HALO": "20 20", "MIN_ROUTING_LAYER": "Metal1",
              "MAX_ROUTING_LAYER": "Metal5", "SRAM_ROW_GAP": "40",
              "SCAN_CELL": "sg13g2_sdfrbpq_1", "CLOCK_GATE_CELL": "sg13g2_slgcp_1"}
    for key, value in wanted.items():
        failures.check(settings.get(key) == value, f"setting {key}", f"{settings.get(key)} (want {value})")

    # Die and core
    failures.check(design["die"] is not None, "die", f"{design['die']}")
    if design["die"] is None:
        return 1
    die = tuple(v / units for v in design["die"])
    margin_bottom, margin_top, margin_left, margin_right = (float(v) for v in settings["QUAD_CORE_MARGIN"].split())
    core = (die[0] + margin_left, die[1] + margin_bottom, die[2] - margin_right, die[3] - margin_top)
    print(f"check_floorplan: die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um")
    rows_inside = all(core[0] - 1e-3 <= r[1] / units and (r[1] + r[3] * r[4]) / units <= core[2] + 1e-3
                      and core[1] - 1e-3 <= r[2] / units <= core[3] for r in design["rows"])
    failures.check(bool(design["rows"]) and rows_inside, "rows", f"{len(design['rows'])} rows inside the core")

    # SRAMs: count, lane spots, orientation, pin edges and spacing
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])
    srams = sorted((name for name, c in design["components"].items()
                    if c["master"] in macros and macros[c["master"]]["block"]), key=lambda n: n.lower())
    failures.check(len(srams) == 4, "SRAM count", f"{len(srams)} (want 4)")
    middle_y = (core[1] + core[3]) / 2
    middle_x = (core[0] + core[2]) / 2
    boxes = {name: box_of(design["components"][name], macros, units) for name in srams}
    spots = [("north", "west", "N"), ("north", "east", "N"), ("south", "west", "FS"), ("south", "east", "FS")]
    for lane, (name, spot) in enumerate(zip(srams, spots)):
        box = boxes[name]
        row = "north" if (box[1] + box[3]) / 2 > middle_y else "south"
        column = "west" if (box[0] + box[2]) / 2 < middle_x else "east"
        orient = design["components"][name]["orient"]
        side = pin_edge_side(design["components"][name]["master"], orient, macros)
        facing = "S" if row == "north" else "N"
        failures.check((row, column) == spot[:2], f"lane {lane} SRAM place", f"{name} {row}-{column} (want {spot[0]}-{spot[1]})")
        failures.check(orient == spot[2], f"lane {lane} SRAM orientation", f"{orient} (want {spot[2]})")
        failures.check(side == facing, f"lane {lane} SRAM pin edge", f"pins on the {side} edge (want {facing}, the corridor)")
        inside = core[0] - 1e-3 <= box[0] and core[1] - 1e-3 <= box[1] and box[2] <= core[2] + 1e-3 and box[3] <= core[3] + 1e-3
        failures.check(inside, f"lane {lane} SRAM inside the core", f"({box[0]:.2f}, {box[1]:.2f}) ({box[2]:.2f}, {box[3]:.2f})")
    if len(srams) == 4:
        for first, second in ((0, 1), (2, 3)):
            spacing = gap(boxes[srams[first]], boxes[srams[second]])
            failures.check(2 * halo - 0.5 <= spacing <= float(settings["SRAM_ROW_GAP"]) + 1.0,
                           f"SRAM row gap {first}-{second}", f"{spacing:.2f} um (want 40)")

    # Halos and utilization
    cell_area = 0.0
    intruders = []
    for name, component in design["components"].items():
        master = macros.get(component["master"])
        if master is None or master["block"] or component["at"] is None:
            continue
        box = box_of(component, macros, units)
        if not NOT_COUNTED.match(component["master"]):
            cell_area += (box[2] - box[0]) * (box[3] - box[1])
        for sram in srams:
            if gap(box, boxes[sram]) < halo - 1e-3:
                intruders.append(name)
    failures.check(not intruders, "halos", f"{len(intruders)} cells within {halo} um of an SRAM"
                   + (f", such as {intruders[0]}" if intruders else ""))
    unplaced = [n for n, c in design["components"].items() if c["at"] is None]
    failures.check(not unplaced, "placement", f"{len(unplaced)} unplaced components")
    sram_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * cell_area / (core_area - sram_area)
    low, high = options.utilization
    failures.check(low <= utilization <= high, "utilization",
                   f"{utilization:.1f}% of the core less the SRAMs (band {low} to {high})")

    # Pins: sides, order and layers
    def pin_at(name):
        entries = design["pins"].get(name)
        if not entries or entries[0]["at"] is None:
            return None
        return entries[0]["at"][0] / units, entries[0]["at"][1] / units

    west_edge = die[0] + (die[2] - die[0]) * 0.01
    east_edge = die[2] - (die[2] - die[0]) * 0.01
    raw = sorted((n for n in design["pins"] if n.startswith("rx_data")), key=bit)
    raw_at = [pin_at(n) for n in raw]
    failures.check(len(raw) == 160 and all(p and p[0] <= west_edge for p in raw_at), "raw links on the west edge",
                   f"{sum(1 for p in raw_at if p and p[0] <= west_edge)} of {len(raw)}")
    failures.check(all(a and b and a[1] > b[1] for a, b in zip(raw_at, raw_at[1:])), "raw link order",
                   "bit 0 at the north, descending")
    decoded = [n for n in design["pins"] if n.startswith("dec_")]
    decoded_at = {n: pin_at(n) for n in decoded}
    failures.check(len(decoded) == 152 and all(p and p[0] >= east_edge for p in decoded_at.values()),
                   "decoded links on the east edge", f"{sum(1 for p in decoded_at.values() if p and p[0] >= east_edge)} of {len(decoded)}")

    def link_of(name):
        width = {"dec_data": 32, "dec_k": 4, "dec_valid": 1, "dec_err": 1}[re.sub(r"\[\d+\]$", "", name)]
        return bit(name) // width

    spans = {}
    for name, at in decoded_at.items():
        if at:
            low_y, high_y = spans.get(link_of(name), (at[1], at[1]))
            spans[link_of(name)] = (min(low_y, at[1]), max(high_y, at[1]))
    ordered = all(spans.get(l) and spans.get(l + 1) and spans[l][0] > spans[l + 1][1] for l in range(3))
    failures.check(ordered, "decoded link order", "link 0 at the north, groups apart")
    others = [n for n in design["pins"] if not n.startswith(("rx_data", "dec_", "VDD", "VSS"))]
    between = ordered and all((p := pin_at(n)) and p[0] >= east_edge and spans[2][1] < p[1] < spans[1][0] for n in others)
    failures.check(between, "spine, clock, reset and scan pins", f"{len(others)} on the east edge between links 1 and 2")
    clock = pin_at("clk_core")
    die_middle = (die[1] + die[3]) / 2
    failures.check(clock is not None and abs(clock[1] - die_middle) <= 0.02 * (die[3] - die[1]),
                   "clock pin at mid-height", f"{clock} (middle {die_middle:.2f})")
    allowed = layers[layers.index(settings["MIN_ROUTING_LAYER"]):layers.index(settings["MAX_ROUTING_LAYER"]) + 1] \
        if settings.get("MIN_ROUTING_LAYER") in layers and settings.get("MAX_ROUTING_LAYER") in layers else []
    signal_layers = {e["layer"] for n, entries in design["pins"].items() if not n.startswith(("VDD", "VSS")) for e in entries}
    failures.check(bool(allowed) and signal_layers <= set(allowed), "signal pin layers",
                   f"{sorted(signal_layers)} within {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    supply_layers = {e["layer"] for n, entries in design["pins"].items() if n.startswith(("VDD", "VSS")) for e in entries}
    failures.check(supply_layers == {"TopMetal1"}, "supply pin layer", f"{sorted(supply_layers)} (want TopMetal1)")

    # Scan flip-flops and chains
    masters = defaultdict(int)
    for component in design["components"].values():
        masters[component["master"]] += 1
    plain = sum(count for master, count in masters.items() if master.startswith(PLAIN_FLOP_PREFIXES))
    scan = sum(count for master, count in masters.items() if master.startswith(SCAN_PREFIX))
    failures.check(plain == 0 and scan > 0, "scan flip-flops", f"{scan} scan, {plain} plain")

    loads = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            loads[net].append((instance, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net

    def next_hop(net):
        """Follow a net through buffers to the shift input or scan output that it feeds."""
        frontier, seen, found = [net], set(), []
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads[current]:
                if instance == "PIN" and pin.startswith("scan_out"):
                    found.append(("PIN", pin))
                elif instance in design["components"]:
                    master = design["components"][instance]["master"]
                    if master.startswith(SCAN_PREFIX) and pin == "SCD":
                        found.append((instance, pin))
                    elif PASS_THROUGH.match(master) and pin == "A" and (instance, "X") in net_of:
                        frontier.append(net_of[(instance, "X")])
        return found

    chained = set()
    chain_ports = sorted((n for n in design["pins"] if n.startswith("scan_in")), key=bit)
    chains_ok = bool(chain_ports)
    lengths = []
    for port in chain_ports:
        net = design["pins"][port][0]["net"]
        length = 0
        ended = None
        while net and length <= scan:
            hops = next_hop(net)
            flops = [h for h in hops if h[0] != "PIN"]
            ends = [h for h in hops if h[0] == "PIN"]
            if ends and not flops:
                ended = ends[0][1]
                break
            if len(flops) != 1:
                break
            instance = flops[0][0]
            chained.add(instance)
            length += 1
            net = net_of.get((instance, "Q"))
        good = ended == port.replace("scan_in", "scan_out")
        chains_ok = chains_ok and good
        lengths.append(length)
        print(f"check_floorplan: chain {port}: {length} flip-flops, ends at {ended}")
    failures.check(chains_ok and len(chained) == scan, "scan chains",
                   f"{len(chain_ports)} chains of {lengths}, {len(chained)} of {scan} flip-flops stitched")

    # Clock gates
    gates = masters.get(settings.get("CLOCK_GATE_CELL", ""), 0)
    expected = None
    if options.netlist:
        with open(options.netlist) as handle:
            expected = sum(1 for line in handle if re.match(r"\s*" + re.escape(settings.get("CLOCK_GATE_CELL", "?")) + r"\s", line))
    failures.check(gates > 0 and (expected is None or gates == expected), "clock gates",
                   f"{gates} in the layout" + (f", {expected} in synthesis" if expected is not None else ""))

    print(f"check_floorplan: {'PASS' if failures.count == 0 else 'FAIL'} ({failures.count} failed)")
    return 0 if failures.count == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"check_floorplan: FAIL, could not run: {error!r}")
        sys.exit(2)
