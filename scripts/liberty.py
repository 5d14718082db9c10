import gzip
import re

# TOKENS
TOKEN = re.compile(r'''
    (?P<space>(?:\s|\\\r?\n)+)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\r?\n)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.args[0] if self.args else ""


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise LibertyError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "string":
            value = re.sub(r"\\\r?\n", " ", value[1:-1])
        tokens.append((kind, value))
    if position != len(text):
        raise LibertyError(f"{path}: unreadable text at offset {position}")
    return tokens


def parse(tokens, path):
    # Statements are 'name : value [;]', 'name (args) [;]' and 'name (args) { ... }'.
    # Semicolons are optional, because some kit files leave them out.
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        kind, value = tokens[index]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if kind == "punct" and value == ";":
            index += 1
            continue
        if kind not in ("word", "string"):
            raise LibertyError(f"{path}: unexpected '{value}' near token {index}")
        name = value
        index += 1
        if index >= count:
            raise LibertyError(f"{path}: statement '{name}' cut off")
        kind, value = tokens[index]
        if kind == "punct" and value == ":":
            index += 1
            if index >= count or tokens[index][0] not in ("word", "string"):
                raise LibertyError(f"{path}: attribute '{name}' has no value")
            stack[-1].attrs[name] = tokens[index][1]
            index += 1
            continue
        if kind == "punct" and value == "(":
            index += 1
            args = []
            current = []
            while index < count and tokens[index] != ("punct", ")"):
                token_kind, token_value = tokens[index]
                if token_kind == "punct" and token_value == ",":
                    args.append(" ".join(current))
                    current = []
                else:
                    current.append(token_value)
                index += 1
            if index >= count:
                raise LibertyError(f"{path}: '(' of '{name}' not closed")
            if current or args:
                args.append(" ".join(current))
            index += 1
            if index < count and tokens[index] == ("punct", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attrs.setdefault(name, args)
            continue
        raise LibertyError(f"{path}: statement '{name}' followed by '{value}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: file ends inside group '{stack[-1].kind}'")
    return root


def read_file(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        text = handle.read()
    # Tables are the bulk of a file and carry nothing this reader needs.
    text = re.sub(r'values\s*\((?:[^()"]|"[^"]*")*\)', "values ()", text)
    root = parse(tokenize(text, path), path)
    libraries = root.children("library")
    if not libraries:
        raise LibertyError(f"{path}: no library group")
    return libraries


# CELLS

class Pin:
    def __init__(self, name, direction, attrs):
        self.name = name
        self.direction = direction
        self.attrs = attrs

    @property
    def function(self):
        return self.attrs.get("function")


class Cell:
    def __init__(self, name, group, library):
        self.name = name
        self.group = group
        self.library = library
        self.pins = {}
        self.buses = {}
        for child in group.groups:
            if child.kind == "pin":
                for pin_name in child.args:
                    self.pins[pin_name] = Pin(pin_name, child.attrs.get("direction", ""), child.attrs)
            elif child.kind == "bus":
                self.buses[child.name()] = child.attrs.get("direction", "")
        self.ff = group.children("ff")
        self.latch = group.children("latch")
        self.statetable = group.children("statetable")
        self.clock_gate = group.attrs.get("clock_gating_integrated_cell")

    def inputs(self):
        return [pin for pin in self.pins.values() if pin.direction == "input"]

    def outputs(self):
        return [pin for pin in self.pins.values() if pin.direction in ("output", "inout")]

    def direction(self, pin_name):
        if pin_name in self.pins:
            return self.pins[pin_name].direction
        return self.buses.get(pin_name, "")


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in read_file(path):
            for group in library.children("cell"):
                name = group.name()
                if name not in cells:
                    cells[name] = Cell(name, group, library)
    return cells


# EXPRESSIONS

EXPR_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]\.]*)|([01])|(.))")


def parse_function(text):
    """Parses a Liberty function into nested tuples: ('var', n), ('const', v), ('not', e), (op, a, b)."""
    tokens = []
    for match in EXPR_TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def parse_or():
        left = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = ("or", left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == ("op", "^"):
            take()
            left = ("xor", left, parse_and())
        return left

    def starts_operand(token):
        return token[0] in ("var", "const") or token in (("op", "("), ("op", "!"))

    def parse_and():
        left = parse_unary()
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                left = ("and", left, parse_unary())
            elif starts_operand(token):
                left = ("and", left, parse_unary())
            else:
                return left

    def parse_unary():
        token = take()
        if token == ("op", "!"):
            operand = ("not", parse_unary())
        elif token == ("op", "("):
            operand = parse_or()
            if take() != ("op", ")"):
                raise LibertyError(f"unbalanced parentheses in '{text}'")
        elif token[0] in ("var", "const"):
            operand = token
        else:
            raise LibertyError(f"unexpected '{token[1]}' in '{text}'")
        while peek() == ("op", "'"):
            take()
            operand = ("not", operand)
        return operand

    tree = parse_or()
    if position != len(tokens):
        raise LibertyError(f"trailing text in '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    found = set()
    for part in tree[1:]:
        found |= variables(part)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def to_verilog(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{to_verilog(tree[1])}"
    symbol = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(tree[1])} {symbol} {to_verilog(tree[2])})"
