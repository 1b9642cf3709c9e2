#!/usr/bin/env python3
# ============================================================================
# eco_spares.py : functional patch mapped onto placed spare cells
# ============================================================================
"""Map the cells of a functional ECO patch onto the spare cells of the base.

The patch (from eco_cones.py) names new cells by master. Each becomes a spare
cell of the same function, or a small tree of them, and the spare nearest
the pins that it joins is taken. Base buffers in front of a changed endpoint
stay in front of it. Base gates that the patch sweeps are tied off as new
spares. The result holds connections only, so the layout stage changes
metal and no cell.
"""

import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_cones import Netlist, odb_name  # noqa: E402

# ----------------------------------------------------------------------------
# Functions of the mix
# ----------------------------------------------------------------------------
# A kind is a master without its drive and flavor. Kinds that the mix lacks
# are built of kinds that it has: (kind, {pin: source}) in order, where a
# source is a pin of the patch cell, "'0" for the tie net, or "#N" for the
# output of the N-th part. Pin A of a wide AND or OR is its fastest, and
# synthesis gives it the latest input, so A takes the last part.
SPLITS = {
    "OR5": [("OR4", {"A": "B", "B": "C", "C": "D", "D": "E"}),
            ("OR2", {"A": "A", "B": "#0"})],
    "AND4": [("AND3", {"A": "B", "B": "C", "C": "D"}),
             ("AND2", {"A": "A", "B": "#0"})],
    "AND5": [("AND3", {"A": "C", "B": "D", "C": "E"}),
             ("AND3", {"A": "A", "B": "B", "C": "#0"})],
    "DFFHQN": [("SDFH", {"D": "D", "CLK": "CLK"})],
}
OUTPUTS = {"SDFH": "QN", "DFFHQN": "QN"}
LARGE_NET = 24


def kind_of(master):
    found = re.match(r"([A-Z0-9]+?)(x\d+(p\d+)?|xp\d+)(f)?_ASAP7", master)
    if not found:
        raise ValueError(f"cannot read the kind of {master}")
    return found.group(1)


