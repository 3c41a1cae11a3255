# ============================================================================
# netlist.py: structural Verilog reader for written netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value, match.start()))
    if position != len(text):
        raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
    return tokens


def constant_bits(literal):
    size, _, rest = literal.partition("'")
    base = rest.strip().lstrip("sS")[0].lower()
    digits = rest.strip().lstrip("sS")[1:].replace("_", "").lower()
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"{width}'b{bit}" for bit in bits]


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------
class Instance:
    __slots__ = ("name", "cell", "pins", "start", "end")

    def __init__(self, name, cell, start):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.start = start
        self.end = start


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.wires = {}
        self.instances = {}
        self.assigns = []

    def expand(self, name):
        if name in self.ports:
            return self.ports[name][1]
        if name in self.wires:
            return self.wires[name]
        return [name]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None, -1)

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        token = self.tokens[self.index]
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r} at offset {token[2]}, found {token[1]!r}")
        self.index += 1
        return token

    def skip_statement(self):
        depth = 0
        while True:
            kind, value, _ = self.take()
            if value in "([{" and kind == "symbol":
                depth += 1
            elif value in ")]}" and kind == "symbol":
                depth -= 1
            elif value == ";" and kind == "symbol" and depth == 0:
                return

    def bounds(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{" and kind == "symbol":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            if "'" not in value:
                return constant_bits(f"32'd{value}")
            return constant_bits(value)
        self.take()
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
                self.take("]")
                return [f"{value}[{bit}]" for bit in bit_range(msb, lsb)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.expand(value)

    def module(self, known_ports):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value, _ = self.take()
                if kind in ("name", "escaped") and value not in DIRECTIONS:
                    module.order.append(value)
            self.take(")")
        self.take(";")

        while True:
            kind, value, start = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "supply0", "supply1", "tri"):
                self.take()
                span = self.bounds() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    bits = [f"{name}[{bit}]" for bit in bit_range(*span)] if span else [name]
                    if value in DIRECTIONS:
                        module.ports[name] = (value, bits)
                    elif name not in module.ports:
                        module.wires[name] = bits
                    if self.take()[1] == ";":
                        break
                continue
            if value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths at offset {start}")
                module.assigns.extend(zip(left, right))
                continue
            if kind in ("name", "escaped"):
                self.instance(module, known_ports)
                continue
            self.skip_statement()

    def instance(self, module, known_ports):
        cell = self.take()[1]
        start = self.peek()[2]
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += {"(": 1, ")": -1}.get(value, 0)
        instance = Instance(self.take()[1], cell, start)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            pin_bits = known_ports.get(cell, {}).get(pin)
            if pin_bits is None or len(pin_bits) == 1:
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                elif bits:
                    for offset, bit in enumerate(reversed(bits)):
                        instance.pins[f"{pin}[{offset}]"] = bit
            else:
                if len(bits) != len(pin_bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits "
                                       f"on a {len(pin_bits)}-bit pin")
                instance.pins.update(zip(pin_bits, bits))
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        end_token = self.take(";")
        instance.end = end_token[2] + 1
        module.instances[instance.name] = instance


# ----------------------------------------------------------------------------
# Cell pin directions from the kit's models
# ----------------------------------------------------------------------------
MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
MODEL_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?"
                        r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)


def model_ports(paths, wanted=None):
    """Port directions and bits of every module in the model files, as
    {cell: {port: (direction, [bits])}}."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive", "", text, flags=re.M | re.S)
        for match in MODEL_MODULE.finditer(text):
            name = match.group(1)
            if wanted is not None and name not in wanted:
                continue
            body = re.sub(r"\b(function|task)\b.*?\bend(function|task)\b", "", match.group(3), flags=re.S)
            body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
            ports = {}
            for port in MODEL_PORT.finditer(body):
                direction = port.group(1)
                for port_name in port.group(5).split(","):
                    port_name = port_name.strip()
                    if not port_name:
                        continue
                    if port.group(2):
                        span = bit_range(int(port.group(3)), int(port.group(4)))
                        bits = [f"{port_name}[{bit}]" for bit in span]
                    else:
                        bits = [port_name]
                    ports[port_name] = (direction, bits)
            cells[name] = ports
    return cells


def read_modules(paths, cell_ports):
    """Read netlist files; every module's ports become known to the instances
    of the files that follow, so list partitions ahead of the top."""
    known = {cell: {port: bits for port, (_, bits) in ports.items()} for cell, ports in cell_ports.items()}
    modules = {}
    texts = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        parser = Parser(tokenize(text))
        while parser.index < len(parser.tokens):
            if parser.peek()[1] != "module":
                raise NetlistError(f"{path}: expected a module at offset {parser.peek()[2]}")
            module = parser.module(known)
            module.path = path
            modules[module.name] = module
            known[module.name] = {port: bits for port, (_, bits) in module.ports.items()}
        texts[path] = text
    return modules, texts


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Connectivity:
    """Drivers and loads of every net of one module, with assigns merged."""

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.drivers = {}
        for name, (direction, bits) in module.ports.items():
            for bit in bits:
                net = self.find(bit)
                if direction == "input":
                    self.drivers.setdefault(net, []).append(("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        for instance in module.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                raise NetlistError(f"{module.name}: no model for cell {instance.cell} ({instance.name})")
            for pin, bit in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: {instance.cell} has no pin {pin} ({instance.name})")
                net = self.find(bit)
                if direction == "output":
                    self.drivers.setdefault(net, []).append((instance.name, pin))
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if "'" in first:
                first, second = second, first
            self.parent[first] = second

    def net(self, instance, pin):
        bit = self.module.instances[instance].pins.get(pin)
        return None if bit is None else self.find(bit)

    def port_net(self, bit):
        return self.find(bit)


def pin_directions(cell_ports, modules):
    directions = {}
    for cell, ports in cell_ports.items():
        table = {}
        for port, (direction, bits) in ports.items():
            for bit in bits:
                table[bit] = direction
            table[port] = direction
        directions[cell] = table
    for name, module in modules.items():
        table = {}
        for port, (direction, bits) in module.ports.items():
            for bit in bits:
                table[bit] = direction
            table[port] = direction
        directions[name] = table
    return directions
