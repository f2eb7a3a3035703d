"""Structural netlist and Liberty reading for the scan chain trace."""

import re

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|(\\\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(\S)",
    re.S,
)
SCAN_NEXT_STATE = re.compile(r"^\((\w+)\*(\w+)\)\+\((\w+)'\*(\w+)\)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, based, number, other = match.groups()
        if escaped:
            yield escaped
        elif word:
            yield word
        elif based:
            yield based
        elif number:
            yield number
        elif other:
            yield other


class Reader:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of text")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first; constants become '0' or '1'."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise NetlistError(f"{self.source}: unknown constant {token}")
            number = int(digits, base)
            width = int(width) if width else 32
            return [str((number >> bit) & 1) for bit in range(width - 1, -1, -1)]
        name = token
        if self.peek() == "[":
            if self.peek(2) == ":":
                msb, lsb = self.range()
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("[")
            index = self.take()
            self.take("]")
            return [f"{name}[{index}]"]
        return module.bits(name)


def read_netlists(paths):
    """Modules of structural Verilog files, keyed by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(handle.read(), path)
        while reader.peek() is not None:
            if reader.take() != "module":
                continue
            module = Module(reader.take())
            if reader.peek() == "(":
                reader.take("(")
                while True:
                    token = reader.take()
                    if token == ")":
                        break
                    if token != ",":
                        module.ports.append(token)
            reader.take(";")
            while True:
                token = reader.take()
                if token == "endmodule":
                    break
                if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                    span = reader.range() if reader.peek() == "[" else None
                    while True:
                        name = reader.take()
                        if span:
                            module.ranges[name] = span
                        if token in ("input", "output", "inout"):
                            module.directions[name] = token
                        if reader.take() == ";":
                            break
                elif token == "assign":
                    left = reader.expression(module)
                    reader.take("=")
                    right = reader.expression(module)
                    reader.take(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                    module.assigns.extend(zip(left, right))
                elif token in ("reg", "parameter", "localparam", "specify", "timeunit", "timeprecision"):
                    reader.skip_statement()
                else:
                    cell = token
                    if reader.peek() == "#":
                        raise NetlistError(f"{path}: parameters on instance of {cell} in {module.name}")
                    name = reader.take()
                    pins = {}
                    reader.take("(")
                    while reader.peek() != ")":
                        if reader.peek() == ",":
                            reader.take()
                            continue
                        reader.take(".")
                        pin = reader.take()
                        reader.take("(")
                        pins[pin] = reader.expression(module)
                        reader.take(")")
                    reader.take(")")
                    reader.take(";")
                    module.instances.append((cell, name, pins))
            modules[module.name] = module
    return modules


def read_liberty(paths):
    """Cells of Liberty files: pin directions, output functions and flip-flop next states."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            # The test_cell group repeats the pins and the flip-flop without scan
            chunk = re.split(r"\btest_cell\s*\(", chunk, maxsplit=1)[0]
            pins = {}
            for match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\bpin\s*\(|\Z)", chunk, re.S):
                body = match.group(2)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body)
                pins[match.group(1)] = {
                    "direction": direction.group(1) if direction else None,
                    "function": function.group(1).replace(" ", "") if function else None,
                }
            flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", chunk, re.S)
            next_state = None
            if flop:
                state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3))
                next_state = state.group(1).replace(" ", "") if state else None
            cells[name] = {
                "pins": pins,
                "flop": (flop.group(1), flop.group(2)) if flop else None,
                "next_state": next_state,
                "latch": bool(re.search(r"\blatch\s*\(", chunk)) or "clock_gating_integrated_cell" in chunk,
            }
    return cells


def classify(cell):
    """How each output pin passes a chain bit: ('wire', input, inverted) or ('scan', scan input, inverted)."""
    outputs = {pin: data for pin, data in cell["pins"].items() if data["direction"] == "output"}
    inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
    roles = {}
    if cell["flop"] and cell["next_state"]:
        match = SCAN_NEXT_STATE.match(cell["next_state"])
        if match and match.group(1) == match.group(3):
            state, state_inverted = cell["flop"]
            for pin, data in outputs.items():
                if data["function"] == state:
                    roles[pin] = ("scan", match.group(2), False)
                elif data["function"] == state_inverted:
                    roles[pin] = ("scan", match.group(2), True)
        return roles
    if cell["flop"] or cell["latch"] or len(inputs) != 1:
        return roles
    for pin, data in outputs.items():
        if data["function"] == inputs[0]:
            roles[pin] = ("wire", inputs[0], False)
        elif data["function"] in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            roles[pin] = ("wire", inputs[0], True)
    return roles


