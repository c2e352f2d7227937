# ============================================================================
# netlist_reader.py : structural Verilog netlists read bit by bit
# ============================================================================

import re
import sys

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"}

# Output pins of the kit's cells and of the SRAM macros
CELL_OUTPUTS = re.compile(r"^(Y|Q|QN|GCLK|CON|SN|H|L|rd_out\[\d+\])$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self):
        return [(bit, self.directions[port]) for port in self.ports for bit in self.bits(port)]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("comment", "space"):
                continue
            if kind == "other":
                raise NetlistError(f"{path}: unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: the file ends inside a statement")
        kind, value = self.tokens[self.position]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} (token {self.position})")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range_or_none(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if value == ")":
            return []
        if kind == "constant":
            self.take()
            width, _, digits = value.partition("'")
            base = digits[0].lower()
            digits = digits[1:].replace("_", "")
            width = int(width) if width else 32
            if base == "b":
                text = digits.rjust(width, "0")
            elif base == "h":
                text = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits).rjust(width, "0")
            else:
                text = format(int(digits, 8 if base == "o" else 10), "b").rjust(width, "0")
            return ["1'b" + bit for bit in text[-width:]]
        if kind == "number":
            raise NetlistError(f"{self.path}: unsized constant {value} in a connection")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                value = self.take()
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value is None:
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.take()
                span = self.range_or_none()
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if self.take() == ";":
                        break
            elif value == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.assigns.append((target, source))
            elif kind == "name":
                cell = self.take()
                if self.peek()[1] == "#":
                    raise NetlistError(f"{self.path}: parameters on instance of {cell}")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek()[1] != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} in module {module.name}")

    def modules(self):
        found = {}
        while self.peek()[1] is not None:
            if self.take() != "module":
                raise NetlistError(f"{self.path}: text outside a module")
            module = self.module()
            found[module.name] = module
        return found


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"missing input: {path} ({error.strerror})")
    modules = Parser(text, path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


class Connectivity:
    """Nets of one module with their drivers and loads, assigns merged."""

    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            child = library.get(cell)
            for pin, bits in pins.items():
                if child is not None:
                    if pin not in child.directions:
                        raise NetlistError(f"{module.name}: {name} connects {pin}, which {cell} lacks")
                    pin_bits = child.bits(pin)
                    if len(pin_bits) != len(bits):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits for {len(pin_bits)}")
                    outputs = [child.directions[pin] == "output"] * len(bits)
                else:
                    pin_bits = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                    outputs = [bool(CELL_OUTPUTS.match(bit)) for bit in pin_bits]
                for pin_bit, net, output in zip(pin_bits, bits, outputs):
                    net = self.find(net)
                    table = self.drivers if output else self.loads
                    table.setdefault(net, []).append((name, pin_bit))
        self.port_of = {}
        for bit, direction in module.port_bits():
            self.port_of.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def net(self, instance, pin):
        cell, pins = self.cells[instance]
        if pin in pins:
            return self.find(pins[pin][0])
        base, _, index = pin.partition("[")
        if base in pins:
            bits = pins[base]
            return self.find(bits[len(bits) - 1 - int(index[:-1])])
        return None


def fail(message):
    print(message)
    sys.exit(1)
