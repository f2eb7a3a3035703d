#!/usr/bin/env python3
"""Port arcs of lsm_top from its Liberty view against flat timing over both levels."""

import argparse
import math
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;")
GROUPS = [
    ("rx_data", r"^rx_data\["), ("tmg_*", r"^tmg_"), ("ahb inputs", r"^ahb_h(sel|addr|trans|write|size|wdata|ready)\b"),
    ("daq_tready", r"^daq_tready$"), ("rst_*", r"^rst_"), ("scan_in", r"^scan_in\["), ("mbist_en, scan_en, test_mode", r"^(mbist_en|scan_en|test_mode)$"),
    ("dec_*", r"^dec_"), ("daq_* outputs", r"^daq_t(data|valid|last)"), ("ahb outputs", r"^ahb_h(readyout|resp|rdata)"),
    ("mbist_done, mbist_fail", r"^mbist_(done|fail)$"), ("scan_out", r"^scan_out\["),
]
ARCS = [("setup", "setup at the input"), ("hold", "hold at the input"),
        ("out_max", "clock to output, latest"), ("out_min", "clock to output, earliest")]


def write_wrapper(options):
    ports = []
    with open(options.netlist) as netlist:
        inside = False
        for line in netlist:
            if line.startswith(f"module {options.top} "):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = DECLARATION.match(line)
                if match:
                    ports.append(match.groups())
    if not ports:
        print(f"port_arcs: FAIL, {options.netlist} declares no port of {options.top}")
        return 2
    names = [name for _, _, name in ports]
    with open(options.out, "w") as out:
        out.write(f"module {options.top}_model ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ",\n    ".join(f".{name}({name})" for name in names)
        out.write(f"  {options.top} u_model (\n    {connections});\nendmodule\n")
    print(f"port_arcs: wrapper of {len(ports)} ports written to {options.out}")
    return 0


def read_arcs(path):
    values = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["port", "direction", "clock", "setup", "hold", "out_max", "out_min"]:
            raise ValueError(f"{path} has no port table header")
        for line in table:
            fields = line.split()
            if len(fields) != 7:
                raise ValueError(f"{path}: unparsed line {line.strip()!r}")
            values[fields[0]] = {"direction": fields[1], "clock": fields[2],
                                 **{arc: (None if text == "-" else float(text)) for arc, text in zip(("setup", "hold", "out_max", "out_min"), fields[3:])}}
    if not values:
        raise ValueError(f"{path} holds no port")
    return values


def group_of(port):
    for name, pattern in GROUPS:
        if re.search(pattern, port):
            return name
    return "other"


def compare(options):
    model = read_arcs(options.model)
    flat = read_arcs(options.flat)
    if set(model) != set(flat):
        missing = sorted(set(model) ^ set(flat))
        print(f"port_arcs: FAIL, the two tables name different ports, such as {missing[:3]}")
        return 2
    rows = []
    worst = 0.0
    for group, _ in GROUPS + [("other", "")]:
        ports = [port for port in flat if group_of(port) == group]
        if not ports:
            continue
        for arc, label in ARCS:
            pairs = [(model[port][arc], flat[port][arc], port) for port in ports]
            timed = [(m, f, p) for m, f, p in pairs if m is not None and f is not None]
            only_flat = sum(1 for m, f, _ in pairs if m is None and f is not None)
            only_model = sum(1 for m, f, _ in pairs if f is None and m is not None)
            if not timed and not only_flat and not only_model:
                continue
            if timed:
                # The latest setup and hold and the extremes of the output times bind the integrator
                pick = max if arc in ("setup", "hold", "out_max") else min
                model_value = pick(m for m, _, _ in timed)
                flat_value = pick(f for _, f, _ in timed)
                difference, port = max(((m - f, p) for m, f, p in timed), key=lambda item: abs(item[0]))
                worst = max(worst, abs(difference))
                rows.append((options.corner, group, label, len(timed), f"{model_value:.3f}", f"{flat_value:.3f}",
                             f"{difference:+.3f}", port, only_flat, only_model))
            else:
                rows.append((options.corner, group, label, 0, "-", "-", "-", "-", only_flat, only_model))
    with open(options.out, "w") as out:
        out.write("corner\tgroup\tarc\tports\tmodel_ns\tflat_ns\tmost_model_minus_flat_ns\tat_port\tflat_only\tmodel_only\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")
    for row in rows:
        print("port_arcs: " + "  ".join(str(field) for field in row))
    print(f"port_arcs: {options.corner} corner, largest difference between the view and flat timing {worst:.3f} ns")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", default="lsm_top")
    wrapper.add_argument("--out", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--model", required=True)
    table.add_argument("--flat", required=True)
    table.add_argument("--corner", required=True)
    table.add_argument("--out", required=True)
    options = parser.parse_args()
    return write_wrapper(options) if options.command == "wrapper" else compare(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"port_arcs: FAIL, could not run: {error}")
        sys.exit(2)
