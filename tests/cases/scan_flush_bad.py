#!/usr/bin/env python3
"""Bad copies of a final netlist for the scan flush check."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_flush_netlist import Design, read_liberty, read_netlists  # noqa: E402


def rewire(text, cell, name, pin, net):
    """Connect one pin of one instance to another net."""
    start = re.search(rf"\b{re.escape(cell)}\s+{re.escape(name)}\s+\(", text)
    if not start:
        sys.exit(f"scan_flush_bad: {name} not found")
    end = text.index(");", start.end())
    body = text[start.end():end]
    # An escaped name ends at white space
    spaced = f"{net} " if net.startswith("\\") else net
    changed, count = re.subn(rf"\.{pin}\([^()]*\)", lambda _: f".{pin}({spaced})", body)
    if count != 1:
        sys.exit(f"scan_flush_bad: {name} has no pin {pin}")
    return text[:start.end()] + changed + text[end:]


def pin_net(design, top, name, pin):
    return design.instances[top][name][1][pin][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    modules = read_netlists([options.netlist])
    design = Design(modules, read_liberty(options.liberty))
    with open(options.netlist) as handle:
        text = handle.read()
    cells = {name: cell for cell, name, _ in modules[options.top].instances}
    _, chain, _ = design.trace(options.top, "scan_out[0]")
    middle = len(chain) // 2
    os.makedirs(options.out, exist_ok=True)

    # Break chain 0 in its middle: the shift input is tied low
    cases = {"broken_chain": rewire(text, cells[chain[middle]], chain[middle], "SCD", "1'b0")}

    # Swap the shift inputs of two neighbours, which drops one of them from the chain
    first, second = chain[middle], chain[middle + 1]
    swapped = rewire(text, cells[first], first, "SCD", pin_net(design, options.top, second, "SCD"))
    cases["swapped_pair"] = rewire(swapped, cells[second], second, "SCD", pin_net(design, options.top, first, "SCD"))

    # Keep one flip-flop of chain 0 out of shift: its scan enable is tied low
    cases["scan_enable_low"] = rewire(text, cells[chain[middle]], chain[middle], "SCE", "1'b0")

    # Tie the test enable of the first clock gate low, so its flip-flops see no shift clock
    gates = [name for cell, name, _ in modules[options.top].instances if cell.startswith("sg13g2_slgcp")]
    if not gates:
        sys.exit("scan_flush_bad: the netlist has no clock gate")
    cases["gate_test_low"] = rewire(text, cells[gates[0]], gates[0], "SCE", "1'b0")

    for case, changed in cases.items():
        if changed == text:
            sys.exit(f"scan_flush_bad: {case} changed nothing")
        path = os.path.join(options.out, f"{case}.v")
        with open(path, "w") as handle:
            handle.write(changed)
        print(f"scan_flush_bad: wrote {path}")

    # A cell model that does not compile, for a simulator error
    path = os.path.join(options.out, "broken_model.v")
    with open(path, "w") as handle:
        handle.write("module sg13g2_broken_model (input A, output X);\n  assign X = A\nendmodule\n")
    print(f"scan_flush_bad: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
