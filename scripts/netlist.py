# structural Verilog as the layout tools write it

import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text, path):
    found = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        if match.lastgroup != "space":
            found.append(match.group())
    return found


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """The bits of a declared net or port, most significant first."""
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Reader:
    def __init__(self, text, path):
        self.items = tokens(text, path)
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            raise NetlistError(f"{self.path}: ends early")
        item = self.items[self.at]
        if expected is not None and item != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', read '{item}' near token {self.at}")
        self.at += 1
        return item

    def identifier(self):
        item = self.take()
        if item.startswith("\\"):
            return item
        if not re.match(r"[A-Za-z_]", item):
            raise NetlistError(f"{self.path}: expected a name, read '{item}'")
        return item

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """A connection as a list of bit names (constants as '1'b0' and so on)."""
        item = self.peek()
        if item == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if item == ")":
            return []
        if re.match(r"\d", item):
            value = self.take()
            if "'" not in value:
                raise NetlistError(f"{self.path}: unsized constant {value}")
            return constant_bits(value, self.path)
        name = self.identifier()
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def constant_bits(value, path):
    size, digits = value.split("'")
    base = digits[0].lower()
    digits = digits[1:].replace("_", "")
    if base != "b":
        if any(c in "xXzZ?" for c in digits):
            raise NetlistError(f"{path}: constant {value} is not binary")
        digits = format(int(digits, {"h": 16, "o": 8, "d": 10}[base]), "b")
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in digits]


def read(path):
    """Every module of a netlist file, by name."""
    text = open(path).read()
    reader = Reader(text, path)
    modules = {}
    while reader.peek() is not None:
        if reader.peek() != "module":
            raise NetlistError(f"{path}: expected 'module', read '{reader.peek()}'")
        module = read_module(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def read_module(reader):
    reader.take("module")
    module = Module(reader.identifier())
    if reader.peek() == "(":
        reader.take()
        while reader.peek() != ")":
            module.ports.append(reader.identifier())
            if reader.peek() == ",":
                reader.take()
        reader.take(")")
    reader.take(";")

    while True:
        item = reader.peek()
        if item == "endmodule":
            reader.take()
            return module
        if item in ("input", "output", "inout", "wire"):
            reader.take()
            width = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.identifier()
                if width:
                    module.widths[name] = width
                if item != "wire":
                    module.directions[name] = item
                if reader.take() == ";":
                    break
        elif item == "assign":
            reader.take()
            left = reader.expression(module)
            reader.take("=")
            right = reader.expression(module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{reader.path}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
        else:
            cell = reader.identifier()
            if reader.peek() == "#":
                raise NetlistError(f"{reader.path}: parameters on instance of {cell}")
            name = reader.identifier()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.identifier()
                reader.take("(")
                pins[pin] = reader.expression(module)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            module.instances.append(Instance(cell, name, pins))


def read_ports(paths):
    """Pin directions and widths of every module in the cell and macro models."""
    found = {}
    declaration = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*"
        r"([A-Za-z_][\w$]*(?:\s*,\s*(?!(?:input|output|inout)\b)[A-Za-z_][\w$]*)*)")
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            module = found.setdefault(match.group(1), Module(match.group(1)))
            for item in declaration.finditer(match.group(2)):
                for name in re.split(r"\s*,\s*", item.group(4)):
                    module.directions[name] = item.group(1)
                    if item.group(2) is not None:
                        module.widths[name] = (int(item.group(2)), int(item.group(3)))
    return found
