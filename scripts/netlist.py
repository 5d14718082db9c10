import re

# TOKENS
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "tri", "supply0", "supply1",
            "assign", "reg", "logic"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins          # pin -> list of bit names, most significant first
        self.line = line


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}      # port -> direction
        self.ranges = {}          # port or wire -> (msb, lsb)
        self.instances = []
        self.assigns = []         # (target bit, source bit)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        found = []
        for port in self.port_order:
            if direction is None or self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


def expand_constant(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = format(value, "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * per_digit
            else:
                bits += format(int(digit, 16), "b").zfill(per_digit)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


def tokenize(text, path):
    tokens = []
    lines = []
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}:{line}: unreadable text")
        kind = match.lastgroup
        value = match.group(kind)
        position = match.end()
        if kind not in ("space", "comment"):
            tokens.append((kind, value))
            lines.append(line)
        line += value.count("\n")
    if position != len(text):
        raise NetlistError(f"{path}:{line}: unreadable text")
    return tokens, lines


class Parser:
    def __init__(self, tokens, lines, path):
        self.tokens = tokens
        self.lines = lines
        self.path = path
        self.position = 0

    def fail(self, message):
        line = self.lines[min(self.position, len(self.lines) - 1)] if self.lines else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", "")

    def take(self):
        token = self.peek()
        if token[0] == "end":
            self.fail("file ends inside a statement")
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value
        if kind == "name" and value not in KEYWORDS:
            return value
        self.fail(f"expected a name, found '{value}'")

    def number(self):
        kind, value = self.take()
        if kind != "number":
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.expect("[")
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    # A connection: a name, a bit or part of one, a constant or a concatenation.
    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.expect("}")
                return bits
        if kind == "constant":
            self.take()
            return expand_constant(value)
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def declaration(self, module, keyword):
        bus = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
                if name not in module.port_order:
                    module.port_order.append(name)
            if bus is not None:
                module.ranges[name] = bus
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect(";")
            return

    def instance(self, module, cell):
        line = self.lines[self.position - 1]
        if self.peek()[1] == "#":
            self.fail(f"parameters on an instance of {cell} are not read")
        name = self.identifier()
        pins = {}
        self.expect("(")
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    self.fail(f"{name}: connections by order are not read")
                self.take()
                pin = self.identifier()
                self.expect("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.expect(")")
                if self.peek()[1] == ",":
                    self.take()
                    continue
                break
        self.expect(")")
        self.expect(";")
        module.instances.append(Instance(cell, name, pins, line))

    def module(self):
        self.expect("module")
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DIRECTIONS:
                    self.fail("port declarations in the header are not read")
                module.port_order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take()
            self.take()
        self.expect(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if kind == "name" and value in DIRECTIONS | {"wire", "tri", "supply0", "supply1", "reg", "logic"}:
                self.declaration(module, value)
            elif kind == "name" and value == "assign":
                while True:
                    targets = self.expression(module)
                    self.expect("=")
                    sources = self.expression(module)
                    if len(targets) != len(sources):
                        self.fail("assignment of unequal widths")
                    module.assigns.extend(zip(targets, sources))
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    self.expect(";")
                    break
            elif kind in ("name", "escaped") and value not in KEYWORDS:
                self.instance(module, value)
            else:
                self.fail(f"unexpected '{value}'")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            module = self.module()
            found[module.name] = module
        return found


def read(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    tokens, lines = tokenize(text, path)
    modules = Parser(tokens, lines, path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"no module {name}")
        return modules[name]
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top among {sorted(m.name for m in tops)}")
    return tops[0]
