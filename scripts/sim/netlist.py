"""Structural Verilog netlist reader"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

# Bits of constants stand in the net lists under these names
CONSTANT_BITS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}


class NetlistError(Exception):
    pass


def tokenize(text, source):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{source}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        if kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


def constant_bits(literal):
    size, value = literal.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        bits = bin(int(digits))[2:] if digits not in ("x", "z") else digits * width
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit * step
            else:
                bits += bin(int(digit, 16))[2:].zfill(step)
    bits = bits[-width:].rjust(width, "x" if bits[:1] == "x" else "z" if bits[:1] == "z" else "0")
    return [CONSTANT_BITS[bit] for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first"""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        """(bit name, direction) of every port bit"""
        result = []
        for port in self.port_order:
            for bit in self.bits(port):
                result.append((bit, self.directions.get(port)))
        return result


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.index = 0
        self.source = source

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        token = self.tokens[self.index]
        self.index += 1
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.source}: expected {expected!r} near {self.context()}")
        return token

    def context(self):
        return " ".join(value for _, value in self.tokens[max(0, self.index - 6):self.index + 4])

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.source}: expected a name near {self.context()}")
        return value

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bit names of a net expression, most significant first"""
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "number":
            self.take()
            return constant_bits(f"32'd{value}")
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameters on module {module.name} are not read")
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in ("input", "output", "inout"):
                    raise NetlistError(f"{self.source}: ANSI ports on module {module.name} are not read")
                module.port_order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take()
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.identifier()
                    if span:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    self.take(";")
                    break
                continue
            if value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise NetlistError(f"{self.source}: assign of unequal widths near {self.context()}")
                    module.assigns += list(zip(left, right))
                    if self.peek()[1] == ",":
                        self.take()
                        continue
                    self.take(";")
                    break
                continue
            if kind in ("name", "escaped"):
                master = self.identifier()
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.source}: parameters on instance of {master} are not read")
                name = self.identifier()
                connections = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    connections[pin] = bits
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append(Instance(master, name, connections))
                continue
            raise NetlistError(f"{self.source}: cannot read statement near {self.context()}")

    def modules(self):
        result = []
        while self.index < len(self.tokens):
            kind, value = self.peek()
            if value == "module":
                result.append(self.module())
            else:
                raise NetlistError(f"{self.source}: expected module near {self.context()}")
        return result


def read_netlists(paths):
    """Modules by name from every file, a definition with instances winning over an empty one"""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in Parser(tokenize(text, path), path).modules():
            previous = modules.get(module.name)
            if previous is not None and previous.instances and module.instances:
                raise NetlistError(f"module {module.name} is defined twice with contents")
            if previous is None or module.instances:
                modules[module.name] = module
    return modules


def read_cell_pins(paths):
    """Pin directions of each leaf cell from its port declarations, by module name"""
    cells = {}
    module_pattern = re.compile(r"^\s*module\s+(\S+)\s*\(", re.MULTILINE)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in module_pattern.finditer(text):
            end = text.find("endmodule", match.end())
            body = text[match.end():end]
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\b(?:\s*\[[^\]]*\])?\s*([^;]+);",
                                               body, re.MULTILINE):
                for name in names.split(","):
                    pins[name.strip()] = direction
            cells.setdefault(match.group(1), pins)
    return cells
