# ============================================================================
# netlist_graph.py : flat gate netlists as graphs, with cone hashes
# ============================================================================

import hashlib
import re

CELL_FUNCTION = re.compile(r"^(?P<function>[A-Za-z0-9]+?)x\d+(?:p\d+)?(?:_f)?_ASAP7_75t_[RLS]+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|DLH|ASYNC)")
INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((?P<body>.*?)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>[^()]*?)\s*\)")


def bare(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def read_pin_directions(lef_paths):
    """Output pins of every macro in the LEF files, by macro name."""
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1].startswith("OUTPUT"):
                        outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.assigns = {}
        self.cell_outputs = outputs
        text = open(path).read()
        body = text[text.index(";") + 1:]
        statements = body.split(";")
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                self._declare(words[0], words[1])
                continue
            if words[0] == "assign":
                left, right = words[1].split("=", 1)
                self.assigns[bare(left)] = bare(right)
                continue
            match = INSTANCE.match(statement + ";")
            if not match:
                raise ValueError("unparsed statement in %s: %s" % (path, statement[:120]))
            cell = match.group("cell")
            name = bare(match.group("name"))
            pins = {}
            for connection in CONNECTION.finditer(match.group("body")):
                net = connection.group("net").strip()
                if net:
                    pins[connection.group("pin")] = bare(net)
            self.cells[name] = (cell, pins)
            cell_outputs = outputs.get(cell)
            if cell_outputs is None:
                raise ValueError("no LEF view of cell %s" % cell)
            for pin, net in pins.items():
                if pin in cell_outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for net in self.inputs:
            self.driver[net] = ("<port>", net)
        for left, right in self.assigns.items():
            self.loads.setdefault(right, []).append(("<assign>", left))

    def _declare(self, kind, text):
        text = text.strip()
        width = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", text)
        names = []
        if width:
            high, low, rest = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in rest.split(","):
                name = bare(name)
                step = 1 if high >= low else -1
                names += ["%s[%d]" % (name, bit) for bit in range(low, high + step, step)]
        else:
            names = [bare(name) for name in text.split(",")]
        if kind == "input":
            self.inputs.update(names)
        elif kind == "output":
            self.outputs.update(names)

    def is_anchor(self, name):
        cell = self.cells[name][0]
        return not CELL_FUNCTION.match(cell) or bool(SEQUENTIAL.match(cell))

    def function(self, name):
        cell = self.cells[name][0]
        match = CELL_FUNCTION.match(cell)
        return match.group("function") if match else cell

    def source(self, net):
        """The net's driver: (instance, pin), a port, a constant, or None."""
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("<const>", net[-1])
        return self.driver.get(net)


def cone_hashes(netlist):
    """A hash of every net's logic cone, down to registers, macros, ports and constants."""
    hashes = {}

    def anchor_hash(source):
        return hashlib.sha1(repr(source).encode()).hexdigest()

    def net_hash(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in hashes:
                stack.pop()
                continue
            source = netlist.source(current)
            if source is None:
                hashes[current] = anchor_hash(("<undriven>", current))
                stack.pop()
                continue
            instance, pin = source
            if instance in ("<port>", "<const>") or netlist.is_anchor(instance):
                hashes[current] = anchor_hash(source)
                stack.pop()
                continue
            cell, pins = netlist.cells[instance]
            driven = netlist.cell_outputs[cell]
            missing = [input_net for input_pin, input_net in pins.items()
                       if input_pin not in driven and input_net not in hashes]
            if missing:
                stack.extend(missing)
                continue
            parts = [netlist.function(instance), pin]
            for input_pin in sorted(pins):
                if input_pin not in driven:
                    parts.append(input_pin + "=" + hashes[pins[input_pin]])
            hashes[current] = anchor_hash(tuple(parts))
            stack.pop()
        return hashes[net]

    return net_hash


def endpoints(netlist):
    """Inputs of registers, gates and macros, and the output ports, with their nets."""
    points = {}
    for name, (cell, pins) in netlist.cells.items():
        if not netlist.is_anchor(name):
            continue
        for pin, net in pins.items():
            if netlist.driver.get(net) != (name, pin):
                points[(name, pin)] = net
    for port in netlist.outputs:
        points[("<port>", port)] = port
    return points
