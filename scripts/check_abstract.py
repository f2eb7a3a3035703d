#!/usr/bin/env python3
"""Abstract of lsm_top against its final layout."""

import argparse
import re
import sys
from collections import defaultdict

ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
GRID = 0.0015


def statements(text):
    return [" ".join(part.split()) for part in text.split(";")]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = defaultdict(lambda: {"use": "SIGNAL", "shapes": []})
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no PINS section")
    for statement in statements(section.group(1)):
        if not statement.startswith("- "):
            continue
        name = statement.split()[1]
        use = re.search(r"\+ USE (\w+)", statement)
        pins[name]["use"] = use.group(1) if use else "SIGNAL"
        for port in re.split(r"\+ PORT", statement):
            layers = re.findall(r"\+ LAYER (\S+) (?:MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layers:
                continue
            if not place:
                raise ValueError(f"{path}: pin {name} has a shape and no place")
            px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, *corners in layers:
                x1, y1, x2, y2 = map(int, corners)
                a = ORIENT[orient](x1, y1)
                b = ORIENT[orient](x2, y2)
                pins[name]["shapes"].append((layer, (min(a[0], b[0]) + px) / units, (min(a[1], b[1]) + py) / units,
                                             (max(a[0], b[0]) + px) / units, (max(a[1], b[1]) + py) / units))
    wired = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHAPE \w+) (Metal\d|TopMetal\d)\b", text))
    if re.search(r"^COMPONENTS [1-9]", text, re.M):
        wired.add("Metal1")
    return die, dict(pins), wired


def read_lef(path, macro):
    lines = [line.split("#", 1)[0].strip() for line in open(path)]
    size = None
    pins = {}
    obstructions = defaultdict(list)
    inside, pin, in_obs, layer = False, None, False, None
    for line in lines:
        fields = line.replace(";", " ").split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            inside = fields[1] == macro
            continue
        if not inside:
            continue
        if fields[0] == "SIZE":
            size = (float(fields[1]), float(fields[3]))
        elif fields[0] == "PIN":
            pin = fields[1]
            pins[pin] = {"use": "SIGNAL", "shapes": []}
        elif fields[0] == "OBS":
            in_obs, pin = True, None
        elif fields[0] == "USE" and pin:
            pins[pin]["use"] = fields[1]
        elif fields[0] == "LAYER":
            layer = fields[1]
        elif fields[0] == "RECT":
            box = tuple(float(v) for v in fields[-4:])
            if in_obs:
                obstructions[layer].append(box)
            elif pin:
                pins[pin]["shapes"].append((layer,) + box)
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
        elif fields[0] == "END" and len(fields) == 1 and in_obs:
            in_obs = False
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == macro:
            inside = False
    if size is None:
        raise ValueError(f"{path} has no macro {macro} with a SIZE")
    return size, pins, obstructions


def same(a, b):
    return a[0] == b[0] and all(abs(u - v) <= GRID for u, v in zip(a[1:], b[1:]))


def on_edge(shape, width, height):
    _, x1, y1, x2, y2 = shape
    return x1 <= GRID or y1 <= GRID or abs(x2 - width) <= GRID or abs(y2 - height) <= GRID


def covered(boxes, width, height):
    return any(x1 <= GRID and y1 <= GRID and x2 >= width - GRID and y2 >= height - GRID for x1, y1, x2, y2 in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro", default="lsm_top")
    parser.add_argument("--supply-layer", default="TopMetal2")
    parser.add_argument("--taps", type=int, default=3, help="taps of each rail at each of the north and south edges")
    options = parser.parse_args()

    die, layout_pins, wired = read_def(options.def_file)
    size, pins, obstructions = read_lef(options.lef, options.macro)
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []
    print(f"check_abstract: {options.lef} against {options.def_file}")

    # Outline
    if die[0] or die[1] or abs(size[0] - width) > GRID or abs(size[1] - height) > GRID:
        faults.append(f"SIZE {size[0]} BY {size[1]} differs from the die {width:.3f} x {height:.3f} um")
    print(f"check_abstract: outline {size[0]} x {size[1]} um, die {width:.3f} x {height:.3f} um")

    # Signal pins as placed, each on the edge
    signals = [name for name, pin in layout_pins.items() if pin["use"] not in ("POWER", "GROUND")]
    layers = defaultdict(int)
    for name in signals:
        if name not in pins:
            faults.append(f"pin {name} of the layout is missing")
            continue
        for shape in layout_pins[name]["shapes"]:
            if not any(same(shape, other) for other in pins[name]["shapes"]):
                faults.append(f"pin {name} lacks the layout's shape {shape}")
        for shape in pins[name]["shapes"]:
            layers[shape[0]] += 1
            if not on_edge(shape, width, height):
                faults.append(f"pin {name} has a shape off the edge: {shape}")
    extra = sorted(set(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")) - set(signals))
    faults += [f"pin {name} is not a pin of the layout" for name in extra]
    print(f"check_abstract: {len(signals)} signal pins in the layout, {len(pins)} pins in the abstract; "
          f"shapes by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # Supply taps
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(rail)
        if not pin or pin["use"] != use:
            faults.append(f"{rail} is no {use} pin")
            continue
        shapes = [shape for shape in pin["shapes"] if shape[0] == options.supply_layer]
        south = sorted(shape for shape in shapes if shape[2] <= GRID)
        north = sorted(shape for shape in shapes if abs(shape[4] - height) <= GRID)
        if len(south) != options.taps or len(north) != options.taps or len(shapes) != len(pin["shapes"]):
            faults.append(f"{rail} has {len(south)} south and {len(north)} north {options.supply_layer} taps "
                          f"and {len(pin['shapes']) - len(shapes)} shapes on other layers")
        for shape in layout_pins.get(rail, {"shapes": []})["shapes"]:
            if not any(same(shape, other) for other in pin["shapes"]):
                faults.append(f"{rail} lacks the layout's tap {shape}")
        print(f"check_abstract: {rail} taps on {options.supply_layer}: " + ", ".join(
            f"x {(s[1] + s[3]) / 2:.2f} width {s[3] - s[1]:.2f} {'south' if s[2] <= GRID else 'north'}" for s in south + north))

    # Obstructions on every layer that the layout draws on
    for layer in sorted(wired):
        full = covered(obstructions.get(layer, []), width, height)
        if not full:
            faults.append(f"{layer} carries the layout's wires and is not blocked over the die")
    print("check_abstract: layers drawn in the layout: " + ", ".join(sorted(wired)))
    print("check_abstract: blocked over the whole die: " + ", ".join(
        layer for layer in sorted(obstructions) if covered(obstructions[layer], width, height)))
    inside = sum(1 for name, pin in pins.items() for shape in pin["shapes"] if shape[0] in obstructions)
    print(f"check_abstract: note: {inside} pin shapes lie inside the obstruction of their own layer, which is not cut around them")

    for fault in faults[:20]:
        print(f"check_abstract: FAIL, {fault}")
    print(f"check_abstract: {'PASS' if not faults else 'FAIL'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, AttributeError, IndexError) as error:
        print(f"check_abstract: FAIL, could not run: {error!r}")
        sys.exit(2)
