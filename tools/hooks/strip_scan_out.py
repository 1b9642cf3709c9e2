#!/usr/bin/env python3
# ============================================================================
# strip_scan_out.py : netlist copy without the scan output ports
# ============================================================================
"""Copy a flat netlist with scan_out turned from an output port into a wire.

Stitching drives scan_out from the last flop of each chain, which the RTL does
not have. The equivalence check compares functional outputs only, so the port
is removed from the top module's header and its declaration becomes a wire.
"""

import re
import sys


def strip(text: str) -> str:
    text = re.sub(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text, count=1)
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [p.strip() for p in header.group(1).split(",")]
    kept = ",\n    ".join(p for p in ports if p != "scan_out")
    return text[: header.start(1)] + kept + text[header.end(1):]


def main() -> None:
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip(text))


if __name__ == "__main__":
    main()
