#!/usr/bin/env python3
# ============================================================================
# netlist.py : reader for flat structural Verilog netlists
# ============================================================================
"""Modules, ports, instances and net connectivity of a routed netlist.

A bit of a net is a tuple (name, index), with index None for a scalar.
Continuous assignments join their two sides into one net.
"""

import os
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)

DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unexpected text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()
    if position != len(text):
        raise ValueError(f"unexpected text at offset {position}")


def constant_bits(text):
    width, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        binary = bin(int(digits))[2:]
    else:
        binary = "".join(format(int(d, 16), f"0{bits_per_digit}b") if d not in "xXzZ?" else d * bits_per_digit
                         for d in digits)
    width = int(width) if width else len(binary)
    binary = binary.rjust(width, "0")[-width:]
    return [("'" + b.lower(), None) for b in binary]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def bit(self, pin, position=-1):
        """The bit at a position of a pin's connection, MSB first."""
        bits = self.pins.get(pin)
        if not bits:
            return None
        return bits[position]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        high, low = span
        step = -1 if high >= low else 1
        return [(name, i) for i in range(high, low + step, step)]

    def port_bits(self, name):
        return self.bits(name)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected!r}, found {value!r} at token {self.at}")
        self.at += 1
        return value

    def identifier(self):
        kind, value = self.peek()
        if kind not in ("name", "escaped"):
            raise ValueError(f"expected a name, found {value!r} at token {self.at}")
        self.at += 1
        return value[1:] if kind == "escaped" else value

    def span(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                raise ValueError(f"expected module, found {self.peek()[1]!r}")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            module.order.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value == "wire":
                self.take()
                span = self.span() if self.peek()[1] == "[" else None
                while True:
                    name = self.identifier()
                    if span is not None:
                        module.ranges[name] = span
                    if value in DIRECTIONS:
                        module.ports[name] = value
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise ValueError(f"parameterized instance of {cell} is not expected in a netlist")
        instance = Instance(cell, self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[instance.name] = instance

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek()[1] == "}":
                    self.take()
                    return bits
                self.take(",")
        if kind == "constant":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        high = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take())
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, i) for i in range(high, low + step, step)]
        self.take("]")
        return [(name, high)]


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


# ----------------------------------------------------------------------------
# Cell pin directions
# ----------------------------------------------------------------------------
MODULE_HEADER = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;", re.M)
OUTPUT_DECLARATION = re.compile(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)


def cell_outputs(paths):
    """Output pin names of every module in the given model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        headers = list(MODULE_HEADER.finditer(text))
        for number, header in enumerate(headers):
            end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
            body = text[header.end():end]
            names = set()
            for declaration in OUTPUT_DECLARATION.finditer(body.split("endmodule")[0]):
                names.update(n.strip() for n in declaration.group(1).split(",") if n.strip())
            outputs[header.group(1)] = names
    return outputs


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Connectivity:
    """Drivers and loads of every net of one module."""

    def __init__(self, module, outputs, modules=None):
        self.module = module
        modules = modules or {}
        self.parent = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise ValueError(f"assignment of {len(right)} bits to {len(left)} in {module.name}")
            for a, b in zip(left, right):
                self.join(a, b)

        self.drivers = {}
        self.loads = {}
        for name, direction in module.ports.items():
            for bit in module.port_bits(name):
                net = self.find(bit)
                if direction == "input":
                    self.add_driver(net, ("port", name, bit[1]))
                else:
                    self.loads.setdefault(net, []).append(("port", name, bit[1]))
        for instance in module.instances.values():
            driving = outputs.get(instance.cell)
            if driving is None:
                raise ValueError(f"no model for cell {instance.cell} ({instance.name})")
            inner = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if inner is not None and pin in inner.ports:
                    indexes = [i for _, i in inner.port_bits(pin)]
                else:
                    indexes = [len(bits) - 1 - p if len(bits) > 1 else None for p in range(len(bits))]
                if len(indexes) != len(bits):
                    raise ValueError(f"{len(bits)} bits on pin {pin} of {instance.name}, which has {len(indexes)}")
                for bit, index in zip(bits, indexes):
                    if bit[0].startswith("'"):
                        continue
                    terminal = (instance.name, pin, index)
                    net = self.find(bit)
                    if pin in driving:
                        self.add_driver(net, terminal)
                    else:
                        self.loads.setdefault(net, []).append(terminal)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def add_driver(self, net, terminal):
        if net in self.drivers and self.drivers[net] != terminal:
            raise ValueError(f"net {net} of {self.module.name} has two drivers: {self.drivers[net]} and {terminal}")
        self.drivers[net] = terminal

    def driver(self, bit):
        return self.drivers.get(self.find(bit))


def kit_models(flow_home=None):
    """The kit's RVT cell model files, one for each library group."""
    flow_home = flow_home or os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    names = sorted(n for n in os.listdir(folder) if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", n))
    if not names:
        raise FileNotFoundError(f"no cell models in {folder}")
    return [os.path.join(folder, n) for n in names]
