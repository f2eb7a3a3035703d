#!/usr/bin/env python3
"""Reset-domain crossings of a gate netlist"""

import argparse
import os
import re
import sys
import time
from collections import defaultdict

from scan_flush_netlist import NetlistError, read_netlists

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|//[^\n]*|("(?:[^"\\]|\\.)*")|([(){}:;,])|([^\s(){}:;,"]+)', re.S)
NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")
BIT_INDEX = re.compile(r"\[\d+\]$")


class CheckError(Exception):
    pass


def say(text):
    print(f"rdc: {text}", flush=True)


def glob_pattern(pattern):
    """Only * and ? are wild, since instance names hold brackets."""
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", "."))


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"{path}: cannot read the Liberty text at offset {position}")
        position = match.end()
        quoted, mark, word = match.groups()
        if quoted is not None:
            tokens.append(("text", quoted[1:-1]))
        elif mark is not None:
            tokens.append(("mark", mark))
        elif word is not None:
            tokens.append(("text", word))
    return tokens


def parse_liberty(path):
    with open(path) as handle:
        tokens = liberty_tokens(handle.read(), path)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: the Liberty text ends inside a group")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            kind, token = take()
            if (kind, token) == ("mark", "}"):
                return
            if kind != "text":
                raise CheckError(f"{path}: unexpected '{token}' in {group.kind} ({', '.join(group.args)})")
            statement(group, token)

    def statement(group, name):
        nonlocal position
        kind, token = take()
        if (kind, token) == ("mark", ":"):
            words = []
            while position < len(tokens) and tokens[position] not in (("mark", ";"), ("mark", "}")):
                words.append(take()[1])
            if position < len(tokens) and tokens[position] == ("mark", ";"):
                position += 1
            group.attributes[name] = " ".join(words)
            return
        if (kind, token) != ("mark", "("):
            raise CheckError(f"{path}: expected ':' or '(' after {name}, found '{token}'")
        args = []
        while True:
            kind, token = take()
            if (kind, token) == ("mark", ")"):
                break
            if (kind, token) != ("mark", ","):
                args.append(token)
        if position < len(tokens) and tokens[position] == ("mark", "{"):
            position += 1
            child = Group(name, args)
            body(child)
            group.groups.append(child)
        elif position < len(tokens) and tokens[position] == ("mark", ";"):
            position += 1

    top = Group("file", [path])
    while position < len(tokens):
        kind, token = take()
        if kind != "text":
            raise CheckError(f"{path}: unexpected '{token}' at the top of the file")
        statement(top, token)
    return top.groups


