#!/usr/bin/env python3
"""Windows of the die that sign-off's DRC draws have checked."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
from multiprocessing import Pool

import klayout.db as db

from defread import lef_sizes

# Sign-off splits the die into 25 by 20 windows and cuts each with 0.6 um of its neighbours.
# Shapes that touch the cut are kept whole, so a cut is matched to its window by the count of
# small via shapes (V1 to V4) that touch the window in the full GDS.
COLUMNS = 25
ROWS = 20
HALO = 0.6
VIAS = (21, 25, 35, 45)
SMALL = 12.0
SLACK = 0.3
MACROS = ("fakeram", "fakeregfile")
LEF_FOLDER = "/opt/orfs/flow/platforms/asap7/lef"


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# find a draw's report and cuts
def draw_folders(folder):
    if glob.glob(os.path.join(folder, "drc", "window*.gds")):
        return folder, os.path.join(folder, "drc")
    return os.path.dirname(os.path.abspath(folder)), folder


def judged_layout(run, folder):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        fail(f"{folder} has no report.json beside it, so its GDS is unknown")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read: {error}")
    inputs = report.get("inputs") or {}
    gds = [value for key, value in inputs.items() if key.endswith(".gds")]
    layout = tuple(sorted(value for key, value in inputs.items() if key.endswith(".def")))
    if len(gds) != 1 or not layout:
        fail(f"{path} names no single GDS and no DEF among its inputs")
    notes = " ".join(report.get("checks", {}).get("drc", {}).get("notes", []))
    found = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
    if not found:
        fail(f"{path} does not say which share of the die's windows its deck ran on")
    return gds[0], layout, int(found.group(1)), int(found.group(2))


# place windows on the grid
def window_box(die, column, row, halo=0.0):
    width = die.width() / COLUMNS
    height = die.height() / ROWS
    box = db.DBox(column * width - halo, row * height - halo, (column + 1) * width + halo, (row + 1) * height + halo)
    return box & die


def small_vias(layout, cell, box=None):
    counts = []
    bounds = db.DBox()
    for layer in VIAS:
        index = layout.find_layer(layer, 0)
        count = 0
        if index is not None:
            if box is None:
                shapes = cell.begin_shapes_rec(index)
            else:
                shapes = cell.begin_shapes_rec_touching(index, box)
            while not shapes.at_end():
                shape = shapes.shape().dbbox().transformed(shapes.dtrans())
                if shape.width() < SMALL and shape.height() < SMALL:
                    count += 1
                    bounds += shape
                shapes.next()
        counts.append(count)
    return tuple(counts), bounds


def read_cut(path):
    options = db.LoadLayoutOptions()
    for layer in VIAS:
        options.layer_map.map(db.LayerInfo(layer, 0), layer, db.LayerInfo(layer, 0))
    options.create_other_layers = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        return path, None, None, str(error)
    counts, bounds = small_vias(layout, layout.top_cell())
    if bounds.empty():
        return path, counts, None, "no small via"
    return path, counts, (bounds.left, bounds.bottom, bounds.right, bounds.top), None


class FullLayout:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        self.die = self.top.dbbox()
        self.counts = {}

    def window_counts(self, column, row):
        if (column, row) not in self.counts:
            box = window_box(self.die, column, row, HALO)
            self.counts[(column, row)] = small_vias(self.layout, self.top, box)[0]
        return self.counts[(column, row)]

    def locate(self, counts, bounds):
        cut = db.DBox(*bounds)
        matches = []
        for column in range(COLUMNS):
            for row in range(ROWS):
                reach = window_box(self.die, column, row, HALO + SLACK)
                if reach.contains(cut.p1) and reach.contains(cut.p2) and self.window_counts(column, row) == counts:
                    matches.append((column, row))
        return matches


# read macros and core from the DEF
def read_floorplan(path, lef_folder):
    units = 1000
    die = None
    rows = []
    macros = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) / units for n in re.findall(r"-?\d+", line)]
                die = db.DBox(*numbers[:4])
            elif words[0] == "ROW":
                rows.append((int(words[3]) / units, int(words[4]) / units, int(words[7]) * int(words[11]) / units))
            elif words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif section and words[:2] == ["END", "COMPONENTS"]:
                break
            elif section and words[0] == "-" and words[2].startswith(MACROS):
                place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not place:
                    fail(f"macro {words[1]} has no placement on its DEF line")
                macros.append((words[1].replace("\\", ""), words[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
    if die is None or not rows:
        fail(f"{path} has no DIEAREA or no ROW")

    # bound the core by its rows
    heights = sorted({y for _, y, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    core = db.DBox(min(x for x, _, _ in rows), heights[0], max(x + width for x, _, width in rows), heights[-1] + pitch)

    # size the macros from their LEF
    masters = {master for _, master, _, _, _ in macros}
    paths = [os.path.join(lef_folder, f"{master}.lef") for master in masters]
    missing = [p for p in paths if not os.path.exists(p)]
    if missing:
        fail(f"no LEF for {', '.join(missing)}")
    sizes = lef_sizes(paths)
    boxes = []
    for name, master, x, y, orient in macros:
        width, height, _ = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, db.DBox(x, y, x + width, y + height)))
    return die, core, boxes


# A window is over a macro when macros cover half of it or more, and at the edge when it
# reaches past the core otherwise.
def place_of(box, core, macros):
    area = box.area()
    covered = sum((box & macro).area() for _, macro in macros if box.overlaps(macro))
    share = covered / area
    if share >= 0.5:
        return "macro", share
    if not core.contains(box.p1) or not core.contains(box.p2):
        return "edge", share
    return "rows", share


def markers(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.exists(path):
        return "no violations.txt"
    with open(path) as handle:
        lines = [line for line in handle if line.strip()]
    return f"{len(lines)} lines in violations.txt"


# where two layouts differ
# Cells are compared by their instances in the top cell (master, place, orientation), and
# drawn shapes, the routing among them, layer by layer in the top cell. A via that the
# layout places as a cell counts as an instance.
def instance_keys(layout, top):
    keys = {}
    for inst in top.each_inst():
        key = (layout.cell(inst.cell_index).name, str(inst.dcplx_trans), inst.na, inst.nb, str(inst.da), str(inst.db))
        keys.setdefault(key, []).append(inst.dbbox())
    return keys


def changed_boxes(path, base_path):
    layouts = []
    for item in (path, base_path):
        layout = db.Layout()
        layout.read(item)
        layouts.append((layout, layout.top_cell()))
    (layout, top), (base, base_top) = layouts
    if abs(layout.dbu - base.dbu) > 1e-9:
        fail(f"{path} and {base_path} have different database units")
    boxes = []
    keys, base_keys = instance_keys(layout, top), instance_keys(base, base_top)
    instances = 0
    for key in set(keys) | set(base_keys):
        mine, theirs = keys.get(key, []), base_keys.get(key, [])
        extra = mine[len(theirs):] if len(mine) > len(theirs) else theirs[len(mine):]
        for box in extra:
            boxes.append((f"instance {key[0]}", box))
            instances += 1
    layers = {}
    for which, (each, _) in enumerate(layouts):
        for index in each.layer_indexes():
            info = each.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[which] = index
    for (number, datatype), (index, base_index) in sorted(layers.items()):
        region = db.Region(top.shapes(index)) if index is not None else db.Region()
        base_region = db.Region(base_top.shapes(base_index)) if base_index is not None else db.Region()
        difference = region ^ base_region
        for polygon in difference.merged().each():
            boxes.append((f"layer {number}/{datatype}", polygon.bbox().to_dtype(layout.dbu)))
    return boxes, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+", help="sign-off run folders or their drc folders, in the order to count them")
    parser.add_argument("--gds", default="build/flow/final/woldgate_tap.gds", help="the full GDS that the draws cut")
    parser.add_argument("--def", dest="layout", default="build/flow/final/woldgate_tap.def", help="its DEF")
    parser.add_argument("--lef", default=LEF_FOLDER, help="folder of the macros' LEF")
    parser.add_argument("--list", action="store_true", help="print every window of the die")
    parser.add_argument("--unchecked", action="store_true", help="print the windows that no draw checked")
    parser.add_argument("-j", "--jobs", type=int, default=1, help="processes reading window GDS")
    parser.add_argument("--changed-from", metavar="GDS",
                        help="a base GDS: list the windows where the judged GDS differs from it, and fail if a draw checked none of them")
    arguments = parser.parse_args()

    # check that every draw judged one layout
    print("reading the draws' reports", flush=True)
    draws = []
    for folder in arguments.folders:
        run, drc = draw_folders(folder)
        gds, layout, drawn, total = judged_layout(run, folder)
        if total != COLUMNS * ROWS:
            fail(f"{folder} splits the die into {total} windows, not {COLUMNS * ROWS}")
        draws.append((folder, drc, gds, layout, drawn))
    # A whole run of a change also names the base's DEF, which its frozen check reads, so the draws
    # must share the GDS, and each must name the given DEF among its own.
    judged = {gds for _, _, gds, _, _ in draws}
    if len(judged) != 1:
        for folder, _, gds, layout, _ in draws:
            print(f"  {folder}: GDS {gds[:16]}, DEF {' '.join(item[:16] for item in layout)}")
        fail("the draws judged different layouts")
    gds_sum = judged.pop()
    for path in (arguments.gds, arguments.layout):
        if not os.path.exists(path):
            fail(f"no {path}")
    if sha256(arguments.gds) != gds_sum:
        fail(f"{arguments.gds} is not the file that the draws judged")
    def_sum = sha256(arguments.layout)
    for folder, _, _, layout, _ in draws:
        if def_sum not in layout:
            fail(f"{folder} did not judge {arguments.layout}")
    print(f"every draw judged GDS {gds_sum[:16]} and DEF {def_sum[:16]}", flush=True)
    print(f"reading {arguments.gds}", flush=True)
    full = FullLayout(arguments.gds)
    die, core, macros = read_floorplan(arguments.layout, arguments.lef)
    if abs(die.width() - full.die.width()) > 0.01 or abs(die.height() - full.die.height()) > 0.01:
        fail(f"the GDS spans {full.die} and the DEF's die {die}")
    print(f"die {die.width():.2f} x {die.height():.2f} um, core {core}, {len(macros)} macros", flush=True)

    # place the cuts of each draw
    first = {}
    times = {}
    print(f"{'draw':60} {'windows':>8} {'new':>5} {'checked':>8}  markers", flush=True)
    pool = Pool(arguments.jobs) if arguments.jobs > 1 else None
    read = pool.imap if pool else map
    try:
        for folder, drc, _, _, drawn in draws:
            paths = sorted(glob.glob(os.path.join(drc, "window*.gds")))
            if len(paths) != drawn:
                fail(f"{drc} holds {len(paths)} window GDS, and its report says {drawn}")
            places = set()
            for path, counts, bounds, problem in read(read_cut, paths):
                if problem:
                    fail(f"{path}: {problem}")
                matches = full.locate(counts, bounds)
                if len(matches) != 1:
                    fail(f"{path} matches {len(matches)} windows of {arguments.gds}")
                places.add(matches[0])
            if len(places) != len(paths):
                fail(f"{drc} cuts {len(paths)} GDS from only {len(places)} windows")
            new = 0
            for place in places:
                times[place] = times.get(place, 0) + 1
                if place not in first:
                    first[place] = folder
                    new += 1
            print(f"{folder:60} {len(paths):8} {new:5} {len(first):8}  {markers(drc)}", flush=True)
    finally:
        if pool:
            pool.terminate()

    # list the windows
    rows = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            box = window_box(die, column, row)
            place, share = place_of(box, core, macros)
            rows.append((row * COLUMNS + column, column, row, box, place, share, first.get((column, row)), times.get((column, row), 0)))
    if arguments.list or arguments.unchecked:
        print()
        print(f"{'window':>6} {'col':>3} {'row':>3}  {'box (um)':34} {'class':6} {'macro':>5}  {'draws':>5}  first checked by")
        for index, column, row, box, place, share, draw, count in rows:
            if arguments.unchecked and draw:
                continue
            text = f"{box.left:7.2f} {box.bottom:7.2f} {box.right:7.2f} {box.top:7.2f}"
            print(f"{index:6} {column:3} {row:3}  {text:34} {place:6} {share:5.0%}  {count:5}  {draw or '-'}")

    # sum up by class
    print()
    print(f"{'class':8} {'windows':>8} {'checked':>8} {'unchecked':>10}")
    for place in ("macro", "rows", "edge"):
        members = [entry for entry in rows if entry[4] == place]
        checked = sum(1 for entry in members if entry[6])
        print(f"{place:8} {len(members):8} {checked:8} {len(members) - checked:10}")
    print()
    print("windows by the number of draws that checked them")
    for count in range(len(draws) + 1):
        print(f"  {count:2} draws: {sum(1 for entry in rows if entry[7] == count)}")
    print(f"checked {len(first)} of {COLUMNS * ROWS} windows")

    # windows of a change
    if arguments.changed_from:
        print()
        print(f"reading {arguments.changed_from} and comparing the top cells", flush=True)
        boxes, instances = changed_boxes(arguments.gds, arguments.changed_from)
        changed = {}
        for what, box in boxes:
            for row in range(ROWS):
                for column in range(COLUMNS):
                    window = window_box(die, column, row)
                    if window.overlaps(box) or window.contains(box.p1):
                        changed.setdefault((column, row), set()).add(what)
        print(f"{len(boxes)} changed areas ({instances} of them instances) in {len(changed)} windows")
        if not boxes:
            fail(f"{arguments.gds} equals {arguments.changed_from} in its top cell, so no change was found")
        print(f"{'window':>6} {'col':>3} {'row':>3}  {'class':6}  {'draws':>5}  {'first checked by':40} changed")
        unchecked = []
        for index, column, row, box, place, share, draw, count in rows:
            if (column, row) not in changed:
                continue
            if not draw:
                unchecked.append(index)
            print(f"{index:6} {column:3} {row:3}  {place:6}  {count:5}  {draw or '-':40} {', '.join(sorted(changed[(column, row)]))}")
        if unchecked:
            print(f"FAIL: {len(unchecked)} of {len(changed)} changed windows checked by no draw: {' '.join(map(str, unchecked))}")
            sys.exit(1)
        print(f"PASS: every one of the {len(changed)} changed windows was checked by a draw")


if __name__ == "__main__":
    main()
