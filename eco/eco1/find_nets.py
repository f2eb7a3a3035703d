#!/usr/bin/env python3
"""Nets of ECO 1 in release 1.2's final top netlist."""

import argparse
import random
import re
import sys
from collections import defaultdict, deque

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
REGISTER = re.compile(r"^sg13g2_(s?dfr|dl)")
HEADER_STATE = 6  # FmtLinkHeader, the seventh state of the drain arbiter's formatter
ID_ADDRESS = 0
PATTERNS = 4096


def fail(message):
    print(f"find_nets: FAIL, {message}")
    sys.exit(1)


def read_liberty(path):
    functions = defaultdict(dict)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
    return functions


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+|lsm_quad)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        instances[name.strip().lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"{path} holds no instances")
    drivers, loads = {}, defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return instances, drivers, loads


class Netlist:
    def __init__(self, netlist, liberty):
        self.instances, self.drivers, self.loads = read_netlist(netlist)
        self.functions = read_liberty(liberty)

    def register(self, pattern):
        names = [name for name in self.instances if re.fullmatch(pattern, name)]
        if len(names) != 1:
            fail(f"{len(names)} registers match {pattern}")
        master, pins = self.instances[names[0]]
        if not REGISTER.match(master):
            fail(f"{names[0]} is a {master}, not a register")
        return names[0], pins

    def simulate(self, sources, width, unknown=None):
        """Values of every net that depends on the sources alone, or on them and random unknowns."""
        mask = (1 << width) - 1
        values = dict(sources)
        rng = random.Random(1)

        def value(net):
            if net in values:
                return values[net]
            values[net] = None
            if net not in self.drivers:
                return None
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            if master.startswith("sg13g2_tielo"):
                values[net] = 0
                return 0
            if master.startswith("sg13g2_tiehi"):
                values[net] = mask
                return mask
            function = self.functions.get(master, {}).get(pin)
            if function is None or REGISTER.match(master) or "lgcp" in master:
                if unknown:
                    values[net] = rng.getrandbits(width)
                return values[net]
            inputs = {}
            for input_pin, input_net in pins.items():
                if input_pin in OUTPUTS:
                    continue
                inputs[input_pin] = value(input_net)
                if inputs[input_pin] is None:
                    return None
            values[net] = eval(function, {}, inputs) & mask
            return values[net]

        return value, values

    def fanin(self, net, depth):
        """Nets in the combinational fan-in of a net, with their depth."""
        found = {net: 0}
        queue = deque([net])
        while queue:
            current = queue.popleft()
            if found[current] >= depth or current not in self.drivers:
                continue
            name, _ = self.drivers[current]
            master, pins = self.instances[name]
            if REGISTER.match(master):
                continue
            for pin, input_net in pins.items():
                if pin not in OUTPUTS and input_net not in found:
                    found[input_net] = found[current] + 1
                    queue.append(input_net)
        return found

    def reaches(self, net):
        """Register D pins in the combinational fan-out of a net."""
        ends, seen, queue = set(), {net}, deque([net])
        while queue:
            for name, pin in self.loads[queue.popleft()]:
                master, pins = self.instances[name]
                if REGISTER.match(master):
                    if pin == "D":
                        ends.add(name)
                    continue
                for output_pin, output_net in pins.items():
                    if output_pin in OUTPUTS and output_net not in seen:
                        seen.add(output_net)
                        queue.append(output_net)
        return ends