def output_pin(kind):
    return OUTPUTS.get(kind, "Y")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_components(path):
    """Places and masters of the cells, and places of the ports by net."""
    places = {}
    masters = {}
    ports = {}
    section = None
    port = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(("COMPONENTS", "PINS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    name = found.group(1).replace("\\", "")
                    masters[name] = found.group(2)
                    places[name] = (int(found.group(3)), int(found.group(4)))
            elif section == "PINS":
                found = re.match(r"\s*-\s+\S+\s+\+\s+NET\s+(\S+)", line)
                if found:
                    port = found.group(1).replace("\\", "")
                found = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found and port:
                    ports[port] = (int(found.group(2)), int(found.group(3)))
    return places, masters, ports


def read_patch(path):
    cells, pins, rewires, removed = [], {}, [], []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                cells.append((fields[1].replace("\\", ""), fields[2]))
            elif fields[0] == "pin":
                pins.setdefault(fields[1].replace("\\", ""), {})[fields[2]] = fields[3].replace("\\", "")
            elif fields[0] == "rewire":
                rewires.append((fields[1].replace("\\", ""), fields[2], fields[3].replace("\\", "")))
            elif fields[0] == "remove":
                removed.append(fields[1].replace("\\", ""))
    return cells, pins, rewires, removed


def pin_net(netlist, inst, pin):
    base, _, index = pin.partition("[")
    bits = netlist.cells[inst].pins[base]
    return bits[len(bits) - 1 - int(index[:-1])] if index else bits[0]


# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="patch of eco_cones.py")
    parser.add_argument("--netlist", required=True, help="netlist of the routed base")
    parser.add_argument("--def", dest="define", required=True, help="DEF of the routed base")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    places, masters, ports = read_components(arguments.define)
    cells, pins, rewires, removed = read_patch(arguments.patch)

    drivers, loads = {}, {}
    for cell in netlist.cells.values():
        for pin, bits in cell.pins.items():
            for net in bits:
                if pin in ("Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK") or pin.endswith("_out"):
                    drivers[net] = (cell.name, pin)
                else:
                    loads.setdefault(net, []).append((cell.name, pin))

    # Base buffers in front of changed endpoints stay: the new net enters at
    # the head of the chain, and the buffers keep the base's hold and drive.
    swept = set(removed)
    kept = []
    changed = True
    while changed:
        changed = False
        by_net = {}
        for inst, pin, net in rewires:
            by_net.setdefault(pin_net_of(netlist, inst, pin), []).append((inst, pin, net))
        for old, group in by_net.items():
            driver = drivers.get(old)
            new_nets = {net for _, _, net in group}
            if driver is None or driver[0] not in swept or len(new_nets) != 1:
                continue
            buffer = netlist.cells[driver[0]]
            if not buffer.master.startswith("BUF") or len(loads.get(old, [])) != len(group):
                continue
            rewires = [r for r in rewires if r not in group] + [(buffer.name, "A", new_nets.pop())]
            swept.discard(buffer.name)
            kept.append(buffer.name)
            changed = True
            break

    # Spares by kind, ties by place
    spares = {}
    ties = []
    for name, master in masters.items():
        if not name.startswith("spare_"):
            continue
        if name.endswith("_tie"):
            ties.append(name)
            continue
        spares.setdefault(kind_of(master), []).append(name)

    # Parts: each patch cell as one spare kind or a split into several
    parts = []
    rename = {}
    count = 0
    for name, master in cells:
        kind = kind_of(master)
        connections = pins.get(name, {})
        if kind in spares and kind not in SPLITS:
            parts.append({"for": name, "kind": kind, "pins": dict(connections)})
            continue
        if kind not in SPLITS:
            sys.exit(f"eco: no spare kind for {name} ({master}), and no split of {kind}")
        outputs = []
        split = SPLITS[kind]
        for index, (part_kind, sources) in enumerate(split):
            part = {"for": name, "kind": part_kind, "pins": {}}
            for pin, source in sources.items():
                if source.startswith("#"):
                    part["pins"][pin] = outputs[int(source[1:])]
                elif source in connections:
                    part["pins"][pin] = connections[source]
            if index == len(split) - 1:
                part["pins"][output_pin(part_kind)] = connections[output_pin(kind)]
            else:
                count += 1
                net = f"eco_split_{count}"
                part["pins"][output_pin(part_kind)] = net
                outputs.append(net)
            parts.append(part)

    # An input port that only the patch reads gets a spare buffer, as every
    # other port has its own buffer
    for net in sorted({n for part in parts for n in part["pins"].values()}):
        if net in netlist.inputs and not loads.get(net):
            count += 1
            buffered = f"eco_port_{count}"
            for part in parts:
                for pin, other in part["pins"].items():
                    if other == net:
                        part["pins"][pin] = buffered
            parts.append({"for": f"port {net}", "kind": "BUF", "pins": {"A": net, "Y": buffered}})

    # A spare register already drives its scan chain, so the patch's output
    # net of the register becomes the spare's own output net.
    nets_of = {}
    for index, part in enumerate(parts):
        for pin, net in part["pins"].items():
            nets_of.setdefault(net, []).append((index, pin))

    # Places of the base pins on each net, new nets through their base loads
    def base_points(net):
        if net.startswith("'") or len(loads.get(net, [])) > LARGE_NET:
            return []
        points = []
        for inst, _ in loads.get(net, []) + ([drivers[net]] if net in drivers else []):
            if inst in places and not inst.startswith("spare_") and inst not in swept:
                points.append(places[inst])
        if net in ports:
            points.append(ports[net])
        return points

    endpoint_points = {}
    for inst, pin, net in rewires:
        if not masters.get(inst, "").startswith("fakeram"):
            endpoint_points.setdefault(net, []).append(places.get(inst))
        old = pin_net_of(netlist, inst, pin)
        if old in drivers and drivers[old][0] in places:
            endpoint_points.setdefault(net, []).append(places[drivers[old][0]])

    targets = [None] * len(parts)
    for _ in range(6):
        for index, part in enumerate(parts):
            points = []
            for pin, net in part["pins"].items():
                points += base_points(net)
                points += [p for p in endpoint_points.get(net, []) if p]
                for other, _ in nets_of.get(net, []):
                    if other != index and targets[other]:
                        points.append(targets[other])
            if points:
                targets[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Nearest free spare of each part's kind, scarcest kinds first
    used = {}
    order = sorted(range(len(parts)), key=lambda i: len(spares.get(parts[i]["kind"], [])))
    for index in order:
        part = parts[index]
        target = targets[index]
        if target is None:
            sys.exit(f"eco: no place for the part of {part['for']}")
        free = [s for s in spares.get(part["kind"], []) if s not in used]
        if not free:
            sys.exit(f"eco: no spare {part['kind']} left for {part['for']}")
        best = min(free, key=lambda s: abs(places[s][0] - target[0]) + abs(places[s][1] - target[1]))
        used[best] = index
        part["spare"] = best

    # Then moves and swaps between spares of one kind while they shorten
    # the wire that the patch adds: on each net, the distance from its
    # driver to each pin that the patch puts on it. A base net's driver
    # stays where it is, so a load of the patch is drawn to it.
    def driver_point(net):
        for index, pin in nets_of.get(net, []):
            if pin == output_pin(parts[index]["kind"]):
                return places[parts[index]["spare"]]
        if net in drivers and drivers[net][0] in places:
            return places[drivers[net][0]]
        if net in ports:
            return ports[net]
        points = base_points(net)
        return points[0] if points else None

    def net_length(net):
        source = driver_point(net)
        if source is None:
            return 0
        points = [places[parts[i]["spare"]] for i, pin in nets_of[net] if pin != output_pin(parts[i]["kind"])]
        points += [p for p in endpoint_points.get(net, []) if p]
        return sum(abs(p[0] - source[0]) + abs(p[1] - source[1]) for p in points)

    def part_length(indexes):
        nets = {net for i in indexes for net in parts[i]["pins"].values() if net in nets_of}
        return sum(net_length(net) for net in nets)

    for _ in range(50):
        better = False
        for index, part in enumerate(parts):
            for spare in spares.get(part["kind"], []):
                if spare == part["spare"]:
                    continue
                other = used.get(spare)
                moved = [index] + ([other] if other is not None else [])
                before = part_length(moved)
                old = part["spare"]
                part["spare"] = spare
                if other is not None:
                    parts[other]["spare"] = old
                if part_length(moved) < before:
                    used.pop(old)
                    used[spare] = index
                    if other is not None:
                        used[old] = other
                    better = True
                else:
                    part["spare"] = old
                    if other is not None:
                        parts[other]["spare"] = spare
        if not better:
            break
    total = sum(net_length(net) for net in nets_of) / 1000.0

    # A register's output net is its spare's scan output net
    for part in parts:
        if part["kind"] == "SDFH":
            spare_output = pin_net(netlist, part["spare"], "QN")
            patch_output = part["pins"].pop("QN")
            for other in parts:
                for pin, net in other["pins"].items():
                    if net == patch_output:
                        other["pins"][pin] = spare_output
            rewires = [(i, p, spare_output if n == patch_output else n) for i, p, n in rewires]
            rename[patch_output] = spare_output
            part["pins"].pop("CLK", None)

    # Swept base gates become spares: inputs on the nearest tie net
    def nearest_tie(inst):
        x, y = places[inst]
        tie = min(ties, key=lambda t: abs(places[t][0] - x) + abs(places[t][1] - y))
        return tie[:-len("_tie")] + "_low"

    with open(arguments.out, "w") as handle:
        handle.write("# generated by flow/eco_spares.py from the patch of flow/eco_cones.py\n")
        for part in parts:
            x, y = places[part["spare"]]
            handle.write(f"use\t{odb_name(part['spare'])}\t{part['kind']}\t{odb_name(part['for'])}\t"
                         f"{x / 1000:.2f}\t{y / 1000:.2f}\n")
            for pin, net in sorted(part["pins"].items()):
                handle.write(f"connect\t{odb_name(part['spare'])}\t{pin}\t{odb_name(net)}\n")
        for inst, pin, net in rewires:
            handle.write(f"rewire\t{odb_name(inst)}\t{pin}\t{odb_name(net)}\n")
        for name in kept:
            handle.write(f"keep\t{odb_name(name)}\n")
        for name in removed:
            if name in swept:
                handle.write(f"free\t{odb_name(name)}\t{odb_name(nearest_tie(name))}\n")
    print(f"eco: {len(cells)} patch cells on {len(parts)} spare cells, {len(rewires)} pins rewired, "
          f"{len(kept)} base buffers kept, {len(swept)} base gates freed, {total:.1f} um of added wire")


def pin_net_of(netlist, inst, pin):
    return pin_net(netlist, inst, pin)


if __name__ == "__main__":
    main()
