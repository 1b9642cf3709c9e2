#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py LEVEL PLACED.def

Exit 0 when every rule holds, 1 otherwise. The rules come from the plan's
floorplan section and from the level's own settings in flow/LEVEL/setup.tcl.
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


# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
def lef_sizes():
    sizes = {}
    lef_dir = os.path.join(KIT, "lef")
    for name in os.listdir(lef_dir):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(lef_dir, name)) as handle:
            for line in handle:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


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


# ----------------------------------------------------------------------------
# Rules
# ----------------------------------------------------------------------------
def check(level, path):
    faults = []
    sizes = lef_sizes()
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

    # Threshold voltage mix
    logic = [c for c in cells if not c[1].startswith("TAPCELL")]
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

    return faults, figures


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    level, path = sys.argv[1], sys.argv[2]
    faults, figures = check(level, path)
    print("floorplan %s: %s" % (level, ", ".join("%s %s" % item for item in sorted(figures.items()))))
    for fault in faults:
        print("FAIL " + fault)
    print("floorplan %s: %s" % (level, "FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
