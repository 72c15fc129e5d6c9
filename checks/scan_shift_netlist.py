import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


@dataclass
class Instance:
    cell: str
    name: str
    raw_name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"cannot read netlist text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            yield "name", value[1:], value
        else:
            yield kind, value, value
    if position != len(text):
        raise ValueError(f"cannot read netlist text at offset {position}")


def number_bits(value):
    if "'" not in value:
        return [f"1'b{b}" for b in format(int(value), "032b")]
    width, rest = value.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(d * per_digit if d in "xz?" else format(int(d, 16), f"0{per_digit}b") for d in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in bits]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None or (value is not None and item[1] != value):
            raise ValueError(f"expected {value!r}, found {item[1]!r} (token {self.index})")
        self.index += 1
        return item

    def skip_to(self, value):
        while self.peek()[1] != value:
            self.take()
        self.take()

    def range_(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value, _ = self.take()
            if value in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.skip_to(")")
        if self.peek()[1] == "(":
            self.skip_to(")")
        self.take(";")
        while True:
            kind, value, raw = self.take()
            if value in ("endmodule", "endprimitive"):
                return module
            if value in DIRECTIONS or value in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.extend(zip(left, right))
            elif kind == "name" and self.peek()[0] == "name":
                self.instance(module, value)
            elif kind == "name" and self.peek()[1] == "#":
                self.take("#")
                self.take("(")
                depth = 1
                while depth:
                    symbol = self.take()[1]
                    depth += {"(": 1, ")": -1}.get(symbol, 0)
                if self.peek()[0] == "name":
                    self.instance(module, value)

    def declaration(self, module, keyword):
        span = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed"):
            self.take()
        if self.peek()[1] == "[":
            span = self.range_()
        while True:
            kind, name, _ = self.take()
            if kind != "name":
                raise ValueError(f"bad declaration near {name!r} in {module.name}")
            if span:
                module.ranges[name] = span
            if keyword in DIRECTIONS:
                module.ports[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            while self.peek()[1] != ";":
                self.take()
            self.take(";")
            return

    def expression(self, module):
        kind, value, raw = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return number_bits(value)
        if kind != "name":
            raise ValueError(f"unexpected {value!r} in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{value}[{i}]" for i in range(high, low + step, step)]
        if value in module.ranges and not raw.startswith("\\"):
            msb, lsb = module.ranges[value]
            step = -1 if msb >= lsb else 1
            return [f"{value}[{i}]" for i in range(msb, lsb + step, step)]
        return [value]

    def instance(self, module, cell):
        _, name, raw = self.take()
        instance = Instance(cell, name, raw)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read_modules(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()


def read_headers(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
    found = {}
    for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.DOTALL):
        module = Module(name)
        header = body.split(";", 1)[0]
        if re.search(r"\b(input|output|inout)\b", header):
            body = header
        parts = re.split(r"\b(input|output|inout)\b", body)
        for direction, declaration in zip(parts[1::2], parts[2::2]):
            declaration = re.split(r"[;)]", declaration)[0]
            declaration = re.sub(r"\b(wire|reg|logic|signed|var)\b", " ", declaration)
            span = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration)
            if span:
                declaration = declaration[span.end():]
            for port in re.findall(r"[A-Za-z_]\w*", declaration):
                module.ports[port] = direction
                if span:
                    module.ranges[port] = (int(span.group(1)), int(span.group(2)))
        found[name] = module
    return found


def pin_bits(definition, pin, count):
    span = definition.ranges.get(pin) if definition else None
    if span is None:
        return [pin] if count == 1 else [f"{pin}[{i}]" for i in range(count - 1, -1, -1)]
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]


class Design:
    def __init__(self, module, definitions):
        self.module = module
        self.definitions = definitions
        self.drivers = {}
        self.inputs = {}
        for port, direction in module.ports.items():
            if direction == "input":
                for bit in pin_bits(module, port, 1):
                    self.drivers[bit] = ("port", bit)
        for instance in module.instances:
            definition = definitions.get(instance.cell)
            if definition is None:
                raise ValueError(f"no definition of {instance.cell} ({instance.name})")
            connections = {}
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                names = pin_bits(definition, pin, len(bits))
                if len(names) != len(bits):
                    raise ValueError(f"{instance.name}.{pin}: {len(bits)} bits for a {len(names)}-bit pin")
                direction = definition.ports.get(pin)
                for name, net in zip(names, bits):
                    connections[name] = net
                    if direction == "output" and not net.startswith("1'b"):
                        if net in self.drivers:
                            raise ValueError(f"net {net} has two drivers")
                        self.drivers[net] = (instance, name)
            self.inputs[instance.name] = connections
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)
