#!/usr/bin/env python3
# ============================================================================
# name_spares.py : netlist copy with used spare registers under RTL names
# ============================================================================
"""Copy a netlist, renaming each spare register that an ECO uses.

eqcheck pairs registers by name, with the synthesis stages as hints. A
metal-only ECO keeps a spare register under its spare name, so the copy
that the proof reads gives it the name of the register that it stands for,
as the spare patch's 'use' rows record it. Nothing else changes.
"""

import re
import sys


def main() -> None:
    source, patch, target = sys.argv[1], sys.argv[2], sys.argv[3]
    names = {}
    with open(patch) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "use" and fields[2] == "SDFH":
                names[fields[1].replace("\\", "")] = fields[3].replace("\\", "")
    if not names:
        sys.exit(f"name_spares: {patch} uses no spare register")
    with open(source) as handle:
        text = handle.read()
    for spare, register in names.items():
        pattern = re.compile(r"(\n\s*\w+\s+)" + re.escape(spare) + r"(\s*\()")
        text, count = pattern.subn(lambda m: m.group(1) + "\\" + register + " " + m.group(2), text)
        if count != 1:
            sys.exit(f"name_spares: {spare} stands {count} times as an instance in {source}")
        print(f"name_spares: {spare} named {register}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
