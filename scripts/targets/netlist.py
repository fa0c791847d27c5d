import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};,.:#=])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
SKIPPED = {"parameter", "localparam", "specify", "endspecify"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        found.append((kind, value))
    return found


class Reader:
    def __init__(self, text):
        self.items = tokens(text)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.items[position] if position < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} after token {self.index}")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def number(self):
        kind, value = self.peek()
        if kind != "number":
            raise NetlistError(f"expected a number, found {value!r}")
        self.take()
        return int(value)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        """The bits of a connection, most significant first; constants come back as '1'b0' and the like."""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            size, _, digits = value.partition("'")
            base = digits.lstrip("sS")[0].lower()
            width = int(size) if size else 32
            if base != "b":
                raise NetlistError(f"constant {value} is not binary")
            digits = digits.lstrip("sS")[1:].replace("_", "").rjust(width, "0")
            return [f"1'b{digit}" for digit in digits[-width:]]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"cannot read the connection at {value!r}")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)


def parse(text):
    reader = Reader(text)
    modules = {}
    while reader.peek()[0] is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        modules[module.name] = module
        if reader.peek()[1] == "(":
            reader.take("(")
            while (value := reader.take()) != ")":
                if value != ",":
                    module.ports.append(value)
        reader.take(";")
        while True:
            kind, value = reader.peek()
            if value is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                reader.take()
                break
            if value in DECLARATIONS:
                reader.take()
                width = reader.range() if reader.peek()[1] == "[" else None
                while True:
                    name = reader.take()
                    if width is not None:
                        module.ranges[name] = width
                    if value in ("input", "output", "inout"):
                        for bit in module.bits(name):
                            module.direction[bit] = value
                    if reader.take() == ";":
                        break
            elif value == "assign":
                reader.take()
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
                module.assigns += list(zip(left, right))
            elif value in SKIPPED:
                reader.skip_to(";")
            elif kind in ("name", "escaped"):
                cell = reader.take()
                if reader.peek()[1] == "#":
                    reader.take("#")
                    depth = 0
                    while True:
                        symbol = reader.take()
                        depth += symbol == "("
                        depth -= symbol == ")"
                        if depth == 0:
                            break
                name = reader.take()
                instance = Instance(cell, name)
                reader.take("(")
                while reader.peek()[1] != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    bits = [] if reader.peek()[1] == ")" else reader.expression(module)
                    reader.take(")")
                    instance.pins[pin] = bits
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances[name] = instance
            else:
                raise NetlistError(f"module {module.name}: cannot read the statement at {value!r}")
    return modules


def read(path, top):
    with open(path) as stream:
        text = stream.read()
    try:
        modules = parse(text)
    except NetlistError as error:
        raise NetlistError(f"{path}: {error}") from None
    if top not in modules:
        raise NetlistError(f"{path} has no module {top}")
    return modules[top]
