#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : functional ECO patch from a resynthesized netlist
# ============================================================================
"""Find what the patched netlist changes and write it as a patch on the frozen one.

Both netlists are simulated with the same random values on every register
output, macro output and input port, which both share by name. An endpoint
(register input, macro input or output port) whose patched value differs
from the frozen one is changed. The fan-in cone of each changed endpoint is
copied from the patched netlist, and the copy stops at every patched net
whose values equal those of a frozen net, which is then used in its place.
Gates that only fed the replaced endpoints are swept.

The result is a list of cells, connections and removals that the layout
stage applies to the routed database. It is checked afterwards by the
equivalence proof of the whole netlist.
"""

import argparse
import gzip
import re
import sys
import zlib

import numpy

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.inputs = []
        self.outputs = {}


def read_liberty(paths, wanted):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name not in wanted or name in masters:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            master = Master(name)
            if re.search(r"^\s*(ff|ff_bank)\s*\(", body, re.M):
                master.kind = "register"
            elif "clock_gating_integrated_cell" in body or re.search(r"^\s*latch\s*\(", body, re.M):
                master.kind = "gate"
            for pin in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M):
                block = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", block.split("timing")[0])
                if direction and direction.group(1) == "output":
                    master.outputs[pin.group(2)] = function.group(1) if function else None
                elif direction:
                    master.inputs.append(pin.group(2))
            if master.kind == "logic" and any(f is None for f in master.outputs.values()):
                master.kind = "macro"
            masters[name] = master
    return masters


def compile_function(text):
    """A Liberty function as a Python expression over uint64 words."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONES", "ZEROS"})
    return names, compile(expression, text, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.widths = {}
        header = re.search(r"\bmodule\s+(\w+)", text)
        self.top = header.group(1)
        body = text[header.end():text.index("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "wire", "inout"):
                declaration = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, re.S)
                for name in declaration.group(5).split(","):
                    name = clean(name)
                    bits = [name]
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        self.widths[name] = (high, low)
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                    if declaration.group(1) == "input":
                        self.inputs.extend(bits)
                    elif declaration.group(1) == "output":
                        self.outputs.extend(bits)
                continue
            instance = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
            if not instance or words[0] == "assign":
                if words[0] not in ("module", "(") and not statement.startswith(")"):
                    if "(" in statement and not statement.startswith("("):
                        raise ValueError(f"cannot read statement: {statement[:80]}")
                continue
            cell = Cell(clean(instance.group(2)), instance.group(1))
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", instance.group(3), re.S):
                cell.pins[pin.group(1)] = self.expand(pin.group(2))
            self.cells[cell.name] = cell

    def expand(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            bits = []
            for part in split_concat(text[1:-1]):
                bits.extend(self.expand(part))
            return bits
        if re.fullmatch(r"\d*'[bB][01]+", text):
            return ["'" + b for b in text.split("'")[1][1:]]
        name = clean(text)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_concat(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char == "{"
        depth -= char == "}"
        current += char
    parts.append(current)
    return [p for p in parts if p.strip()]


def register_name(name):
    """A register's RTL name, without the mapping suffix."""
    return re.sub(r"\$_\w+_$", "", name)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
