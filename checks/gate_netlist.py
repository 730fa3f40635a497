"""Reading a structural gate netlist, as the layout tools write it, into nets and pins by bit."""

import re


class NetlistError(Exception):
    """The netlist can't be read, which fails the check."""


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{};,.:=#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokens(text):
    line = 1
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "word"
        if kind not in ("space", "comment"):
            found.append((line, kind, value))
        line += value.count("\n")
        position = match.end()
    return found


def constant_bits(text, line):
    """Bits of a sized constant, most significant first, as '0' or '1'."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError(f"line {line}: constant {text} is not fully known")
    value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return [str((value >> index) & 1) for index in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        """The bit names of a declared signal, most significant first."""
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        found = []
        for name in self.port_order:
            if direction is None or self.ports.get(name) == direction:
                found += self.bits(name)
        return found


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}


class Reader:
    def __init__(self, text):
        self.tokens = tokens(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("the netlist ends early")
        if value is not None and token[2] != value:
            raise NetlistError(f"line {token[0]}: expected {value!r}, found {token[2]!r}")
        self.position += 1
        return token

    def word(self):
        line, kind, value = self.take()
        if kind != "word":
            raise NetlistError(f"line {line}: expected a name, found {value!r}")
        return value

    def range_(self):
        self.take("[")
        high = int(self.take()[2])
        self.take(":")
        low = int(self.take()[2])
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection, most significant first."""
        line, kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[2] == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if kind == "constant":
            self.take()
            return constant_bits(value, line)
        if kind == "word":
            name = self.take()[2]
            if self.peek()[2] == "[":
                self.take()
                high = int(self.take()[2])
                if self.peek()[2] == ":":
                    self.take()
                    low = int(self.take()[2])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{name}[{high}]"]
            return module.bits(name)
        raise NetlistError(f"line {line}: cannot read a connection that starts with {value!r}")

    def module(self):
        self.take("module")
        module = Module(self.word())
        if self.peek()[2] == "(":
            self.take()
            while self.peek()[2] != ")":
                line, kind, value = self.take()
                if value in ("input", "output", "inout"):
                    raise NetlistError(f"line {line}: ports declared in the header are not read")
                if kind == "word":
                    module.port_order.append(value)
                elif value != ",":
                    raise NetlistError(f"line {line}: cannot read the port list at {value!r}")
            self.take(")")
        self.take(";")
        while True:
            line, kind, value = self.peek()
            if value is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind == "word":
                self.instance(module)
            else:
                raise NetlistError(f"line {line}: cannot read a statement that starts with {value!r}")

    def declaration(self, module):
        line, _, kind = self.take()
        span = self.range_() if self.peek()[2] == "[" else None
        while True:
            name = self.word()
            module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.ports[name] = kind
            if self.peek()[2] == ",":
                self.take()
                continue
            self.take(";")
            return

    def assignment(self, module):
        line = self.take("assign")[0]
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"line {line}: an assignment of {len(right)} bits to {len(left)}")
        module.aliases += list(zip(left, right))

    def instance(self, module):
        line = self.peek()[0]
        master = self.word()
        if self.peek()[2] == "#":
            raise NetlistError(f"line {line}: parameters of {master} are not read")
        instance = Instance(master, self.word(), line)
        self.take("(")
        while self.peek()[2] != ")":
            self.take(".")
            pin = self.word()
            self.take("(")
            bits = [] if self.peek()[2] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[2] == ",":
                self.take()
            elif self.peek()[2] != ")":
                raise NetlistError(f"line {self.peek()[0]}: cannot read the pins of {instance.name}")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read(paths):
    """Every module of the files, by name."""
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        reader = Reader(text)
        try:
            while reader.peek()[0] is not None:
                module = reader.module()
                if module.name in modules:
                    raise NetlistError(f"module {module.name} is defined twice")
                modules[module.name] = module
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}")
    if not modules:
        raise NetlistError(f"no module in {', '.join(paths)}")
    for module in modules.values():
        for name in module.port_order:
            if name not in module.ports:
                raise NetlistError(f"port {name} of {module.name} has no direction")
    return modules
