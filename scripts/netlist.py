import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                  # in order of declaration
        self.directions = {}             # port name: input, output or inout
        self.ranges = {}                 # vector name: (msb, lsb)
        self.instances = []              # (cell, name, {pin: [bit, ...]})
        self.assigns = []                # (left bits, right bits)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self):
        return [(port, self.directions[port], self.bits(port)) for port in self.ports]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()
    if position != len(text):
        raise NetlistError(f"cannot read the text after offset {position}")


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        return self.items[self.index][1] if self.index < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("the text ends early")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def identifier(self):
        kind, value = self.items[self.index]
        if kind not in ("name", "escaped"):
            raise NetlistError(f"expected a name, found {value!r}")
        self.index += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        if self.items[self.index][0] == "number":
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek() == ":":
            self.take()
            second = int(self.take())
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(format(int(d, 16), f"0{per_digit}b") if d not in "xXzZ?" else d.lower() * per_digit
                       for d in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read(path):
    """Modules of a netlist file, by name."""
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = Module(reader.identifier())
        modules[module.name] = module
        reader.skip_to(";")
        while True:
            word = reader.peek()
            if word == "endmodule":
                reader.take()
                break
            if word in DECLARATIONS:
                reader.take()
                bounds = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.identifier()
                    if bounds:
                        module.ranges[name] = bounds
                    if word in ("input", "output", "inout"):
                        module.ports.append(name)
                        module.directions[name] = word
                    if reader.take() == ";":
                        break
            elif word == "assign":
                reader.take()
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            else:
                cell = reader.identifier()
                if reader.peek() == "#":
                    raise NetlistError(f"{module.name}: parameters on {cell} are not read")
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
                module.instances.append((cell, name, pins))
    return modules