def decode(design, pattern, bits, value, label):
    """Nets equal to a register field compared with a constant, of either polarity."""
    sources = {}
    for bit in range(bits):
        _, pins = design.register(pattern.format(bit))
        sources[pins["Q"]] = sum(1 << word for word in range(1 << bits) if (word >> bit) & 1)
    evaluate, values = design.simulate(sources, 1 << bits)
    for net in list(design.drivers):
        evaluate(net)
    full = (1 << (1 << bits)) - 1
    positive = sorted(net for net, word in values.items() if word == 1 << value and net not in sources)
    negative = sorted(net for net, word in values.items() if word == full ^ (1 << value) and net not in sources)
    print(f"find_nets: {label}: {len(positive)} nets true, {len(negative)} inverted")
    if not positive:
        fail(f"no net gives {label}")
    return positive, negative, sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    design = Netlist(options.netlist, options.liberty)
    print(f"find_nets: {options.netlist}, {len(design.instances)} instances")
    lines = []

    # Header state of the formatter
    header, _, state_sources = decode(design, r"u_drain_arb\.fmt_state\[{}\]\$\S*", 4, HEADER_STATE, "formatter in FmtLinkHeader")
    lines.append(f"set eco(header) {{{header[0]}}}")

    # Inverted beat bit 7, shared by the output register and the skid entry
    _, output = design.register(r"u_drain_arb\.daq_tdata\[7\]\$\S*")
    _, skid = design.register(r"u_drain_arb\.skid_data\[7\]\$\S*")
    output_cone = design.fanin(output["D"], 4)
    skid_cone = design.fanin(skid["D"], 4)
    common = sorted((output_cone[net] + skid_cone[net], net) for net in output_cone if net in skid_cone)
    if not common:
        fail("daq_tdata[7] and skid_data[7] share no net in their fan-in")
    beat = common[0][1]
    sources = {net: (1 << PATTERNS) - 1 if (HEADER_STATE >> index) & 1 else 0
               for index, net in enumerate(state_sources)}
    evaluate, _ = design.simulate(sources, PATTERNS, unknown=True)
    if evaluate(beat) != (1 << PATTERNS) - 1:
        fail(f"{beat} is not high in every random pattern with the formatter in FmtLinkHeader")
    beat_loads = design.loads[beat]
    print(f"find_nets: beat bit 7 inverted on {beat}, loads {' '.join(f'{n}/{p}' for n, p in beat_loads)}")
    lines.append(f"set eco(beat_n) {{{beat}}}")
    lines.append("set eco(beat_loads) {" + " ".join(f"{{{n}/{p}}}" for n, p in beat_loads) + "}")

    # Address decode of the ID register
    identity, _, _ = decode(design, r"u_ahb_regs\.access_addr\[{}\]\$\S*", 10, ID_ADDRESS, "access_addr at ID")
    lines.append("set eco(id) {" + " ".join(f"{{{net}}}" for net in identity) + "}")

    # Pin that joins the ID term into read data bit 0
    bit0, _ = design.register(r"u_ahb_regs\.resp_rdata\[0\]\$\S*")
    bit1, bit1_pins = design.register(r"u_ahb_regs\.resp_rdata\[1\]\$\S*")
    joins = []
    for net in identity:
        for name, pin in design.loads[net]:
            master, pins = design.instances[name]
            output_net = next(n for p, n in pins.items() if p in OUTPUTS)
            if design.reaches(output_net) == {bit0}:
                joins.append(f"{name}/{pin}")
    if len(joins) != 1:
        fail(f"{len(joins)} pins join the ID decode into resp_rdata[0] alone: {joins}")
    print(f"find_nets: ID term of bit 0 at {joins[0]}")
    lines.append(f"set eco(id_bit0_pin) {{{joins[0]}}}")

    # Read data of bit 1 at the register's input stage: D = read & enable | Q & hold
    stage = design.drivers[bit1_pins["D"]][0]
    while design.instances[stage][0].startswith(("sg13g2_inv", "sg13g2_buf")):
        stage = design.drivers[design.instances[stage][1]["A"]][0]
    master, pins = design.instances[stage]
    if not master.startswith("sg13g2_a22oi"):
        fail(f"resp_rdata[1] is loaded through {master} {stage}, not an AND-OR stage")
    candidates = [pins[p] for p in ("A1", "A2", "B1", "B2") if pins[p] != bit1_pins["Q"]]
    read = [net for net in candidates if len(design.fanin(net, 3)) > 12]
    if len(read) != 1:
        fail(f"no single read-data net at {stage}: {read}")
    gate = design.drivers[read[0]][0]
    gate_master, gate_pins = design.instances[gate]
    if not re.match(r"sg13g2_nand\d_", gate_master):
        fail(f"read data bit 1 comes from {gate_master} {gate}, not a NAND of active-low terms")
    terms = [f"{gate}/{p}" for p in sorted(gate_pins) if p not in OUTPUTS]
    print(f"find_nets: read data bit 1 on {read[0]} from {gate_master} {gate}, terms {' '.join(terms)}")
    lines.append(f"set eco(read1_terms) {{{' '.join(terms)}}}")

    with open(options.out, "w") as handle:
        handle.write("# Nets and pins of ECO 1, written by eco/eco1/find_nets.py\n")
        handle.write("\n".join(lines) + "\n")
    print(f"find_nets: wrote {options.out}")


if __name__ == "__main__":
    main()
