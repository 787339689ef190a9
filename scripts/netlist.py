# Structural netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return expand(port, self.ranges.get(port))

    def width(self, port):
        return len(self.port_bits(port))


def expand(name, bounds):
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"1'b{bit}" for bit in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        if base != 2:
            raise NetlistError(f"unknown digits in constant {text}")
        bits = [digit.lower() for digit in digits]
    else:
        bits = list(format(int(digits, base), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        kind, value = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected '{expected}', found '{value}' (token {self.index})")
        self.index += 1
        return value

    def bounds(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            word = self.take()
            if word != "module":
                raise NetlistError(f"expected 'module', found '{word}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                    bounds = self.bounds() if self.peek()[1] == "[" else None
                    value = self.take()
                    module.directions[value] = direction
                    if bounds:
                        module.ranges[value] = bounds
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DECLARATIONS:
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        bounds = self.bounds() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if word in ("input", "output", "inout"):
                module.directions[name] = word
            if bounds:
                module.ranges[name] = bounds
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError(f"{module.name}: unexpected '{separator}' in declaration")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.skip_group()
        instance = Instance(self.take(), cell)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def skip_group(self):
        self.take("#")
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{module.name}: unexpected '{separator}' in concatenation")
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                return expand(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        return expand(name, module.ranges.get(name))


def read(paths):
    """Modules of one or more netlist files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        try:
            found = Parser(tokenize(text)).modules()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}") from None
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} defined twice")
            modules[name] = module
    if not modules:
        raise NetlistError("no module in " + ", ".join(paths))
    return modules
