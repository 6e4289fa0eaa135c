"""Reader for flat gate-level Verilog as written by OpenROAD, and the bit-level connectivity the checks trace through."""

import re

TOKEN = re.compile(r"""\s*(?:
      (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<based>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
    | (?P<number>\d+)
    | (?P<symbol>\S))""", re.X)
COMMENT = re.compile(r"/\*.*?\*/|(?<!\S)//[^\n]*", re.S)
SIMPLE = re.compile(r"[A-Za-z_][\w$]*\Z")


class NetlistError(Exception):
    pass


def canonical(identifier):
    """An escaped name that needs no escape is the plain name."""
    if identifier.startswith("\\") and SIMPLE.match(identifier[1:]):
        return identifier[1:]
    return identifier


def constant_bits(text):
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = bin(int(digits))[2:]
    else:
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("x" if digit != "z" else "z") * per_digit
            else:
                value += format(int(digit, 16), f"0{per_digit}b")
    size = int(size) if size else len(value)
    value = value[-size:].rjust(size, "0")
    return [f"const:{bit}" for bit in value]


class Instance:
    __slots__ = ("cell", "name", "raw_name", "pins")

    def __init__(self, cell, name, raw_name):
        self.cell = cell
        self.name = name
        self.raw_name = raw_name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []
        self._drivers = None
        self._loads = None

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        text = COMMENT.sub(" ", text)
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            self.tokens.append((kind, match.group(kind)))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            return (None, None)
        return self.tokens[self.position]

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}' at token {self.position}")
        return token

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found '{value}' at token {self.position}")
        return canonical(value), value

    def bit_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "based":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits("'d" + value)
        name, _ = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take()[1])
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{name}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def parse(self):
        modules = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value != "module":
                raise NetlistError(f"expected 'module', found '{value}'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        name, _ = self.identifier()
        module = Module(name)
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                port, _ = self.identifier()
                module.port_order.append(port)
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                width = self.bit_range() if self.peek()[1] == "[" else None
                while True:
                    net, _ = self.identifier()
                    if width:
                        module.widths[net] = width
                    if value != "wire":
                        module.ports[net] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns += list(zip(target, source))
            elif kind in ("name", "escaped"):
                cell = canonical(value)
                instance_name, raw = self.identifier()
                instance = Instance(cell, instance_name, raw)
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin, _ = self.identifier()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append(instance)
            else:
                raise NetlistError(f"unexpected '{value}' in module {module.name}")


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            for name, module in Parser(handle.read()).parse().items():
                if name in modules:
                    raise NetlistError(f"module {name} is defined twice")
                modules[name] = module
    return modules


def read_cell_directions(path):
    """Pin directions of every module in a Verilog library (cells or SRAM models)."""
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    directions = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        pins = {}
        for declaration in re.finditer(
                r"\b(input|output|inout)\b\s*(?:wire|logic|reg)?\s*(\[[^\]]*\])?\s*([\w\s,]+?)\s*[;,)]",
                match.group(2)):
            direction, width, names = declaration.groups()
            for pin in re.split(r"[\s,]+", names.strip()):
                if pin and pin not in ("input", "output", "inout", "wire", "logic", "reg"):
                    pins.setdefault(pin, (direction, width))
        directions[match.group(1)] = pins
    return directions


class Design:
    """Netlist modules with the pin directions of every leaf cell."""

    def __init__(self, modules, leaf_directions):
        self.modules = modules
        self.leaves = leaf_directions

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin)
        entry = self.leaves.get(cell, {}).get(pin)
        return entry[0] if entry else None

    def pin_bits(self, instance, pin):
        """Bit names of an instance pin, MSB first, as seen inside its cell."""
        cell = instance.cell
        if cell in self.modules:
            return self.modules[cell].bits(pin)
        width = self.leaves.get(cell, {}).get(pin, (None, None))[1]
        if width:
            msb, lsb = (int(value) for value in width.strip("[]").split(":"))
            step = -1 if msb >= lsb else 1
            return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]
        return [pin]

    def drivers(self, module):
        """Driver of every bit: ('port', bit), ('cell', instance, pin bit), ('assign', source bit)."""
        if module._drivers is not None:
            return module._drivers
        drivers = {}
        conflicts = set()

        def add(bit, driver):
            if bit.startswith("const:"):
                return
            if bit in drivers:
                conflicts.add(bit)
            drivers[bit] = driver

        for port, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(port):
                    add(bit, ("port", bit))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                if self.pin_direction(instance.cell, pin) != "output":
                    continue
                pin_bits = self.pin_bits(instance, pin)
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits on a {len(pin_bits)}-bit pin")
                for pin_bit, bit in zip(pin_bits, bits):
                    add(bit, ("cell", instance, pin_bit))
        for target, source in module.assigns:
            add(target, ("assign", source))
        module._drivers = drivers
        module.conflicts = conflicts
        return drivers

    def instance_pin_net(self, instance, pin_bit):
        pin = pin_bit.split("[")[0]
        bits = instance.pins.get(pin)
        if bits is None:
            return None
        pin_bits = self.pin_bits(instance, pin)
        if len(pin_bits) != len(bits):
            raise NetlistError(f"{instance.name}.{pin}: {len(bits)} bits on a {len(pin_bits)}-bit pin")
        return bits[pin_bits.index(pin_bit)]
