#!/usr/bin/env python3
# ============================================================================
# metrics.py : utilization, SLVT share, clock arrival and throughput
# ============================================================================
"""Usage: metrics.py [--def LEVEL=FILE]... [--out FILE]

Exit 0 when every figure meets its target, 1 on a miss or on an input that
is missing or cannot be read.
"""

import argparse
import glob
import os
import re
import sys
import textwrap
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402

BUILD = "build"
LEVELS = ("whaleback_l1i", "fetch_slice", "program_table")
PARTITIONS = check_floorplan.PARTITIONS
CORNERS = ("slow", "typical", "fast")
REQUIRED_CORNERS = ("slow", "fast")
THROUGHPUT_FIGURE = "bench_slice_fetch_gbps"
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "fakeram") + PARTITIONS


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Spare cells are counted apart from the logic, but they occupy sites, so
# they stay in the utilization.
def threshold_counts(path):
    """Logic, SLVT and spare cells of a placed DEF."""
    logic = slvt = spares = 0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) (\S+)", line)
                if not found or found.group(2).startswith(NOT_LOGIC):
                    continue
                if found.group(1).startswith("spare_"):
                    spares += 1
                else:
                    logic += 1
                    slvt += found.group(2).endswith("_SL")
    return logic, slvt, spares


def instance_counts(top_def):
    counts = {}
    with open(top_def) as handle:
        for line in handle:
            found = re.match(r"\s*- \S+ (%s) " % "|".join(PARTITIONS), line)
            if found:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def flat_figures(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "clock":
                clock, level, count = fields[1], fields[2], int(fields[3])
                low, mean, high = (float(value) for value in fields[4:7])
                rows.append((clock, level, count, low, mean, high))
    return rows


def bench_figure(faults):
    logs = glob.glob(os.path.join(BUILD, "signoff", "whaleback_l1i*", "bench", "run.test=workload.log"))
    if not logs:
        faults.append("no workload run of the top's testbench under %s/signoff" % BUILD)
        return None, None
    log = max(logs, key=os.path.getmtime)
    with open(log) as handle:
        text = handle.read()
    found = re.search(r"^FIGURE slice_fetch_gbps (\S+)", text, re.M)
    if "BENCH PASS" not in text or not found:
        faults.append("%s holds no passing run with its slice_fetch_gbps figure" % log)
        return None, log
    return float(found.group(1)), log


def throughput_goal(faults):
    with open(os.path.join("signoff", "whaleback_l1i.limits.toml"), "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == THROUGHPUT_FIGURE and "min" in goal:
            return float(goal["min"])
    faults.append("the top's locked limits hold no goal for %s" % THROUGHPUT_FIGURE)
    return None


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def heading(text):
    return [text, "=" * len(text), ""]


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


# ----------------------------------------------------------------------------
# Figures against targets
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="read this DEF for the level instead of its final database")
    parser.add_argument("--clock-def", dest="clock_defs", action="append", default=[], metavar="LEVEL=FILE",
                        help="read this DEF for the level instead of its clock-stage database")
    parser.add_argument("--out", default=os.path.join(BUILD, "flat", "metrics.rst"))
    options = parser.parse_args()

    faults = []
    defs = {level: os.path.join(BUILD, level, "final.def") for level in LEVELS}
    for item in options.defs:
        level, _, path = item.partition("=")
        if level not in defs or not path:
            parser.error("--def wants LEVEL=FILE with LEVEL one of %s" % ", ".join(LEVELS))
        defs[level] = path
    clock_defs = {level: os.path.join(BUILD, level, "clock.def") for level in PARTITIONS}
    for item in options.clock_defs:
        level, _, path = item.partition("=")
        if level not in clock_defs or not path:
            parser.error("--clock-def wants LEVEL=FILE with LEVEL one of %s" % ", ".join(PARTITIONS))
        clock_defs[level] = path
    for level, path in defs.items():
        if not os.path.exists(path):
            faults.append("%s of %s is missing" % (path, level))
    if faults:
        print("\n".join("FAIL " + fault for fault in faults))
        return 1

    title = "Whaleback-L1I design metrics"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += paragraph("Figures of the routed databases, the flat timing sessions and the top's"
                       " workload run. Each figure is listed with its target and its source.")

    # Utilization and threshold voltages
    counts = {level: threshold_counts(path) for level, path in defs.items()}
    copies = instance_counts(defs["whaleback_l1i"])
    for partition in PARTITIONS:
        if not copies.get(partition):
            faults.append("the top's DEF places no %s" % partition)
    low = 100 * (check_floorplan.UTILIZATION - check_floorplan.UTILIZATION_TOLERANCE)
    high = 100 * (check_floorplan.UTILIZATION + check_floorplan.UTILIZATION_TOLERANCE)
    slvt_limit = 100 * check_floorplan.SLVT_SHARE
    rows = []
    total_logic = total_slvt = total_spares = 0
    for level in LEVELS:
        logic, slvt, spares = counts[level]
        copies_here = 1 if level == "whaleback_l1i" else copies.get(level, 0)
        total_logic += copies_here * logic
        total_slvt += copies_here * slvt
        total_spares += copies_here * spares
        share = 100.0 * slvt / logic if logic else 0.0
        if not logic:
            faults.append("%s has no logic cells" % defs[level])
        if share > slvt_limit:
            faults.append("%s: %.1f%% of the cells are SLVT, over %.0f%%" % (level, share, slvt_limit))
        judged = routed = "no target"
        # The plan judges utilization after the clock tree, since routing and
        # the timing ECO still add cells. The routed figure is listed beside it.
        if level in PARTITIONS:
            values = {}
            for stage, path in (("clock", clock_defs[level]), ("final", defs[level])):
                if not os.path.exists(path):
                    faults.append("%s of %s is missing" % (path, level))
                    continue
                _, figures = check_floorplan.check(level, path)
                values[stage] = figures.get("utilization_pct")
                if values[stage] is None:
                    faults.append("%s: utilization of %s could not be computed" % (level, path))
            judged = "unread" if values.get("clock") is None else "%.1f%%" % values["clock"]
            routed = "unread" if values.get("final") is None else "%.1f%%" % values["final"]
            value = values.get("clock")
            if value is not None and not low - 1e-9 <= value <= high + 1e-9:
                faults.append("%s: utilization after the clock tree is %.1f%%, outside %.0f%% to %.0f%%"
                              % (level, value, low, high))
        rows.append((level, copies_here, logic, slvt, "%.1f%%" % share, spares, judged, routed))
    overall = 100.0 * total_slvt / total_logic if total_logic else 0.0
    if overall > slvt_limit:
        faults.append("the whole design has %.1f%% SLVT cells, over %.0f%%" % (overall, slvt_limit))
    rows.append(("whole design", "", total_logic, total_slvt, "%.1f%%" % overall, total_spares, "", ""))

    lines += heading("1. Utilization and threshold voltages")
    lines += paragraph("Utilization follows the plan's definition and must lie within %.0f%% to %.0f%%"
                       " for each partition after its clock tree. The routed figure, with the cells that"
                       " routing and the timing ECO added, is listed without a target. At most %.0f%% of the logic cells of each level and of the"
                       " whole design may be SLVT. Spare cells (instances named spare_) are left out of"
                       " the logic cells and the SLVT share and counted on their own, but they stay in"
                       " the utilization because they occupy sites. A partition counts once for each"
                       " placed copy in the whole-design figures." % (low, high, slvt_limit))
    lines += table(("Level", "Copies", "Logic cells", "SLVT cells", "SLVT share", "Spare cells",
                    "Utilization, clock", "Utilization, routed"), rows)

    # Clock arrival
    rows = []
    for corner in CORNERS:
        path = os.path.join(BUILD, "flat", "func_%s.tsv" % corner)
        if not os.path.exists(path):
            if corner in REQUIRED_CORNERS:
                faults.append("%s is missing, run the flat timing first" % path)
            continue
        arrivals = flat_figures(path)
        if not arrivals:
            faults.append("%s holds no clock arrival" % path)
        for clock, level, count, low_ps, mean_ps, high_ps in arrivals:
            rows.append((clock, level, corner, count, "%.1f" % low_ps, "%.1f" % mean_ps,
                         "%.1f" % high_ps, "%.1f" % (high_ps - low_ps)))
    lines += heading("2. Clock insertion delay and skew")
    lines += paragraph("Arrival of the rising clock edge at every register, in ps, from the flat"
                       " sessions of the functional mode. The arrival is taken midway between early"
                       " and late, and skew is the spread between the earliest and the latest"
                       " register of the level. No target is set for these figures.")
    lines += table(("Clock", "Level", "Corner", "Registers", "Min", "Mean", "Max", "Skew"), rows)

    # Throughput
    goal = throughput_goal(faults)
    rate, log = bench_figure(faults)
    if rate is not None and goal is not None and rate < goal:
        faults.append("slice fetch rate %.2f GB/s is below %.1f GB/s" % (rate, goal))
    lines += heading("3. Throughput")
    lines += paragraph("The top's workload run measures the mean fetch rate of one slice over its"
                       " all-hit window.")
    lines += table(("Figure", "Measured", "Target", "Source"),
                   [("slice_fetch_gbps", "unread" if rate is None else "%.2f GB/s" % rate,
                     "unread" if goal is None else "%.1f GB/s at least" % goal, log or "none")])

    lines += heading("4. Result")
    if faults:
        lines += paragraph("The following targets or inputs failed.")
        lines += ["* %s" % fault for fault in faults] + [""]
    else:
        lines += paragraph("Every figure meets its target.")

    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    print("\n".join("FAIL " + fault for fault in faults))
    print("metrics: %s" % ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
