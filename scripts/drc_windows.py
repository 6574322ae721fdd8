#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws have covered."""

import argparse
import glob
import os
import sys

import klayout.db as db

# Small shapes of M1, M2, V1 and M3 mark where a window's cut of the layout lies
LAYERS = (15, 19, 20, 21)
SMALL = 12.0
SAME = 3.0


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def window_centres(folder):
    centres = []
    paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not paths:
        fail(f"no window GDS in {folder}")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer not in LAYERS:
                continue
            for shape in layout.top_cell().shapes(index).each():
                bounds = shape.dbbox()
                if bounds.width() < SMALL and bounds.height() < SMALL:
                    box += bounds
        if box.empty():
            fail(f"no small shape in {path}")
        centres.append((box.center().x, box.center().y))
    return centres


def markers(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.exists(path):
        return "no violations.txt"
    with open(path) as handle:
        lines = [line for line in handle if line.strip()]
    return f"{len(lines)} lines in violations.txt"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="drc folders of sign-off runs, in the order to count them")
    arguments = parser.parse_args()
    seen = []
    print(f"{'folder':60} {'windows':>8} {'new':>5} {'covered':>8}  markers")
    for folder in arguments.folders:
        centres = window_centres(folder)
        new = 0
        for x, y in centres:
            if not any(abs(x - sx) < SAME and abs(y - sy) < SAME for sx, sy in seen):
                seen.append((x, y))
                new += 1
        print(f"{folder:60} {len(centres):8} {new:5} {len(seen):8}  {markers(folder)}", flush=True)
    print(f"covered {len(seen)} windows")


if __name__ == "__main__":
    main()