class Design:
    """Drivers of every net of each module, for walking a chain backwards."""

    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.roles = {name: classify(cell) for name, cell in cells.items()}
        self.drivers = {}
        for module in modules.values():
            drivers = {}
            for bit in module.port_bits("input"):
                drivers[bit] = ("port", bit)
            for left, right in module.assigns:
                drivers[left] = ("assign", right)
            for cell, name, pins in module.instances:
                if cell in cells:
                    for pin, data in cells[cell]["pins"].items():
                        if data["direction"] == "output" and pin in pins:
                            for bit in pins[pin]:
                                drivers[bit] = ("cell", cell, name, pin, bit)
                elif cell in modules:
                    child = modules[cell]
                    for port in child.ports:
                        if child.directions.get(port) != "output" or port not in pins:
                            continue
                        child_bits = child.bits(port)
                        if len(child_bits) != len(pins[port]):
                            raise NetlistError(f"{module.name}.{name}: port {port} has {len(pins[port])} bits, "
                                               f"{cell} declares {len(child_bits)}")
                        for bit, child_bit in zip(pins[port], child_bits):
                            drivers[bit] = ("child", cell, name, child_bit)
            self.drivers[module.name] = drivers
        self.instances = {
            module.name: {name: (cell, pins) for cell, name, pins in module.instances}
            for module in modules.values()
        }

    def scan_flops(self, module_name):
        """Every scan flip-flop of a module and of the modules below it, by hierarchical name."""
        found = []
        for cell, name, _ in self.modules[module_name].instances:
            if any(role[0] == "scan" for role in self.roles.get(cell, {}).values()):
                found.append(name)
            elif cell in self.modules:
                found.extend(f"{name}/{inner}" for inner in self.scan_flops(cell))
        return found

    def trace(self, module_name, net, prefix=""):
        """Walk back from a net to an input port: (port bit, flops from the port onwards, inversion)."""
        flops = []
        inverted = False
        seen = set()
        where = f"{prefix}{net}"
        while True:
            if net in seen:
                raise NetlistError(f"the chain loops at {where}")
            seen.add(net)
            if net in ("0", "1"):
                raise NetlistError(f"{where} is tied to {net}")
            driver = self.drivers[module_name].get(net)
            if driver is None:
                raise NetlistError(f"net {net} at {where} has no driver")
            if driver[0] == "port":
                flops.reverse()
                return driver[1], flops, inverted
            if driver[0] == "assign":
                net = driver[1]
                continue
            if driver[0] == "child":
                _, cell, name, child_bit = driver
                port, inner, inner_inverted = self.trace(cell, child_bit, f"{prefix}{name}/")
                flops.extend(reversed([f"{name}/{flop}" for flop in inner]))
                inverted ^= inner_inverted
                pins = self.instances[module_name][name][1]
                base = port.split("[")[0]
                child_bits = self.modules[cell].bits(base)
                if base not in pins:
                    raise NetlistError(f"pin {port} of {prefix}{name} is not connected")
                net = pins[base][child_bits.index(port)]
                where = f"pin {port} of {prefix}{name}"
                continue
            _, cell, name, pin, _ = driver
            role = self.roles.get(cell, {}).get(pin)
            if role is None:
                raise NetlistError(f"{where} is driven by {cell} {prefix}{name}, "
                                   "which is neither a buffer, an inverter nor a scan flip-flop")
            kind, source_pin, pin_inverted = role
            inverted ^= pin_inverted
            if kind == "scan":
                flops.append(name)
            pins = self.instances[module_name][name][1]
            if source_pin not in pins or len(pins[source_pin]) != 1:
                raise NetlistError(f"pin {source_pin} of {prefix}{name} is not connected")
            net = pins[source_pin][0]
            where = f"pin {source_pin} of {prefix}{name}"
