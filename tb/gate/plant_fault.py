#!/usr/bin/env python3
# ============================================================================
# plant_fault.py : netlist copies with one planted fault
# ============================================================================
"""Usage:
  plant_fault.py skip LEVEL CHAIN OUT NETLIST...
  plant_fault.py enable LEVEL CHAIN OUT NETLIST...
  plant_fault.py unreset LEVEL PORT OUT NETLIST...

skip takes the middle flop of a chain out of it by joining its neighbours.
enable ties the scan enable of the middle flop of a chain low. unreset feeds
the flop behind an output port from its own QN, so that it toggles from its
start value and never takes the reset. The first netlist, which holds LEVEL,
is copied to OUT with the change; the others are only read. The changed
instance is printed.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def name_text(name):
    return name if PLAIN.match(name) else "\\" + name + " "


def bit_text(bit):
    name, index = bit
    if name.startswith("'"):
        return "1'b" + name[1:]
    return name_text(name) + ("" if index is None else f"[{index}]")


def rewire(text, instance, pin, net):
    """The netlist text with one pin of one instance connected to net."""
    header = re.compile(r"^\s*" + re.escape(instance.cell) + r"\s+" + re.escape(name_text(instance.name).strip())
                        + r"\s*\(", re.M)
    match = header.search(text)
    if not match:
        raise SystemExit(f"fault: instance {instance.name} not found in the netlist text")
    end = text.index(");", match.end())
    body = text[match.start():end]
    changed, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\)", f".{pin}({net})", body, count=1)
    if count != 1:
        raise SystemExit(f"fault: pin {pin} of {instance.name} not found")
    return text[:match.start()] + changed + text[end:]


def main(arguments):
    if len(arguments) < 5 or arguments[0] not in ("skip", "enable", "unreset"):
        print(__doc__.strip())
        return 2
    kind, level, target, out, paths = arguments[0], arguments[1], arguments[2], arguments[3], arguments[4:]

    modules = netlist.read(paths)
    module = modules[level]
    tracer = scan_chains.Tracer(modules)
    with open(paths[0]) as handle:
        text = handle.read()

    if kind in ("skip", "enable"):
        chain = int(target)
        tracer.chain(level, chain)
        order = tracer.flops[(level, chain)]
        if len(order) < 3:
            raise SystemExit(f"fault: chain {chain} of {level} has no middle flop of its own")
        middle = len(order) // 2
        flop = module.instances[order[middle]]
        if kind == "skip":
            after = module.instances[order[middle - 1]]
            text = rewire(text, after, "SI", bit_text(flop.bit("SI")))
            print(f"fault: chain {chain} of {level}: {flop.name} skipped, {after.name} shifts from its input")
        else:
            text = rewire(text, flop, "SE", "1'b0")
            print(f"fault: chain {chain} of {level}: scan enable of {flop.name} tied low")
    else:
        match = re.match(r"^(\w+)(?:\[(\d+)\])?$", target)
        bit = (match.group(1), int(match.group(2)) if match.group(2) else None)
        nets = tracer.nets(level)
        for _ in range(64):
            driver = nets.driver(bit)
            if driver is None or driver[0] == "port":
                raise SystemExit(f"fault: {target} of {level} is not driven by a flop of its own")
            instance = module.instances[driver[0]]
            if scan_chains.BUFFER.match(instance.cell) or scan_chains.INVERTER.match(instance.cell):
                bit = instance.bit("A")
                continue
            if scan_chains.SCAN_FLOP.match(instance.cell):
                text = rewire(text, instance, "D", bit_text(instance.bit("QN")))
                print(f"fault: {target} of {level}: {instance.name} fed from its own QN")
                break
            raise SystemExit(f"fault: {target} of {level} is driven by {instance.cell} {instance.name}")

    with open(out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
