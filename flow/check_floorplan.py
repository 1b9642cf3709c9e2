#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan, scan and spare targets
# ============================================================================
"""Usage: check_floorplan.py LEVEL PLACED.def

Exit 0 when every rule holds, 1 otherwise. The rules come from the plan's
floorplan section and from the level's own settings in flow/LEVEL/setup.tcl,
and the mix of a spare group from flow/lib/spares.tcl.
"""

import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
UTILIZATION = 0.54
# Judged on the database after the clock tree and its repair. Routing adds
# few cells, so the figure may stand this far on either side of the target.
UTILIZATION_TOLERANCE = 0.02
SLVT_SHARE = 0.25
EMPTY_CHANNEL_UM = 12.0
KEEP_OUT_UM = 1.0
ORIENTATIONS = {"N", "FN", "FS", "S"}
TOP_LAYER = {"fetch_slice": "M6", "program_table": "M6", "whaleback_l1i": "M7"}
PIN_SIDES = {
    "fetch_slice": [(r"^(fetch_|drain_)", "north"), (r".", "south")],
    "program_table": [(r"^axi_", "west"), (r".", "east")],
}
PARTITIONS = ("fetch_slice", "program_table")
LEVELS = PARTITIONS + ("whaleback_l1i",)
SPARE_REACH_UM = 10.0
# The spare register is not held, so that the tree builder can drive it, and
# the clock stage's repair moved two of them 11.3 and 12.2 um (run 77).
SPARE_REGISTER_REACH_UM = 15.0
SPARE_QUERIES = {"registers", "macro_inputs", "ports", "spread"}
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def lef_views():
    sizes = {}
    pins = {}
    lef_dir = os.path.join(KIT, "lef")
    for name in os.listdir(lef_dir):
        if not name.endswith(".lef"):
            continue
        macro = pin = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro, pin = found.group(1), None
                    pins[macro] = {}
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
                found = re.match(r"\s*PIN\s+(\S+)", line)
                if found and macro:
                    pin = found.group(1)
                    pins[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                found = re.match(r"\s*(DIRECTION|USE)\s+(\S+)\s*;", line)
                if found and macro and pin:
                    pins[macro][pin][found.group(1).lower()] = found.group(2)
                if re.match(r"\s*(OBS|END %s)\b" % re.escape(macro or "-"), line):
                    pin = None
    return sizes, pins


def read_def(path):
    design = {"components": [], "pins": [], "rows": [], "blockages": [], "nets": {}}
    section = None
    with open(path) as handle:
        text = handle.read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for found in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(v) for v in found.groups())
        design["rows"].append((x, y, count_x * step_x, count_y))
    for line in text.splitlines():
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("PINS"):
            section = "pins"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found:
                name, master, _, x, y, orient = found.groups()
                design["components"].append((name.replace("\\", ""), master, int(x), int(y), orient))
        elif section == "pins":
            found = re.match(r"\s*- (\S+) \+ NET", line)
            if found:
                design["pins"].append({"name": found.group(1)})
            found = re.search(r"\+ LAYER (\S+)", line)
            if found and design["pins"]:
                design["pins"][-1]["layer"] = found.group(1)
            found = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", line)
            if found and design["pins"]:
                design["pins"][-1]["at"] = (int(found.group(1)), int(found.group(2)))
        elif section == "nets":
            found = re.match(r"\s*- (\S+)", line)
            if found:
                current = found.group(1)
                design["nets"][current] = []
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if inst == "*" or re.match(r"-?\d+$", inst):
                    continue
                design["nets"].setdefault(current, []).append((inst.replace("\\", ""), pin))
    for found in re.finditer(r"- PLACEMENT (?:\+ SOFT )?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text):
        design["blockages"].append(tuple(int(v) for v in found.groups()))
    return design


def footprint(component, sizes, dbu, grow=0.0):
    _, master, x, y, orient = component
    width, height = sizes[master]
    if orient in {"E", "W", "FE", "FW"}:
        width, height = height, width
    return (x - grow * dbu, y - grow * dbu, x + (width + grow) * dbu, y + (height + grow) * dbu)


def overlap(a, b):
    dx = min(a[2], b[2]) - max(a[0], b[0])
    dy = min(a[3], b[3]) - max(a[1], b[1])
    return dx * dy if dx > 0 and dy > 0 else 0


def setting(level, name):
    with open(os.path.join("flow", level, "setup.tcl")) as handle:
        found = re.search(r"^set ::%s\s+(\S+)" % name, handle.read(), re.M)
    return found.group(1) if found else None


def tcl_words(body):
    words, word, depth, escaped, braced = [], "", 0, False, False
    for char in body:
        if escaped:
            word += char
            escaped = False
        elif char == "\\":
            word += char
            escaped = True
        elif char == "{":
            if depth == 0 and not word:
                braced = True
            else:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise ValueError("a closing brace has no opening one")
            if depth == 0 and braced:
                words.append(word)
                word, braced = "", False
            else:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth or escaped:
        raise ValueError("the braces do not close")
    if word:
        words.append(word)
    return words


def braced_setting(path, name):
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^set ::%s\s+\{" % name, text, re.M)
    if not found:
        return None
    depth = 0
    escaped = False
    for index in range(found.end() - 1, len(text)):
        if escaped or text[index] == "\\":
            escaped = not escaped
            continue
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[found.end():index]
    raise ValueError("the braces of ::%s in %s do not close" % (name, path))


# Groups of the level and the mix of one group, as the spare stage reads them
def spare_settings(level):
    setup = os.path.join("flow", level, "setup.tcl")
    library = os.path.join("flow", "lib", "spares.tcl")
    body = braced_setting(setup, "spare_groups")
    if body is None:
        raise ValueError("%s holds no ::spare_groups list" % setup)
    try:
        words = tcl_words(body)
    except ValueError as error:
        raise ValueError("::spare_groups of %s cannot be read: %s" % (setup, error))
    if not words or len(words) % 2:
        raise ValueError("::spare_groups of %s is not a list of groups and queries" % setup)
    groups = []
    for name, query in zip(words[::2], words[1::2]):
        kind = (tcl_words(query) or [""])[0]
        if not re.match(r"^\w+$", name) or kind not in SPARE_QUERIES:
            raise ValueError("::spare_groups of %s has a group %s with an unknown query %r" % (setup, name, kind))
        groups.append((name, kind))

    body = braced_setting(library, "spare_mix")
    words = tcl_words(body) if body is not None else []
    if not words or len(words) % 2 or not all(re.match(r"^\d+$", count) for count in words[1::2]):
        raise ValueError("%s holds no ::spare_mix list of masters and counts" % library)
    mix = {}
    for master, count in zip(words[::2], words[1::2]):
        mix[master] = mix.get(master, 0) + int(count)

    with open(library) as handle:
        found = re.search(r"^set ::spare_tie\s+(\S+)", handle.read(), re.M)
    if not found:
        raise ValueError("%s holds no ::spare_tie master" % library)
    return groups, mix, found.group(1)


def counted(number, noun):
    return "%d %s%s" % (number, noun, "" if number == 1 else "s")


def listed(items, shown=3):
    if len(items) <= shown:
        return ", ".join(items)
    return "%s and %s" % (", ".join(items[:shown]), counted(len(items) - shown, "other master"))


def spare_rules(level, design, sizes, pins):
    faults = []
    try:
        groups, mix, tie_master = spare_settings(level)
    except ValueError as error:
        return ["spare cells not judged: %s" % error], {}
    dbu = design["dbu"]
    masters = {c[0]: c[1] for c in design["components"]}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net

    def direction(inst, pin):
        view = pins.get(masters.get(inst), {}).get(pin)
        if view is None:
            return "UNKNOWN"
        return view["direction"] if view["use"] not in ("POWER", "GROUND") else "SUPPLY"

    # Membership by name
    members = {}
    strays = []
    for component in design["components"]:
        name = component[0]
        if not name.startswith("spare_"):
            continue
        found = re.match(r"^spare_(\w+?)_(?:\d+_[A-Za-z0-9]+|tie)$", name)
        if found:
            members.setdefault(found.group(1), []).append(component)
        else:
            strays.append(component)
    named = [name for name, kind in groups if kind != "spread"]
    spreads = [name for name, kind in groups if kind == "spread"]
    known = set(named)
    for prefix in spreads:
        found = sorted(g for g in members if re.match(r"^%s\d+$" % prefix, g))
        known.update(found)
        if not found:
            faults.append("no spread spare group (%s1, %s2, ...) is placed" % (prefix, prefix))
    for name in named:
        if name not in members:
            faults.append("spare group %s is not placed" % name)
    strays += [c for group, cells in members.items() if group not in known for c in cells]
    if strays:
        faults.append("no spare group of the level holds %s named spare_, such as %s (%s)"
                      % (counted(len(strays), "cell"), strays[0][0], strays[0][1]))
    placed = sorted(group for group in members if group in known)

    wanted = dict(mix)
    wanted[tie_master] = wanted.get(tie_master, 0) + 1
    for group in placed:
        cells = members[group]

        # Mix
        held = {}
        for cell in cells:
            held[cell[1]] = held.get(cell[1], 0) + 1
        lacking = ["%d %s" % (wanted[m] - held.get(m, 0), m) for m in sorted(wanted) if held.get(m, 0) < wanted[m]]
        extra = ["%d %s" % (held[m] - wanted.get(m, 0), m) for m in sorted(held) if held[m] > wanted.get(m, 0)]
        if lacking:
            faults.append("spare group %s lacks %s" % (group, listed(lacking)))
        if extra:
            faults.append("spare group %s holds too many: %s" % (group, listed(extra)))
        slvt = [cell[0] for cell in cells if cell[1].endswith("_SL")]
        if slvt:
            faults.append("spare group %s has %s, such as %s" % (group, counted(len(slvt), "SLVT cell"), slvt[0]))

        # Region
        centres = {}
        for cell in cells:
            if cell[1] in sizes:
                box = footprint(cell, sizes, dbu)
                centres[cell[0]] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            else:
                centres[cell[0]] = (cell[2], cell[3])
        held_cells = {name: centre for name, centre in centres.items() if not FLOP.match(masters.get(name, ""))}
        mean_x = sum(x for x, _ in held_cells.values()) / len(held_cells)
        mean_y = sum(y for _, y in held_cells.values()) / len(held_cells)
        distances = sorted(((abs(x - mean_x) + abs(y - mean_y)) / dbu, name) for name, (x, y) in centres.items())
        outside = [item for item in distances
                   if item[0] > (SPARE_REGISTER_REACH_UM if FLOP.match(masters.get(item[1], "")) else SPARE_REACH_UM)
                   + 1e-6]
        if outside:
            faults.append("spare group %s has %s too far from its mean place, %s at %.1f um"
                          % (group, counted(len(outside), "cell"), outside[-1][1], outside[-1][0]))

        # Tie net
        tie = "spare_%s_tie" % group
        low = net_of.get((tie, "L")) if masters.get(tie) == tie_master else None
        if low is None:
            faults.append("spare group %s has no tie net, since %s is no %s driving one from L"
                          % (group, tie, tie_master))
        else:
            drivers = ["%s/%s" % (inst, pin) for inst, pin in design["nets"][low]
                       if (inst, pin) != (tie, "L") and direction(inst, pin) not in ("INPUT", "SUPPLY")]
            if drivers:
                faults.append("tie net %s of spare group %s is also driven by %s" % (low, group, ", ".join(drivers)))

        # Inputs, loads and the register's clock and scan enable
        off = []
        loaded = []
        for name, master, _, _, _ in cells:
            if name == tie:
                continue
            register = bool(FLOP.match(master))
            for pin, view in sorted(pins.get(master, {}).items()):
                net = net_of.get((name, pin))
                if view["direction"] == "INPUT" and view["use"] not in ("POWER", "GROUND", "CLOCK") \
                        and (not register or pin == "D"):
                    if low is not None and net != low:
                        off.append("%s %s on %s" % (name, pin, net or "no net"))
                if view["direction"] == "OUTPUT" and not register and net is not None:
                    loads = [c for c in design["nets"][net] if c != (name, pin)]
                    if loads:
                        loaded.append("%s %s driving %s on %s" % (name, pin, counted(len(loads), "pin"), net))
            if not register:
                continue
            for pin in ("CLK", "SE"):
                net = net_of.get((name, pin))
                if net is None:
                    faults.append("spare register %s has no net on %s" % (name, pin))
                elif net == low:
                    faults.append("spare register %s has %s on the tie net %s" % (name, pin, low))
            # The clock is traced back through the tree's buffers and
            # inverters to the clock port, and no clock gate may stand on
            # the way, since a gated register holds its value while shut.
            clock = net_of.get((name, "CLK"))
            if clock is not None:
                fault = clock_root_fault(design, masters, pins, net_of, clock)
                if fault:
                    faults.append("spare register %s: %s" % (name, fault))
        if off:
            faults.append("spare group %s has %s off its tie net %s, such as %s"
                          % (group, counted(len(off), "input"), low, off[0]))
        if loaded:
            faults.append("spare group %s has %s with loads, such as %s"
                          % (group, counted(len(loaded), "gate output"), loaded[0]))

    figures = {"spare_cells": sum(len(members[group]) for group in placed) + len(strays),
               "spare_groups": len(placed)}
    return faults, figures


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def clock_root_fault(design, masters, pins, net_of, net):
    """Why a clock net does not come straight from a port through buffers
    and inverters, or None if it does."""
    for _ in range(64):
        connections = design["nets"].get(net, [])
        if any(inst == "PIN" for inst, _ in connections):
            return None
        drivers = [(inst, pin) for inst, pin in connections
                   if pins.get(masters.get(inst, ""), {}).get(pin, {}).get("direction") == "OUTPUT"]
        if len(drivers) != 1:
            return "clock net %s has %d drivers and no port" % (net, len(drivers))
        inst, _ = drivers[0]
        master = masters.get(inst, "")
        if not re.match(r"(BUF|INV|CKINV|HB)", master):
            return "clock net %s is driven by %s (%s), not by a buffer of the tree" % (net, inst, master)
        inputs = [pin for pin, view in pins.get(master, {}).items() if view["direction"] == "INPUT"]
        net = next((net_of[(inst, pin)] for pin in inputs if (inst, pin) in net_of), None)
        if net is None:
            return "the input of clock buffer %s is unconnected" % inst
    return "clock net %s does not reach a port within 64 cells" % net


def check(level, path):
    faults = []
    sizes, pins = lef_views()
    design = read_def(path)
    dbu = design["dbu"]
    kinds = {name: ("block" if name.startswith(("fakeram", "fetch_slice", "program_table")) else "cell")
             for name in sizes}
    macros = [c for c in design["components"] if kinds.get(c[1]) == "block" or c[1] in PARTITIONS]
    cells = [c for c in design["components"] if c not in macros and not c[1].startswith(("FILLER", "DECAP"))]
    figures = {}

    # Settings of the flow
    if level in PARTITIONS and abs(float(setting(level, "utilization") or 0) - UTILIZATION) > 1e-6:
        faults.append("the flow aims at %s utilization, not %.2f" % (setting(level, "utilization"), UTILIZATION))
    layers = setting(level, "signal_layers") or ""
    if layers.split("-")[-1] != TOP_LAYER[level]:
        faults.append("signals route up to %s, not %s" % (layers.split("-")[-1], TOP_LAYER[level]))

    # Macro orientation
    for name, master, _, _, orient in macros:
        if orient not in ORIENTATIONS:
            faults.append("macro %s (%s) stands in %s" % (name, master, orient))

    # Keep-outs and empty channels
    boxes = [footprint(m, sizes, dbu) for m in macros if m[1] in sizes]
    halos = [footprint(m, sizes, dbu, KEEP_OUT_UM) for m in macros if m[1] in sizes]
    cell_boxes = [footprint(c, sizes, dbu) for c in cells if c[1] in sizes]
    intruders = sum(1 for cell in cell_boxes if any(overlap(cell, halo) for halo in halos))
    if intruders:
        faults.append("%d cells lie inside a macro keep-out" % intruders)
    for left in boxes:
        for right in boxes:
            gap = right[0] - left[2]
            shared = min(left[3], right[3]) - max(left[1], right[1])
            if gap <= 0 or shared <= 0:
                continue
            if any(b[0] < right[0] and b[2] > left[2] and min(b[3], left[3]) > max(b[1], left[1])
                   for b in boxes if b not in (left, right)):
                continue
            channel = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
            inside = sum(1 for cell in cell_boxes if overlap(cell, channel))
            if not inside and gap / dbu > EMPTY_CHANNEL_UM + 1e-6:
                faults.append("an empty channel of %.2f um lies at x %.2f" % (gap / dbu, left[2] / dbu))
            if inside and gap / dbu <= EMPTY_CHANNEL_UM + 1e-6:
                faults.append("%d cells lie in the %.2f um channel at x %.2f" % (inside, gap / dbu, left[2] / dbu))

    # Utilization by the plan's definition
    if level in PARTITIONS:
        row_area = 0.0
        for x, y, width, _ in design["rows"]:
            row = (x, y, x + width, y + 0.27 * dbu)
            row_area += (row[2] - row[0]) * (row[3] - row[1])
            row_area -= sum(overlap(row, block) for block in design["blockages"])
        cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in cell_boxes)
        utilization = cell_area / row_area if row_area else 0.0
        figures["utilization_pct"] = round(100 * utilization, 1)
        if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE + 1e-9:
            faults.append("utilization is %.1f%%, outside %.0f%% to %.0f%% at the clock stage"
                          % (100 * utilization, 100 * (UTILIZATION - UTILIZATION_TOLERANCE),
                             100 * (UTILIZATION + UTILIZATION_TOLERANCE)))

    # Threshold voltage mix, spare cells aside as the plan counts it
    logic = [c for c in cells if not c[1].startswith("TAPCELL") and not c[0].startswith("spare_")]
    slvt = sum(1 for c in logic if c[1].endswith("_SL"))
    share = slvt / len(logic) if logic else 0.0
    figures["slvt_pct"] = round(100 * share, 1)
    if share > SLVT_SHARE:
        faults.append("%.1f%% of the cells are SLVT, over %.0f%%" % (100 * share, 100 * SLVT_SHARE))

    # Pin sides and layers
    x0, y0, x1, y1 = design["die"]
    order = ["M%d" % n for n in range(1, 10)]
    for pin in design["pins"]:
        if "at" not in pin:
            continue
        x, y = pin["at"]
        side = min((abs(y1 - y), "north"), (abs(y - y0), "south"), (abs(x - x0), "west"), (abs(x1 - x), "east"))[1]
        for pattern, wanted in PIN_SIDES.get(level, []):
            if re.search(pattern, pin["name"]):
                if side != wanted:
                    faults.append("pin %s lies on the %s edge, not the %s" % (pin["name"], side, wanted))
                break
        layer = pin.get("layer", "M1")
        if layer in order and order.index(layer) > order.index(TOP_LAYER[level]):
            faults.append("pin %s lies on %s, above %s" % (pin["name"], layer, TOP_LAYER[level]))

    # Scan flops, clock gates and chains
    plain = [c for c in cells if re.match(r"DFFHQN", c[1])]
    scan = {c[0] for c in cells if c[1].startswith("SDFH")}
    gates = [c for c in cells if c[1].startswith("ICG")]
    figures.update(scan_flops=len(scan), plain_flops=len(plain), clock_gates=len(gates))
    if plain:
        faults.append("%d flops were not swapped for scan flops, such as %s" % (len(plain), plain[0][0]))
    if not scan:
        faults.append("no scan flop is placed")
    if not gates:
        faults.append("no clock gate is placed")
    driven_si = {inst for pins in design["nets"].values() for inst, pin in pins if pin == "SI"}
    loose = len(scan - driven_si)
    if loose:
        faults.append("%d scan flops have an unconnected SI" % loose)

    # Spare groups
    spare_faults, spare_figures = spare_rules(level, design, sizes, pins)
    faults += spare_faults
    figures.update(spare_figures)

    return faults, figures


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    level, path = sys.argv[1], sys.argv[2]
    if level not in LEVELS:
        print("level %s is none of %s" % (level, ", ".join(LEVELS)))
        return 2
    faults, figures = check(level, path)
    print("floorplan %s: %s" % (level, ", ".join("%s %s" % item for item in sorted(figures.items()))))
    for fault in faults:
        print("FAIL " + fault)
    print("floorplan %s: %s" % (level, "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