def parse_function(text, where):
    """Function tree of !, ', *, & or a space, ^, + and |"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else None

    def primary():
        token = peek()
        if token == "!":
            take()
            return ("not", primary())
        if token == "(":
            take()
            node = either()
            if take() != ")":
                raise CheckError(f"{where}: unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(take()))
        elif token and NAME.fullmatch(token):
            node = ("pin", take())
        else:
            raise CheckError(f"{where}: cannot read the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = differ()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, differ())
        return node

    tree = either()
    if peek() is not None:
        raise CheckError(f"{where}: cannot read the function '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def support(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(support(branch) for branch in tree[1:]))


def names_in(expression):
    return set(NAME.findall(expression or ""))


class Cell:
    """Kind and pin roles of a library cell"""

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.directions = {}
        self.clocks = set()
        self.resets = set()
        self.outputs = set()
        self.functions = {}
        self.three_state = {}
        self.next_state = None
        self.unclassified = set()
        self.views = {}

    @property
    def inputs(self):
        return {pin for pin, direction in self.directions.items() if direction == "input"}

    def view(self, tree, constants):
        """Constant value or None, and the pins still followed"""
        key = (id(tree), tuple(sorted(constants.items())))
        if key in self.views:
            return self.views[key]
        free = sorted(support(tree) - set(constants))
        results = []
        for bits in range(1 << len(free)):
            values = dict(constants)
            values.update({pin: (bits >> index) & 1 for index, pin in enumerate(free)})
            results.append(evaluate(tree, values))
        followed = frozenset(pin for index, pin in enumerate(free)
                             if any(results[bits] != results[bits ^ (1 << index)] for bits in range(len(results))))
        value = results[0] if len(set(results)) == 1 else None
        self.views[key] = (value, followed)
        return self.views[key]


def classify_cell(group):
    cell = Cell(group.args[0])
    pins = {}
    for kind in ("pin", "bus", "bundle"):
        for pin in group.children(kind):
            for name in pin.args:
                pins[name] = pin
    for name, pin in pins.items():
        direction = pin.attributes.get("direction")
        if direction == "internal":
            continue
        cell.directions[name] = direction
        if direction not in ("input", "output"):
            cell.unclassified.add(name)
    cell.outputs = {name for name, direction in cell.directions.items() if direction == "output"}
    flops = group.children("ff") + group.children("ff_bank")
    latches = group.children("latch") + group.children("latch_bank")
    where = f"cell {cell.name}"

    # Sort the cell by its state
    if flops or latches:
        state = (flops or latches)[0]
        cell.kind = "flop" if flops else "latch"
        for key in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
            cell.clocks |= names_in(state.attributes.get(key))
        for key in ("clear", "preset"):
            cell.resets |= names_in(state.attributes.get(key))
        data = state.attributes.get("next_state" if flops else "data_in")
        if data:
            cell.next_state = parse_function(data, where)
        variables = set(state.args)
        for name in cell.outputs:
            function = pins[name].attributes.get("function")
            if not function or not names_in(function) <= variables:
                cell.unclassified.add(name)
    elif "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "clock_gate"
        for name, pin in pins.items():
            if pin.attributes.get("clock_gate_clock_pin") == "true":
                cell.clocks.add(name)
        if len(cell.clocks) != 1:
            raise CheckError(f"clock gate {cell.name} names {len(cell.clocks)} clock pins in its Liberty")
    elif group.children("memory") or not cell.outputs:
        cell.kind = "macro" if cell.outputs else "passive"
    elif group.children("statetable"):
        cell.kind = "unknown"
    else:
        cell.kind = "logic"
        for name in cell.outputs:
            function = pins[name].attributes.get("function")
            if function is None:
                cell.kind = "macro"
                continue
            cell.functions[name] = parse_function(function, where)
            if not support(cell.functions[name]) <= cell.inputs:
                cell.unclassified.add(name)
            if pins[name].attributes.get("three_state"):
                cell.three_state[name] = parse_function(pins[name].attributes["three_state"], where)
        if cell.kind == "logic" and not cell.inputs:
            cell.kind = "tie"
    return cell


def read_cells(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"Liberty file {path} does not exist")
        for library in parse_liberty(path):
            for group in library.children("cell"):
                cells[group.args[0]] = classify_cell(group)
    return cells


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    """Register bit, without the suffix that synthesis appends"""
    cut = instance.find("$", 1)
    return instance[:cut] if cut > 0 else instance


def register_group(instance):
    return BIT_INDEX.sub("", register_name(instance))


class Netlist:
    """Flattened netlist with the drivers and loads of each net"""

    def __init__(self, modules, top, cells, boxes):
        if top not in modules:
            raise CheckError(f"the netlist defines no module {top}")
        self.cells = cells
        self.boxes = boxes
        self.parent = {}
        self.instances = {}
        self.macros = set()
        top_module = modules[top]
        self.inputs = [plain(bit) for bit in top_module.port_bits("input")]
        self.outputs = [plain(bit) for bit in top_module.port_bits("output")]
        if top_module.port_bits("inout"):
            raise CheckError(f"{top} has inout ports, whose direction the check cannot judge")
        self.flatten(modules, top_module, "", {})
        self.resolve()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first in ("0", "1") and second in ("0", "1"):
            raise CheckError("a net is tied to both 0 and 1")
        # Name the net by a constant or its shorter name
        if second in ("0", "1") or (first not in ("0", "1") and len(second) < len(first)):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, modules, module, prefix, outside):
        def local(bit):
            if bit in ("0", "1"):
                return bit
            return outside.get(bit, prefix + plain(bit))

        for left, right in module.assigns:
            self.join(local(left), local(right))
        for cell, name, pins in module.instances:
            instance = prefix + plain(name)
            if cell in modules:
                child = modules[cell]
                mapping = {}
                for port, bits in pins.items():
                    if port not in child.directions:
                        raise CheckError(f"{instance} connects {port}, which {cell} does not declare")
                    child_bits = child.bits(port)
                    if len(child_bits) != len(bits):
                        raise CheckError(f"{instance}.{port} has {len(bits)} bits, {cell} declares {len(child_bits)}")
                    for child_bit, bit in zip(child_bits, bits):
                        mapping[child_bit] = local(bit)
                self.flatten(modules, child, instance + ".", mapping)
                continue
            if cell not in self.cells and self.boxes is not None and cell not in self.boxes:
                raise CheckError(f"{instance} is a {cell}, which neither the netlist, the Liberty nor --black-box names")
            if cell not in self.cells or self.cells[cell].kind == "macro":
                self.macros.add(instance)
            elif self.cells[cell].kind == "unknown":
                raise CheckError(f"{instance} is a {cell}, whose Liberty state table the check cannot read")
            self.instances[instance] = (cell, {pin: [local(bit) for bit in bits] for pin, bits in pins.items()})

    def resolve(self):
        self.driver = defaultdict(list)
        self.loads = defaultdict(list)
        for port in self.inputs:
            self.add_driver(self.find(port), ("port", port))
        macro_pins = []
        for instance, (cell, pins) in self.instances.items():
            for pin, bits in pins.items():
                pins[pin] = [self.find(bit) for bit in bits]
            if instance in self.macros:
                directions = self.cells[cell].directions if cell in self.cells else {}
                for pin, bits in pins.items():
                    if directions and pin not in directions:
                        raise CheckError(f"{instance} connects {pin}, which {cell} does not have")
                    macro_pins.extend((instance, pin, directions.get(pin), net) for net in bits)
                continue
            library = self.cells[cell]
            for pin, bits in pins.items():
                direction = library.directions.get(pin)
                if direction is None:
                    raise CheckError(f"{instance} connects {pin}, which {cell} does not have")
                if library.kind == "passive":
                    continue
                if pin in library.unclassified:
                    raise CheckError(f"pin {pin} of {cell} ({instance}) is neither an input nor an output "
                                     "that the check can classify")
                for net in bits:
                    if net in ("0", "1"):
                        continue
                    if direction == "output":
                        self.add_driver(net, ("cell", instance, pin))
                    else:
                        self.loads[net].append((instance, pin))

        # Take a black box's pin as an output where nothing else drives its net, since it has no directions
        self.macro_inputs = 0
        self.macro_outputs = 0
        for instance, pin, direction, net in macro_pins:
            if direction is None:
                driven = net not in ("0", "1") and all(entry[0] == "macro" for entry in self.driver.get(net, []))
                direction = "output" if driven else "input"
            if direction == "output":
                self.macro_outputs += 1
                self.add_driver(net, ("macro", instance, pin))
            elif direction == "input":
                self.macro_inputs += 1
                self.loads[net].append((instance, pin))
            else:
                raise CheckError(f"pin {pin} of the macro {instance} is {direction}, which the check cannot judge")
        self.output_set = {self.find(port) for port in self.outputs}

    def add_driver(self, net, driver):
        if net in ("0", "1") or driver in self.driver[net]:
            return
        if driver[0] == "macro" and any(entry[0] == "macro" for entry in self.driver[net]):
            return
        self.driver[net].append(driver)
        if len(self.driver[net]) > 1:
            three_state = [entry for entry in self.driver[net]
                           if entry[0] == "cell" and entry[2] in self.cell_of(entry[1]).three_state]
            if len(three_state) < len(self.driver[net]):
                first, second = self.driver[net][:2]
                raise CheckError(f"net {net} is driven both by {describe(first)} and by {describe(second)}")

    def pin_nets(self, instance, pin):
        cell, pins = self.instances[instance]
        if pin not in pins or not pins[pin]:
            raise CheckError(f"pin {pin} of {instance} ({cell}) is not connected")
        return pins[pin]

    def cell_of(self, instance):
        return self.cells[self.instances[instance][0]]

    def drivers_of(self, net):
        if not self.driver.get(net):
            raise CheckError(f"net {net} has no driver")
        return self.driver[net]

    def pin_values(self, instance, pins_used):
        values = {}
        pins = self.instances[instance][1]
        for pin in pins_used:
            nets = pins.get(pin)
            if not nets:
                raise CheckError(f"pin {pin} of {instance} ({self.instances[instance][0]}) is not connected")
            if len(nets) != 1:
                raise CheckError(f"pin {pin} of {instance} has {len(nets)} bits")
            net = nets[0]
            if net in ("0", "1"):
                values[pin] = int(net)
            elif net in self.constant:
                values[pin] = self.constant[net]
        return values

    def view(self, instance, tree):
        library = self.cell_of(instance)
        return library.view(tree, self.pin_values(instance, support(tree)))

    def followed(self, instance, output):
        """Input nets that a logic output follows in function mode"""
        library = self.cell_of(instance)
        pins = set(self.view(instance, library.functions[output])[1])
        if output in library.three_state:
            pins |= self.view(instance, library.three_state[output])[1]
        nets = self.instances[instance][1]
        return [nets[pin][0] for pin in sorted(pins)]

    def hold(self, held):
        """Propagate the held ports and the tie cells through the logic"""
        self.constant = {}
        pending = []
        for port, value in held.items():
            self.constant[self.find(port)] = value
            pending.append(self.find(port))
        queue = []
        for instance, (cell, pins) in self.instances.items():
            if instance in self.macros:
                continue
            library = self.cells[cell]
            if library.kind == "tie" or (library.kind == "logic" and any(
                    net in ("0", "1") for pin in library.inputs for net in pins.get(pin, []))):
                queue.append(instance)
        while pending or queue:
            if pending:
                queue.extend(instance for instance, _ in self.loads.get(pending.pop(), [])
                             if instance not in self.macros and self.cell_of(instance).kind == "logic")
                continue
            instance = queue.pop()
            library = self.cell_of(instance)
            for output, tree in library.functions.items():
                nets = self.instances[instance][1].get(output)
                if not nets or nets[0] in self.constant or output in library.three_state:
                    continue
                value = self.view(instance, tree)[0]
                if value is not None:
                    self.constant[nets[0]] = value
                    pending.append(nets[0])


def describe(driver):
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"pin {driver[2]} of {driver[1]}"


class Resets:
    """Reset ports that can assert each net"""

    def __init__(self, netlist, reset_ports):
        self.netlist = netlist
        self.reset_ports = set(reset_ports)
        self.memo = {}
        self.pending = set()
        self.synchronizers = set()
        self.storage = [instance for instance, (cell, _) in netlist.instances.items()
                        if instance not in netlist.macros and netlist.cells[cell].kind in ("flop", "latch")]
        self.reset_nets = set()
        for instance in self.storage:
            for pin in netlist.cell_of(instance).resets:
                self.reset_nets.update(net for net in netlist.pin_nets(instance, pin) if not self.constant(net))

    def constant(self, net):
        return net in ("0", "1") or net in self.netlist.constant

    def of_net(self, net):
        if self.constant(net):
            return frozenset()
        if net in self.memo:
            return self.memo[net]
        if net in self.pending:
            raise CheckError(f"the reset logic loops at net {net}")
        self.pending.add(net)
        found = set()
        for driver in self.netlist.drivers_of(net):
            if driver[0] == "port":
                if driver[1] in self.reset_ports:
                    found.add(driver[1])
                continue
            if driver[0] == "macro":
                raise CheckError(f"reset net {net} comes from pin {driver[2]} of the macro {driver[1]}, "
                                 "whose resets are unknown")
            instance = driver[1]
            library = self.netlist.cell_of(instance)
            if library.kind in ("flop", "latch"):
                # A flop that drives a reset pin passes on the assertion of its own reset
                self.synchronizers.add(instance)
                found |= self.of_storage(instance)
            elif library.kind == "clock_gate":
                raise CheckError(f"reset net {net} comes from the clock gate {instance}")
            elif library.kind == "logic":
                for source in self.netlist.followed(instance, driver[2]):
                    found |= self.of_net(source)
        self.pending.discard(net)
        self.memo[net] = frozenset(found)
        return self.memo[net]

    def of_storage(self, instance):
        found = set()
        for pin in self.netlist.cell_of(instance).resets:
            for net in self.netlist.pin_nets(instance, pin):
                found |= self.of_net(net)
        return frozenset(found)

    def roots(self, net, seen):
        if net in seen or self.constant(net):
            return set()
        seen.add(net)
        found = set()
        for driver in self.netlist.drivers_of(net):
            if driver[0] == "port":
                if driver[1] in self.reset_ports:
                    found.add(("port", driver[1]))
            elif driver[0] == "cell":
                library = self.netlist.cell_of(driver[1])
                if library.kind in ("flop", "latch"):
                    found.add(("flop", register_name(driver[1])))
                elif library.kind == "logic":
                    for source in self.netlist.followed(driver[1], driver[2]):
                        found |= self.roots(source, seen)
        return found

    def label(self, net):
        """Name a reset net by its synchronizers, or else by its reset ports"""
        roots = self.roots(net, set())
        flops = sorted(name for kind, name in roots if kind == "flop")
        ports = sorted(name for kind, name in roots if kind == "port")
        return "&".join(flops or ports) or net


class Sources:
    """Asynchronous sources behind each net"""

    def __init__(self, netlist, resets):
        self.netlist = netlist
        self.resets = resets
        self.memo = {}
        self.macro_outputs = set()

    def step(self, net):
        """Sources where the trace ends, or else the nets to trace through"""
        if self.resets.constant(net):
            return frozenset(), None
        if net in self.resets.reset_nets:
            return frozenset([("reset", net)]), None
        inputs = []
        for driver in self.netlist.drivers_of(net):
            if driver[0] == "macro":
                self.macro_outputs.add(net)
            elif driver[0] == "cell":
                library = self.netlist.cell_of(driver[1])
                if library.kind in ("flop", "latch"):
                    return frozenset([("register", driver[1])]), None
                if library.kind == "logic":
                    inputs.extend(self.netlist.followed(driver[1], driver[2]))
        return (None, inputs) if inputs else (frozenset(), None)

    def of_net(self, net):
        stack = [(net, None)]
        on_path = set()
        while stack:
            current, inputs = stack.pop()
            if inputs is not None:
                on_path.discard(current)
                self.memo[current] = frozenset().union(*(self.memo[source] for source in inputs))
                continue
            if current in self.memo:
                continue
            if current in on_path:
                raise CheckError(f"the logic loops at net {current}")
            found, inputs = self.step(current)
            if found is not None:
                self.memo[current] = found
                continue
            on_path.add(current)
            stack.append((current, inputs))
            stack.extend((source, None) for source in inputs if source not in self.memo)
        return self.memo[net]


def gated_storage(netlist, gate):
    """Flops and latches behind a clock gate, and the other pins that its clock reaches"""
    pending = [net for pin in netlist.cell_of(gate).outputs for net in netlist.pin_nets(gate, pin)]
    seen = set()
    clocked = []
    beyond = 0
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in netlist.output_set:
            beyond += 1
        for instance, pin in netlist.loads.get(net, []):
            if instance in netlist.macros:
                beyond += 1
                continue
            library = netlist.cell_of(instance)
            if library.kind in ("flop", "latch"):
                if pin in library.clocks:
                    clocked.append(instance)
            elif library.kind == "logic" or (library.kind == "clock_gate" and pin in library.clocks):
                pins = netlist.instances[instance][1]
                pending.extend(out for pin in library.outputs for out in pins.get(pin, []))
    return clocked, beyond


def read_waivers(path):
    waivers = []
    if not os.path.isfile(path):
        raise CheckError(f"waiver file {path} does not exist")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3 or not fields[2].strip():
                raise CheckError(f"{path}:{number}: a waiver needs a sink pattern, a source pattern and a reason")
            waivers.append({"line": number, "sink": fields[0], "source": fields[1], "reason": fields[2].strip(),
                            "sink_match": glob_pattern(fields[0]), "source_match": glob_pattern(fields[1]),
                            "used": 0})
    return waivers


def held_ports(texts):
    held = {}
    for text in texts:
        port, _, value = text.partition("=")
        if value not in ("0", "1"):
            raise CheckError(f"--static {text}: give a port and the value it holds, such as scan_en=0")
        held[port] = int(value)
    return held


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def ports_text(ports):
    return ", ".join(sorted(ports)) if ports else "no reset"


def judged_pins(netlist, instance):
    """Inputs that function mode reads, and the count that the held ports leave unread"""
    library = netlist.cell_of(instance)
    others = library.inputs - library.resets
    if library.kind == "flop":
        others -= library.clocks
    if library.next_state is None:
        return sorted(others), 0
    listed = support(library.next_state)
    followed = netlist.view(instance, library.next_state)[1]
    values = netlist.pin_values(instance, listed)
    unread = len(listed - followed - set(values))
    return sorted((others - listed) | followed), unread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="gate netlist; repeat for more files")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty of the kit's cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", required=True, help="top-level reset port")
    parser.add_argument("--static", action="append", default=[],
                        help="PORT=VALUE, a port held in function mode, such as scan_en=0")
    parser.add_argument("--sync-first-stage", action="append", default=[],
                        help="instance name pattern of synchronizer first stages, whose inputs may cross")
    parser.add_argument("--black-box", action="append",
                        help="module left undefined on purpose; with it, any other undefined module is an error")
    parser.add_argument("--waivers", help="file of lines 'SINK_PATTERN SOURCE_PATTERN reason'")
    options = parser.parse_args()
    started = time.time()
    held = held_ports(options.static)
    waivers = read_waivers(options.waivers) if options.waivers else []

    # Read the cells
    cells = read_cells(options.liberty)
    kinds = defaultdict(int)
    for cell in cells.values():
        kinds[cell.kind] += 1
    say(f"{len(cells)} cells in {', '.join(options.liberty)}: "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    # Read and flatten the netlist
    for path in options.netlist:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} does not exist")
    netlist = Netlist(read_netlists(options.netlist), options.top, cells, options.black_box)
    used = defaultdict(int)
    for instance, (cell, _) in netlist.instances.items():
        used["macro" if instance in netlist.macros else cells[cell].kind] += 1
    say(f"{options.top}: {len(netlist.instances)} instances, "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(used.items()))
        + f"; {len(netlist.inputs)} input and {len(netlist.outputs)} output port bits")
    if netlist.macros:
        types = sorted({netlist.instances[instance][0] for instance in netlist.macros})
        say(f"black boxes: {counted(len(netlist.macros), 'instance')} of {', '.join(types)}, "
            f"{netlist.macro_inputs} input and {netlist.macro_outputs} output pin bits by their nets")

    # Hold the test ports at their function-mode values
    missing = [port for port in list(options.reset) + list(held) if port not in netlist.inputs]
    if missing:
        raise CheckError(f"{options.top} has no input port {', '.join(missing)}")
    netlist.hold(held)
    if held:
        say(f"held {', '.join(f'{port}={value}' for port, value in held.items())}: "
            f"{len(netlist.constant)} nets constant in function mode")

    # Resolve the reset of every flop and latch
    resets = Resets(netlist, options.reset)
    storage_resets = {instance: resets.of_storage(instance) for instance in resets.storage}
    domains = defaultdict(int)
    for ports in storage_resets.values():
        domains[ports] += 1
    for ports, count in sorted(domains.items(), key=lambda item: sorted(item[0])):
        say(f"{counted(count, 'register')} cleared by {ports_text(ports)}")
    say(f"{counted(len(resets.reset_nets), 'reset net')}, "
        f"{counted(len(resets.synchronizers), 'register')} driving reset pins")
    for port in options.reset:
        if not any(port in ports for ports in domains):
            raise CheckError(f"reset port {port} clears no flop")

    # Gather the sink pins
    sync_patterns = [glob_pattern(pattern) for pattern in options.sync_first_stage]
    sinks = []
    first_stages = set()
    unread = 0
    for instance in resets.storage:
        if any(pattern.fullmatch(instance) for pattern in sync_patterns):
            first_stages.add(instance)
        pins, left = judged_pins(netlist, instance)
        unread += left
        for pin in pins:
            for net in netlist.pin_nets(instance, pin):
                sinks.append((instance, pin, net, storage_resets[instance]))
    gates = [instance for instance, (cell, _) in netlist.instances.items()
             if instance not in netlist.macros and cells[cell].kind == "clock_gate"]
    for gate in gates:
        clocked, beyond = gated_storage(netlist, gate)
        # Take a gate that also clocks a macro or a port as clearing nothing, since their resets are unknown
        common = frozenset(options.reset)
        for instance in clocked:
            common &= storage_resets[instance]
        if beyond or not clocked:
            common = frozenset()
        say(f"clock gate {gate}: clocks {counted(len(clocked), 'register')} and {beyond} macro pins or ports, "
            f"enable judged as cleared by {ports_text(common)}")
        library = netlist.cell_of(gate)
        for pin in sorted(library.inputs - library.clocks):
            for net in netlist.pin_nets(gate, pin):
                sinks.append((gate, pin, net, common))
    say(f"{counted(len(sinks), 'sink pin')} on {counted(len(resets.storage), 'register')} "
        f"and {counted(len(gates), 'clock gate')}")
    if sync_patterns:
        say(f"{len(first_stages)} flops match the synchronizer first stages {' '.join(options.sync_first_stage)}")
    say(f"not judged: {counted(len(netlist.outputs), 'output port bit')}, "
        f"{counted(netlist.macro_inputs, 'macro input pin bit')}, "
        f"{counted(unread, 'register input')} that the held ports leave unread")

    # Trace each sink to the sources that its reset does not cover
    sources = Sources(netlist, resets)
    groups = {}
    into_first_stages = 0
    for instance, pin, net, sink_ports in sinks:
        for source in sources.of_net(net):
            if source[0] == "reset":
                source_ports = resets.of_net(source[1])
            else:
                source_ports = storage_resets[source[1]]
            if source_ports <= sink_ports:
                continue
            if instance in first_stages:
                into_first_stages += 1
                continue
            if source[0] == "reset":
                kind = "reset port" if source[1] in netlist.inputs else "reset net of"
                source_name, source_bit = resets.label(source[1]), source[1]
            else:
                kind = "reset synchronizer" if source[1] in resets.synchronizers else "register"
                source_name, source_bit = register_group(source[1]), register_name(source[1])
            key = (register_group(instance), kind, source_name)
            group = groups.setdefault(key, {"sinks": set(), "pins": set(), "sources": set(),
                                            "sink_ports": set(), "source_ports": set(), "waiver": None})
            group["sinks"].add(register_name(instance))
            group["pins"].add(pin)
            group["sources"].add(source_bit)
            group["sink_ports"].add(sink_ports)
            group["source_ports"].add(source_ports)
    say(f"traced {len(sinks)} sink pins through {len(sources.memo)} nets, {time.time() - started:.0f} s")
    if sources.macro_outputs:
        say(f"{len(sources.macro_outputs)} macro output bits reached, read as sources that no reset clears")
    if first_stages:
        say(f"{counted(into_first_stages, 'crossing')} into synchronizer first stages, allowed")

    # Match the waivers against the crossing groups
    for (sink, _, source), group in groups.items():
        for waiver in waivers:
            if waiver["sink_match"].fullmatch(sink) and waiver["source_match"].fullmatch(source):
                group["waiver"] = waiver
                waiver["used"] += 1
                break

    # Report the crossing groups and their sources
    crossings = 0
    waived = 0
    reach = defaultdict(lambda: [set(), set()])
    for (sink, kind, source), group in sorted(groups.items()):
        sink_ports = " or ".join(ports_text(ports) for ports in sorted(group["sink_ports"], key=sorted))
        source_ports = " or ".join(ports_text(ports) for ports in sorted(group["source_ports"], key=sorted))
        text = (f"{sink} ({counted(len(group['sinks']), 'bit')}, {'/'.join(sorted(group['pins']))}, "
                f"cleared by {sink_ports}) <- {kind} {source} ({counted(len(group['sources']), 'bit')}, "
                f"asserted by {source_ports})")
        if group["waiver"]:
            waived += 1
            say(f"waived {text}: {group['waiver']['reason']}")
            continue
        crossings += 1
        say(f"crossing {text}")
        reach[(kind, source)][0].add(sink)
        reach[(kind, source)][1].update(group["sinks"])
    for (kind, source), (registers, bits) in sorted(reach.items()):
        say(f"source {kind} {source}: into {counted(len(registers), 'register')}, {counted(len(bits), 'bit')}")
    torn = set().union(*(group["sinks"] for group in groups.values() if not group["waiver"]))
    say(f"{counted(len(groups), 'crossing group')}, {waived} waived, {crossings} left, "
        f"into {counted(len(torn), 'register bit')} from {counted(len(reach), 'source')}, {time.time() - started:.0f} s")
    unused = [waiver for waiver in waivers if not waiver["used"]]
    for waiver in unused:
        say(f"waiver on line {waiver['line']} ({waiver['sink']} {waiver['source']}) matches no crossing")
    if crossings or unused:
        extra = f", {counted(len(unused), 'waiver')} matching nothing" if unused else ""
        print(f"reset crossings: FAIL, {counted(crossings, 'crossing')}{extra}")
        return 1
    print(f"reset crossings: PASS, {waived} waived")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, NetlistError, OSError, RecursionError) as error:
        say(f"cannot run: {error}")
        print("reset crossings: ERROR, the check could not run")
        sys.exit(2)
