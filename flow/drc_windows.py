#!/usr/bin/env python3
"""Which of a die's DRC windows a set of sign-off DRC draws took.

Sign-off's DRC group writes each window that it draws as a clipped stream
(drc/windowN.gds in the run's output folder). This script reads the clip of
each window from its via layers, finds its place on the die's grid of
windows, and prints how many places each draw took, how many the draws took
together and how many every draw took. It reports; it judges nothing.

Run it with KLayout's Python module:

    drc_windows.py WIDTH HEIGHT COLUMNS ROWS RUN_FOLDER...

where WIDTH and HEIGHT are the die's in um and COLUMNS x ROWS is the number
of windows that sign-off's note gives (26 x 10 for the slice, 9 x 10 for the
program table, 62 x 31 for the top).
"""

import glob
import os
import sys

import klayout.db as db

# Via layers first (V4, V5, V3, V2, V1), whose shapes are cut at the clip,
# then metal layers for a window that holds no via.
LAYERS = (45, 55, 35, 25, 21, 40, 30, 20)


def window_place(path, width, height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer in LAYERS:
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box = region.bbox().to_dtype(layout.dbu)
            x = (box.left + box.right) / 2
            y = (box.bottom + box.top) / 2
            return (min(int(x / (width / columns)), columns - 1),
                    min(int(y / (height / rows)), rows - 1))
    return None


def main(argv):
    if len(argv) < 6:
        print(__doc__)
        return 2
    width, height = float(argv[1]), float(argv[2])
    columns, rows = int(argv[3]), int(argv[4])
    status = 0
    draws = []
    for folder in argv[5:]:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            print(f"{folder}: no window streams")
            status = 1
            continue
        places = set()
        for path in files:
            place = window_place(path, width, height, columns, rows)
            if place is None:
                print(f"{path}: no shape to place the window by")
                status = 1
                continue
            places.add(place)
        if len(places) != len(files):
            print(f"{folder}: {len(files)} windows fell on {len(places)} places")
            status = 1
        print(f"{folder}: {len(files)} windows on {len(places)} places")
        draws.append(places)
    if draws:
        together = set().union(*draws)
        common = set.intersection(*draws)
        total = columns * rows
        print(f"together: {len(together)} of {total} windows "
              f"({100.0 * len(together) / total:.0f}%), {len(common)} in every draw")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv))
