#!/usr/bin/env python3
# ============================================================================
# gate_files.py : file lists and generated parts of the gate benches
# ============================================================================
"""Usage:
  gate_files.py cells OUT_DIR
  gate_files.py scan LEVEL OUT_DIR CELLS_DIR NETLIST... [--chains TABLE]
  gate_files.py reset LEVEL OUT_DIR CELLS_DIR NETLIST...

cells writes the kit's cell models once for each threshold flavor into
OUT_DIR/cells.v. scan writes the chain table, the bench's chain constants, its
DUT instance and the file list into OUT_DIR. With --chains the constants come
from TABLE instead of the given netlists. reset writes the file list of the
level's reset bench.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import scan_chains  # noqa: E402

HERE = os.path.relpath(os.path.dirname(os.path.abspath(__file__)))
MODELS = os.path.join(HERE, "..", "models")
FLAVORS = ("R", "L", "SL")

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b", re.M | re.S)


def project_models():
    return sorted(os.path.normpath(os.path.join(MODELS, n)) for n in os.listdir(MODELS) if n.endswith(".v"))


def write_cells(out_dir):
    """One file with the kit's models in each flavor, less the modules that
    the project models itself."""
    own = set()
    for path in project_models():
        own.update(netlist.cell_outputs([path]))

    parts = []
    for path in netlist.kit_models():
        with open(path) as handle:
            text = handle.read()
        for flavor in FLAVORS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text)
            copy = MODULE.sub(lambda m: "" if m.group(1) in own else m.group(0), copy)
            parts.append(f"// {os.path.basename(path)}, flavor {flavor}\n")
            parts.append(copy)

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, "cells.v"), "w") as handle:
        handle.write("".join(parts))
    return 0


# ----------------------------------------------------------------------------
# DUT instance
# ----------------------------------------------------------------------------
# Shift mode holds scan_en high and both clocks run from one 10 ns clock. The
# resets stay released, so that only scan_en opens the clock gates.
SHIFT_CONNECTIONS = {
    "clk":        "clock",
    "ring_clk":   "clock",
    "rst_n":      "1'b1",
    "ring_rst_n": "1'b1",
    "scan_en":    "scan_enable",
    "scan_in":    "scan_in",
    "scan_out":   "scan_out",
}


def instance_text(module):
    lines = []
    for name in module.order:
        if name in SHIFT_CONNECTIONS:
            lines.append(f".{name}({SHIFT_CONNECTIONS[name]})")
        elif module.ports[name] == "input":
            lines.append(f".{name}('0)")
        else:
            lines.append(f".{name}()")
    body = ",\n    ".join(lines)
    return f"  {module.name} dut (\n    {body}\n  );\n"


def chain_constants(level, rows):
    count = len(rows)
    lengths = ", ".join(str(r[1]) for r in rows)
    inverts = ", ".join(str(r[2]) for r in rows)
    clocks = ", ".join(f'"{r[3]}"' for r in rows)
    routes = ",\n    ".join(f'"{r[4]}"' for r in rows)
    return (f'localparam string LEVEL = "{level}";\n'
            f"localparam int CHAINS = {count};\n"
            f"localparam int LONGEST = {max(r[1] for r in rows)};\n"
            f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"localparam bit INVERTS [CHAINS] = '{{{inverts}}};\n"
            f"localparam string CLOCK [CHAINS] = '{{{clocks}}};\n"
            f"localparam string ROUTE [CHAINS] = '{{\n    {routes}}};\n")


def read_table(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            index, length, inverts, clock, route = line.rstrip("\n").split("\t")
            rows.append((int(index), int(length), int(inverts), clock, route))
    return rows


def write_file_list(out_dir, cells_dir, netlists, bench):
    lines = [f"+incdir+{out_dir}", f"+incdir+{HERE}", os.path.join(cells_dir, "cells.v")]
    lines += project_models()
    lines += netlists
    lines.append(bench)
    with open(os.path.join(out_dir, "files.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_scan(level, out_dir, cells_dir, netlists, table):
    os.makedirs(out_dir, exist_ok=True)
    modules = netlist.read(netlists)
    if level not in modules:
        print(f"gate: no module {level} in {' '.join(netlists)}", file=sys.stderr)
        return 1

    if table:
        rows = read_table(table)
    else:
        status = scan_chains.main([level] + netlists + ["--table", os.path.join(out_dir, "chains.tsv")])
        if status:
            return status
        rows = read_table(os.path.join(out_dir, "chains.tsv"))
    if len(rows) != len(modules[level].port_bits("scan_out")):
        outputs = len(modules[level].port_bits("scan_out"))
        print(f"gate: {len(rows)} chains listed for {outputs} scan outputs", file=sys.stderr)
        return 1

    with open(os.path.join(out_dir, "chains.svh"), "w") as handle:
        handle.write(chain_constants(level, rows))
    with open(os.path.join(out_dir, "dut.svh"), "w") as handle:
        handle.write(instance_text(modules[level]))
    write_file_list(out_dir, cells_dir, netlists, os.path.join(HERE, "scan_shift_tb.sv"))
    return 0


def write_reset(level, out_dir, cells_dir, netlists):
    os.makedirs(out_dir, exist_ok=True)
    write_file_list(out_dir, cells_dir, netlists, os.path.join(HERE, f"reset_x_{level}_tb.sv"))
    return 0


def main(arguments):
    table = None
    if "--chains" in arguments:
        at = arguments.index("--chains")
        table = arguments[at + 1]
        del arguments[at:at + 2]
    if arguments[:1] == ["cells"] and len(arguments) == 2:
        return write_cells(arguments[1])
    if arguments[:1] == ["scan"] and len(arguments) >= 5:
        return write_scan(arguments[1], arguments[2], arguments[3], arguments[4:], table)
    if arguments[:1] == ["reset"] and len(arguments) >= 5:
        return write_reset(arguments[1], arguments[2], arguments[3], arguments[4:])
    print(__doc__.strip())
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
