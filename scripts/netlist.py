# ----------------------------------------------------------------------------
# netlist.py
# Reader of flat gate-level Verilog netlists
# ----------------------------------------------------------------------------

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<other>.)
""", re.X)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = {}
        self.constants = {}
        self.loads = None

    # ------------------------------------------------------------------------
    # Bits
    # ------------------------------------------------------------------------

    def bits_of(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def port_bits(self, name):
        return self.bits_of(name)

    def find(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    def merge(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.aliases[second] = first

    # ------------------------------------------------------------------------
    # Connectivity
    # ------------------------------------------------------------------------

    def index(self):
        self.loads = {}
        self.ports_by_net = {}
        for port in self.port_order:
            for port_bit in self.port_bits(port):
                self.ports_by_net.setdefault(self.find(port_bit), []).append((port, port_bit))
        for instance in self.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    if bit is None:
                        continue
                    self.loads.setdefault(self.find(bit), []).append((instance, pin, position))

    def pins_on(self, bit):
        if self.loads is None:
            self.index()
        return self.loads.get(self.find(bit), [])

    def port_bits_on(self, bit, direction):
        if self.loads is None:
            self.index()
        return [port_bit for port, port_bit in self.ports_by_net.get(self.find(bit), [])
                if self.directions.get(port) == direction]


# ----------------------------------------------------------------------------
# Parser
# ----------------------------------------------------------------------------

def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        found.append((kind, value))
    return found


class Parser:
    def __init__(self, text, path):
        self.items = tokens(text)
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise NetlistError(f"{self.path}: expected a name, found {value!r}")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "number" or not value.isdigit():
            raise NetlistError(f"{self.path}: expected an index, found {value!r}")
        return int(value)

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameterized module {module.name}")
        self.take("(")
        while self.peek()[1] != ")":
            kind, value = self.take()
            if kind == "name" and value not in ("input", "output", "inout", "wire"):
                module.port_order.append(value)
        self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.assignment(module)
            elif kind == "name":
                self.instance(module)
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} in module {module.name}")
        return module

    def declaration(self, module):
        _, keyword = self.take()
        declared_range = None
        while True:
            kind, value = self.peek()
            if value == "[":
                self.take()
                high = self.integer()
                self.take(":")
                low = self.integer()
                self.take("]")
                declared_range = (high, low)
            elif value in ("wire", "logic", "reg", "signed"):
                self.take()
            else:
                break
        while True:
            name = self.name()
            if declared_range is not None:
                module.ranges[name] = declared_range
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            elif keyword in ("supply0", "supply1"):
                for bit in module.bits_of(name):
                    module.constants[bit] = keyword[-1]
            _, value = self.take()
            if value == ";":
                break
            if value != ",":
                raise NetlistError(f"{self.path}: bad declaration near {name}")

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                _, value = self.take()
                if value == "}":
                    return bits
                if value != ",":
                    raise NetlistError(f"{self.path}: bad concatenation")
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.name()
        if self.peek()[1] == "[":
            self.take()
            high = self.integer()
            if self.peek()[1] == ":":
                self.take()
                low = self.integer()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits_of(name)

    def assignment(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if source.startswith("1'b"):
                module.constants[target] = source[-1]
            else:
                module.merge(source, target)

    def instance(self, module):
        master = self.name()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameter override on {master}")
        instance = Instance(master, self.name())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> shift) & 1}" for shift in range(31, -1, -1)]
    width, body = text.split("'", 1)
    base = body[0].lower() if body[0] not in "sS" else body[1].lower()
    digits = body[1:] if body[0] not in "sS" else body[2:]
    digits = digits.replace("_", "")
    if base != "b":
        value = int(digits, {"o": 8, "d": 10, "h": 16}[base])
        digits = bin(value)[2:]
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit.lower()}" for digit in digits]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(handle.read(), path).modules()
        for name, module in found.items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice ({path})")
            modules[name] = module
    return modules