class Model:
    """One netlist, its drivers and loads, and its values under one stimulus."""

    def __init__(self, netlist, masters, stimulus, words):
        self.netlist = netlist
        self.masters = masters
        self.words = words
        self.stimulus = stimulus
        self.driver = {}
        self.loads = {}
        self.leaf = {}
        for name in netlist.inputs:
            self.leaf[name] = ("in", name)
        for cell in netlist.cells.values():
            master = masters.get(cell.master)
            if master is None:
                raise ValueError(f"no Liberty view of {cell.master} ({cell.name})")
            for pin, bits in cell.pins.items():
                for position, net in enumerate(bits):
                    if pin in master.outputs:
                        self.driver[net] = (cell, pin, position, len(bits))
                    else:
                        self.loads.setdefault(net, []).append((cell, pin, len(bits) - 1 - position))
            if master.kind == "register":
                for pin in master.outputs:
                    for net in cell.pins.get(pin, []):
                        self.leaf[net] = ("reg", register_name(cell.name), pin)
            elif master.kind in ("gate", "macro"):
                for pin in master.outputs:
                    bits = cell.pins.get(pin, [])
                    for position, net in enumerate(bits):
                        self.leaf[net] = (master.kind, cell.name, pin, len(bits) - 1 - position)
        for net in netlist.outputs:
            self.loads.setdefault(net, []).append((None, net, 0))
        self.values = {}
        self.supports = {}
        self.functions = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("'"):
                self.values[current] = self.constant(current == "'1")
                stack.pop()
                continue
            if current in self.leaf:
                self.values[current] = self.stimulus(self.leaf[current])
                stack.pop()
                continue
            if current not in self.driver:
                raise ValueError(f"net {current} has no driver")
            cell, pin, _, _ = self.driver[current]
            master = self.masters[cell.master]
            names, code = self.function(master, pin)
            inputs = [cell.pins[name][0] for name in names]
            missing = [n for n in inputs if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            scope = {name: self.values[n] for name, n in zip(names, inputs)}
            scope["ONES"] = self.constant(True)
            scope["ZEROS"] = self.constant(False)
            self.values[current] = eval(code, {}, scope)
            stack.pop()
        return self.values[net]

    def support(self, net):
        """The leaves that a net's logic reads."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current.startswith("'"):
                self.supports[current] = frozenset()
                stack.pop()
                continue
            if current in self.leaf:
                self.supports[current] = frozenset([self.leaf[current]])
                stack.pop()
                continue
            cell, pin, _, _ = self.driver[current]
            names, _ = self.function(self.masters[cell.master], pin)
            inputs = [cell.pins[name][0] for name in names]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def function(self, master, pin):
        key = (master.name, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(master.outputs[pin])
        return self.functions[key]

    def constant(self, high):
        return numpy.full(self.words, numpy.uint64(0xFFFFFFFFFFFFFFFF) if high else numpy.uint64(0))

    def endpoints(self, ignored, spares=None):
        """Register, macro and clock-gate inputs and output ports, by a shared key.
        Spare cells are no endpoints: only the base layout has them."""
        found = {}
        for cell in self.netlist.cells.values():
            master = self.masters[cell.master]
            if master.kind == "logic" or (spares and re.fullmatch(spares, cell.name)):
                continue
            for pin, bits in cell.pins.items():
                if pin in master.outputs or pin in ("CLK", "clk", "SI", "SE"):
                    continue
                if master.kind == "register":
                    key = ("reg", register_name(cell.name), pin)
                else:
                    key = (master.kind, cell.name, pin)
                for position, net in enumerate(bits):
                    found[key + (len(bits) - 1 - position,)] = net
        for net in self.netlist.outputs:
            if not any(re.fullmatch(pattern, net) for pattern in ignored):
                found[("out", net)] = net
        return found


class Stimulus:
    """Random words for each shared leaf, the same in both netlists."""

    def __init__(self, words, seed):
        self.words = words
        self.seed = seed
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            generator = numpy.random.default_rng([self.seed, zlib.crc32(repr(key).encode())])
            self.cache[key] = generator.integers(0, 2**64, self.words, dtype=numpy.uint64, endpoint=False)
        return self.cache[key]


def signature(words):
    return words.tobytes()


def ones(words):
    return int(sum(bin(int(w)).count("1") for w in words))


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
class Patch:
    def __init__(self, frozen, patched, rare):
        self.frozen = frozen
        self.patched = patched
        self.rare = rare
        self.cells = []
        self.pins = []
        self.registers = []
        self.resolved = {}
        self.count = 0
        self.leaves = {leaf: net for net, leaf in frozen.leaf.items()}
        self.known = {}
        self.inverse = {}
        for net in list(frozen.driver) + list(frozen.leaf):
            if net.startswith("'"):
                continue
            words = frozen.value(net)
            self.known.setdefault(signature(words), []).append(net)
            self.inverse.setdefault(signature(~words), []).append(net)

    def new_net(self):
        self.count += 1
        return f"eco_net_{self.count}"

    def resolve(self, net):
        """The frozen or new net that carries a patched net."""
        if net in self.resolved:
            return self.resolved[net]
        leaf = self.patched.leaf.get(net)
        if leaf in self.leaves:
            found = self.leaves[leaf]
        elif leaf is not None and leaf[0] == "reg":
            found = self.add_register(net)
        elif leaf is not None:
            raise ValueError(f"patched leaf {leaf} has no frozen twin")
        else:
            found = self.match(net)
            if found is None:
                found = self.copy(net)
        self.resolved[net] = found
        return found

    def trusted(self, words):
        high = ones(words)
        return min(high, 64 * len(words) - high) >= self.rare

    def best(self, nets, patched_net):
        """Of equal frozen nets, one that reads no leaf beyond the patched net's,
        nearest its source (not a buffer's output). Random values can miss a
        difference that needs many inputs to line up, such as an address
        compare, but a net that reads other leaves is then refused."""
        allowed = self.patched.support(patched_net)
        fitting = [net for net in nets if self.frozen.support(net) <= allowed]
        # A net that feeds an output port's buffer is taken last: a new load
        # there slows a port path, whose budget the partition's own timing
        # judges with the top's wire and buffers left out.
        fitting.sort(key=self.feeds_port)
        for net in fitting:
            driver = self.frozen.driver.get(net)
            if driver is None or not driver[0].master.startswith("BUF"):
                return net
        return fitting[0] if fitting else None

    def feeds_port(self, net):
        outputs = set(self.frozen.netlist.outputs)
        for cell, _, _ in self.frozen.loads.get(net, []):
            if cell is None:
                return True
            master = self.frozen.masters[cell.master]
            if any(bit in outputs for pin in master.outputs for bit in cell.pins.get(pin, [])):
                return True
        return False

    def match(self, net):
        words = self.patched.value(net)
        if not self.trusted(words):
            return None
        found = self.best(self.known.get(signature(words), []), net)
        if found is not None:
            return found
        source = self.best(self.inverse.get(signature(words), []), net)
        if source is None:
            return None
        output = self.new_net()
        name = f"eco_inv_{self.count}"
        self.cells.append((name, "INVx1_ASAP7_75t_R"))
        self.pins.append((name, "A", source))
        self.pins.append((name, "Y", output))
        return output

    def copy(self, net):
        cell, pin, _, _ = self.patched.driver[net]
        name = "eco_" + cell.name.strip("_").replace("$", "_")
        output = self.new_net()
        self.resolved[net] = output
        self.cells.append((name, cell.master))
        self.pins.append((name, pin, output))
        for input_pin in self.patched.masters[cell.master].inputs:
            for bit in cell.pins.get(input_pin, []):
                self.pins.append((name, input_pin, self.resolve(bit)))
        return output

    def add_register(self, net):
        """A register that only the patched netlist has, under its own name."""
        cell, pin, _, _ = self.patched.driver[net]
        output = self.new_net()
        self.resolved[net] = output
        self.cells.append((cell.name, cell.master))
        self.pins.append((cell.name, pin, output))
        self.registers.append(cell)
        return output


def sweep(frozen, rewires, patch):
    """Frozen gates whose every load was rewired or swept."""
    loads = {net: len(items) for net, items in frozen.loads.items()}
    for inst, pin, _ in rewires:
        base, _, index = pin.partition("[")
        bits = frozen.netlist.cells[inst].pins[base]
        loads[bits[len(bits) - 1 - int(index[:-1]) if index else 0]] -= 1
    for _, _, net in patch.pins:
        if net in loads:
            loads[net] += 1
    removed = []
    work = [net for net, count in loads.items() if count == 0]
    while work:
        driver = frozen.driver.get(work.pop())
        if driver is None or frozen.masters[driver[0].master].kind != "logic" or driver[0].name in removed:
            continue
        cell = driver[0]
        master = frozen.masters[cell.master]
        if any(loads.get(bit, 0) for out in master.outputs for bit in cell.pins.get(out, [])):
            continue
        removed.append(cell.name)
        for input_pin in master.inputs:
            for bit in cell.pins.get(input_pin, []):
                if bit in loads:
                    loads[bit] -= 1
                    if loads[bit] == 0:
                        work.append(bit)
    return removed


def endpoint_key(model, cell, pin, position):
    master = model.masters[cell.master]
    if master.kind == "register":
        return ("reg", register_name(cell.name), pin, position)
    return (master.kind, cell.name, pin, position)


def odb_name(name):
    """Names as the database holds them: brackets inside a name are escaped."""
    if re.fullmatch(r"[\w$]+\[\d+\]", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="netlist of the routed frozen database")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that the layout rewires (regular expressions)")
    parser.add_argument("--spares", default=None, help="names of the frozen netlist's spare cells (regular expression)")
    parser.add_argument("--words", type=int, default=1024, help="64-bit words of random stimulus")
    parser.add_argument("--rare", type=int, default=16, help="fewest ones or zeros that a reused net must show")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    frozen_netlist = Netlist(arguments.frozen)
    patched_netlist = Netlist(arguments.patched)
    wanted = {c.master for c in frozen_netlist.cells.values()} | {c.master for c in patched_netlist.cells.values()}
    masters = read_liberty(arguments.liberty, wanted)
    missing = sorted(wanted - set(masters))
    if missing:
        sys.exit(f"eco: no Liberty view of {', '.join(missing)}")

    stimulus = Stimulus(arguments.words, arguments.seed)
    frozen = Model(frozen_netlist, masters, stimulus, arguments.words)
    patched = Model(patched_netlist, masters, stimulus, arguments.words)

    # Changed endpoints
    frozen_ends = frozen.endpoints(arguments.ignore, arguments.spares)
    patched_ends = patched.endpoints(arguments.ignore)
    for key in frozen_ends:
        if key not in patched_ends:
            sys.exit(f"eco: endpoint {key} of the frozen netlist is missing from the patched one")
    changed = []
    for key, net in sorted(patched_ends.items(), key=lambda item: repr(item[0])):
        if key not in frozen_ends and key[0] != "reg":
            sys.exit(f"eco: endpoint {key} of the patched netlist is missing from the frozen one")
        if key in frozen_ends and signature(patched.value(net)) == signature(frozen.value(frozen_ends[key])):
            continue
        if key[0] == "out":
            sys.exit(f"eco: output port {key[1]} changes, which the ECO does not rewire")
        changed.append((key, net))

    # Cones of the changed endpoints
    patch = Patch(frozen, patched, arguments.rare)
    rewires = []
    registers = {register_name(cell.name): cell for cell in patched_netlist.cells.values()}
    for key, net in changed:
        source = patch.resolve(net)
        if key not in frozen_ends:
            patch.resolve(registers[key[1]].pins["QN"][0])
            continue
        for cell, pin, position in frozen.loads.get(frozen_ends[key], []):
            if cell is not None and endpoint_key(frozen, cell, pin, position) == key:
                rewires.append((cell.name, f"{pin}[{position}]" if len(cell.pins[pin]) > 1 else pin, source))
    for register in patch.registers:
        patch.pins.append((register.name, "D", patch.resolve(register.pins["D"][0])))
    removed = sweep(frozen, rewires, patch)

    with open(arguments.out, "w") as handle:
        for key, net in changed:
            handle.write("changed\t" + " ".join(str(k) for k in key) + "\n")
        for name, master in patch.cells:
            handle.write(f"cell\t{odb_name(name)}\t{master}\n")
        for name, pin, net in patch.pins:
            handle.write(f"pin\t{odb_name(name)}\t{pin}\t{odb_name(net)}\n")
        for inst, pin, net in rewires:
            handle.write(f"rewire\t{odb_name(inst)}\t{pin}\t{odb_name(net)}\n")
        for name in removed:
            handle.write(f"remove\t{odb_name(name)}\n")
    print(f"eco: {len(changed)} endpoints changed, {len(patch.cells)} cells added, {len(removed)} removed, "
          f"{len(rewires)} pins rewired")


if __name__ == "__main__":
    main()
