#!/usr/bin/env python3
# ============================================================================
# bumps.py : the top's bump feed points for sign-off's IR-drop check
# ============================================================================
"""Writes the [power] feed points of the top's sign-off configuration.

Each rail has a bump every 50 um in x and y, VSS offset from VDD by 25 um in
both, each on an M9 strap of its rail. A bump is the group of strap points
under its 16 um pad: nine points 2 um apart along the strap's centre line.
"""

import argparse
import re

DIE = (612.360, 306.180)
STRAP_Y = (1.071, 304.839)
FIRST_STRAP = {"VDD": 8.680, "VSS": 6.080}   # M9 strap centres, every 25 um
FIRST_BUMP = {"VDD": (8.680, 25.0), "VSS": (31.080, 50.0)}
PITCH = 50.0
PAD = 16.0
STEP = 2.0

BEGIN = "# ---- bump feed points, written by flow/bumps.py; do not edit by hand ----"
END = "# ---- end of bump feed points ----"


def points(rail):
    x0, y0 = FIRST_BUMP[rail]
    found = []
    x = x0
    while x < DIE[0] - 1.0:
        y = y0
        while y < DIE[1] - 1.0:
            offset = -PAD / 2
            while offset <= PAD / 2 + 1e-9:
                if STRAP_Y[0] <= y + offset <= STRAP_Y[1]:
                    found.append((x, round(y + offset, 3)))
                offset += STEP
            y += PITCH
        x += PITCH
    return found


def block():
    lines = [BEGIN]
    for rail in ("VDD", "VSS"):
        found = points(rail)
        bumps = len({(x, round((y - FIRST_BUMP[rail][1]) / PITCH)) for x, y in found})
        lines.append("# %s: %d bumps, %d points" % (rail, bumps, len(found)))
        lines.append("sources.%s = [" % rail)
        lines += ['  ["M9", %.3f, %.3f],' % point for point in found]
        lines.append("]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    options = parser.parse_args()
    text = open(options.config).read()
    pattern = re.compile(re.escape(BEGIN) + ".*?" + re.escape(END), re.S)
    if not pattern.search(text):
        raise SystemExit("%s holds no bump section to replace" % options.config)
    text = pattern.sub(lambda match: block(), text)
    open(options.config, "w").write(text)


if __name__ == "__main__":
    main()
