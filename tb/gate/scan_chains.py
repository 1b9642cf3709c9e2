#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths and polarity from netlists
# ============================================================================
"""Usage: scan_chains.py LEVEL NETLIST... [--table FILE]

Each chain is followed backwards from scan_out[k] to scan_in[k] through
buffers, inverters, scan flops (SI to QN) and the scan ports of partition
instances, whose own chains are followed in their netlists first. The chain's
length is its number of scan flops, and it inverts when the number of
inverting stages on the way is odd. Exit 1 when a chain cannot be followed.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "models")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
STEP_LIMIT = 1000000


class ChainError(Exception):
    pass


def pin_outputs(modules):
    outputs = {}
    for path in netlist.kit_models():
        for name, pins in netlist.cell_outputs([path]).items():
            for flavor in ("R", "L", "SL"):
                outputs[re.sub(r"_R$", "_" + flavor, name)] = pins
    for name in os.listdir(MODELS):
        if name.endswith(".v"):
            outputs.update(netlist.cell_outputs([os.path.join(MODELS, name)]))
    for module in modules.values():
        outputs[module.name] = {p for p, d in module.ports.items() if d == "output"}
    return outputs


def domains(level):
    """Clock of each chain that a level stitches itself, from its setup file."""
    path = os.path.join("flow", level, "setup.tcl")
    with open(path) as handle:
        text = handle.read()
    start = text.find("set ::scan_chains {")
    if start < 0:
        raise ChainError(f"{path} sets no ::scan_chains")
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    words = re.findall(r"\{[^{}]*\}|[^\s{}]+", text[text.index("{", start) + 1:end])
    clocks = {}
    for clock, inputs, outputs in zip(words[0::3], words[1::3], words[2::3]):
        for port in outputs.strip("{}").split():
            clocks[int(re.search(r"\[(\d+)\]", port).group(1))] = clock
    return clocks


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.outputs = pin_outputs(modules)
        self.connectivity = {}
        self.chains = {}
        self.flops = {}

    def nets(self, name):
        if name not in self.connectivity:
            self.connectivity[name] = netlist.Connectivity(self.modules[name], self.outputs, self.modules)
        return self.connectivity[name]

    def chain(self, name, index):
        """(length, inverts, first input, path) of chain index of module name."""
        key = (name, index)
        if key in self.chains:
            return self.chains[key]
        module = self.modules[name]
        nets = self.nets(name)
        if "scan_out" not in module.ports or ("scan_out", index) not in module.port_bits("scan_out"):
            raise ChainError(f"{name} has no port scan_out[{index}]")

        length = 0
        inverts = 0
        path = []
        flops = 0
        order = []
        bit = ("scan_out", index)
        for _ in range(STEP_LIMIT):
            driver = nets.driver(bit)
            if driver is None:
                raise ChainError(f"{name} chain {index}: net {bit} has no driver")
            if driver[0] == "port":
                if driver[1] != "scan_in":
                    raise ChainError(f"{name} chain {index} starts at input {driver[1]}")
                if driver[2] != index:
                    raise ChainError(f"{name} chain {index} starts at scan_in[{driver[2]}]")
                if flops:
                    path.append(f"{flops} flops of {name}")
                path.reverse()
                result = (length, inverts, path)
                self.chains[key] = result
                self.flops[key] = order
                return result

            instance = module.instances[driver[0]]
            cell = instance.cell
            if BUFFER.match(cell):
                bit = instance.bit("A")
            elif INVERTER.match(cell):
                inverts ^= 1
                bit = instance.bit("A")
            elif SCAN_FLOP.match(cell) and driver[1] == "QN":
                length += 1
                flops += 1
                inverts ^= 1
                order.append(instance.name)
                bit = instance.bit("SI")
            elif cell in self.modules and driver[1] == "scan_out":
                inner, inner_inverts, inner_path = self.chain(cell, driver[2])
                if flops:
                    path.append(f"{flops} flops of {name}")
                    flops = 0
                path.append(f"{instance.name} chain {driver[2]} ({inner} flops)")
                length += inner
                inverts ^= inner_inverts
                positions = [i for _, i in self.modules[cell].port_bits("scan_in")]
                bit = instance.bit("scan_in", positions.index(driver[2]))
            else:
                raise ChainError(f"{name} chain {index} runs into pin {driver[1]} of {cell} {instance.name}")
            if bit is None:
                raise ChainError(f"{name} chain {index}: an input of {instance.name} is unconnected")
        raise ChainError(f"{name} chain {index} does not end")


def check_coverage(tracer):
    """Every scan flop of a traced module lies on exactly one of its chains."""
    for name in sorted({key[0] for key in tracer.flops}):
        on_chains = [f for key, flops in tracer.flops.items() if key[0] == name for f in flops]
        scan_flops = {i.name for i in tracer.modules[name].instances.values() if SCAN_FLOP.match(i.cell)}
        if len(on_chains) != len(set(on_chains)):
            raise ChainError(f"a scan flop of {name} lies on two chains")
        missing = sorted(scan_flops - set(on_chains))
        if missing:
            raise ChainError(f"{len(missing)} of {len(scan_flops)} scan flops of {name} lie on no chain, "
                             f"{missing[0]} among them")


def main(arguments):
    table = None
    if "--table" in arguments:
        at = arguments.index("--table")
        table = arguments[at + 1]
        del arguments[at:at + 2]
    if len(arguments) < 2:
        print(__doc__.strip())
        return 2
    level, paths = arguments[0], arguments[1:]

    modules = netlist.read(paths)
    if level not in modules:
        print(f"scan: no module {level} in {' '.join(paths)}", file=sys.stderr)
        return 1
    tracer = Tracer(modules)
    top = modules[level]
    count = len(top.port_bits("scan_out"))
    clocks = domains(level)

    rows = []
    try:
        for index in range(count):
            length, inverts, path = tracer.chain(level, index)
            inner = [re.match(r"(\S+) chain (\d+)", p).groups() for p in path if " chain " in p]
            clock = clocks.get(index)
            if clock is not None and inner:
                raise ChainError(f"{level} chain {index} is stitched at this level but runs through {inner[0][0]}")
            if clock is None:
                if not inner:
                    raise ChainError(f"{level} chain {index} is not stitched at this level and crosses no partition")
                clock = "/".join(sorted({domains(top.instances[i].cell)[int(k)] for i, k in inner}))
            rows.append((index, length, inverts, clock, "; ".join(path)))
        check_coverage(tracer)
    except ChainError as error:
        print(f"scan: {error}", file=sys.stderr)
        return 1

    lines = ["# chain\tlength\tinverts\tclock\tpath"]
    lines += [f"{i}\t{n}\t{v}\t{c}\t{p}" for i, n, v, c, p in rows]
    text = "\n".join(lines) + "\n"
    if table:
        with open(table, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
