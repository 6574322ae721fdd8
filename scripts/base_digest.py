#!/usr/bin/env python3
"""Base-layer digest of a layout."""

import argparse
import hashlib
import os
import sys
import time

import klayout.db as db

from defread import Def

# Front-end layers of the ASAP7 stack, numbers from the kit's KLayout/asap7.lyp
BASE_LAYERS = {
    1: "well", 2: "fin", 3: "psub", 7: "gate", 8: "dummy", 10: "gcut", 11: "active", 12: "nselect",
    13: "pselect", 16: "lig", 17: "lisd", 18: "v0", 88: "sdt", 97: "slvt", 98: "lvt", 110: "sramvt",
}
# M1 and up with the vias between them (V1 to V9), and the datatypes asap7.lyp gives them
ROUTING_LAYERS = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}
ROUTING_DATATYPES = {0: "drawing", 2: "label", 3: "net", 4: "blockage", 251: "pin"}
MARKER_LAYERS = {99: "SRAM rule marker", 100: "cell boundary", 101: "text", 235: "die area"}
BOUNDARY = (100, 0)
FILL_MASTERS = ("FILLER", "DECAP")


def progress(message):
    print(f"base digest: {message}", flush=True)


def fail(message):
    print(f"base digest: FAIL: {message}")
    sys.exit(1)


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


def read_def(path):
    """Return the die, the component table and the digest items of the DEF."""
    layout = Def(path)
    if layout.problems:
        for problem in layout.problems[:20]:
            print(f"base digest: FAIL: DEF {problem}")
        sys.exit(1)
    if not layout.components:
        fail(f"no components in {path}")
    table = []
    for name in sorted(layout.components):
        master, location, orient = layout.components[name]
        if location is None:
            fail(f"component {name} is not placed")
        x, y = (round(value * layout.units) for value in location)
        table.append((name, master, x, y, orient, layout.status[name]))
    cells = [f"{name} {master} {x} {y} {orient} {status}" for name, master, x, y, orient, status in table
             if not master.startswith(FILL_MASTERS)]
    fill = sorted(f"{master} {x} {y} {orient}" for _, master, x, y, orient, _ in table if master.startswith(FILL_MASTERS))
    die = " ".join(f"{value:g}" for value in layout.die)
    items = {
        "die": (1, sha([die])),
        "cells": (len(cells), sha(cells)),
        "fill": (len(fill), sha(fill)),
    }
    return layout.units, table, items


def classify(layer, datatype):
    if layer in BASE_LAYERS:
        return "base", f"{layer}/{datatype}:{BASE_LAYERS[layer]}"
    if layer in ROUTING_LAYERS:
        if datatype in ROUTING_DATATYPES:
            return "routing", None
        return "fill", f"{layer}/{datatype}:fill"
    if layer in MARKER_LAYERS:
        return "marker", None
    return "other", f"{layer}/{datatype}:other"


def shape_key(shape):
    if shape.is_box():
        return f"B{shape.box}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"P{shape.polygon}"
    if shape.is_path():
        return f"W{shape.path}"
    if shape.is_text():
        return f"T{shape.text}"
    return f"S{shape}"


def transformations(instance):
    """Yield a key for every placement of an instance, arrays expanded."""
    if instance.is_regular_array():
        base = instance.cplx_trans if instance.is_complex() else instance.trans
        for row in range(instance.na):
            for column in range(instance.nb):
                step = instance.a * row + instance.b * column
                if instance.is_complex():
                    moved = db.ICplxTrans(step) * base
                    yield moved, f"{moved}"
                else:
                    moved = db.Trans(step) * base
                    yield moved, f"{moved.rot} {moved.disp.x} {moved.disp.y}"
    elif instance.is_complex():
        yield instance.cplx_trans, f"{instance.cplx_trans}"
    else:
        trans = instance.trans
        yield trans, f"{trans.rot} {trans.disp.x} {trans.disp.y}"


def read_gds(path, def_units):
    """Return the digest items of the GDS, the per-cell hashes and the placements."""
    if not os.path.exists(path):
        fail(f"no GDS at {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {path}")
    top = tops[0]

    # sort the layers
    selected = {}
    skipped = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        kind, item = classify(info.layer, info.datatype)
        if item:
            selected[index] = item
        else:
            skipped.append((info.layer, info.datatype, kind))
    if not any(item.split(":")[1] not in ("fill", "other") for item in selected.values()):
        fail(f"no base layers in {path}")
    progress(f"{len(selected)} layers hashed, {len(skipped)} left out (M1 and up, markers)")

    # hash each cell's own shapes and then its placements, children first
    tree = {}
    cell_rows = []
    placement_rows = []
    boundary = layout.find_layer(*BOUNDARY)
    outline = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        placements = []
        for instance in cell.each_inst():
            child = instance.cell_index
            if child not in tree:
                continue
            for trans, key in transformations(instance):
                placements.append((child, key))
                if child not in outline:
                    child_cell = layout.cell(child)
                    box = child_cell.bbox(boundary) if boundary is not None else child_cell.bbox()
                    outline[child] = box if not box.empty() else child_cell.bbox()
                corner = outline[child].transformed(trans)
                scale = layout.dbu * def_units
                placement_rows.append(f"{cell.name}\t{layout.cell(child).name}\t{key}\t"
                                      f"{round(corner.left * scale)}\t{round(corner.bottom * scale)}")
        hashes = {}
        for index, item in selected.items():
            shapes = cell.shapes(index)
            own = sorted(shape_key(shape) for shape in shapes.each()) if not shapes.is_empty() else []
            own_hash = sha(own) if own else "-"
            children = [f"{tree[child][index][1]} {key}" for child, key in placements if index in tree[child]]
            if not own and not children:
                continue
            count = len(own) + sum(tree[child][index][0] for child, _ in placements if index in tree[child])
            hashes[index] = (count, sha([own_hash] + sorted(children)))
            cell_rows.append(f"{cell.name}\t{item}\t{len(own)}\t{own_hash}\t{count}\t{hashes[index][1]}")
        if hashes:
            tree[cell_index] = hashes

    items = {}
    for index, item in sorted(selected.items(), key=lambda entry: [int(number) for number in entry[1].split(":")[0].split("/")]):
        count, digest = tree.get(top.cell_index(), {}).get(index, (0, "-"))
        items[f"gds {item}"] = (count, digest)
    return top.name, items, skipped, cell_rows, placement_rows


def write_digest(path, header, items):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        for item, (count, digest) in items.items():
            handle.write(f"{item}\t{count}\t{digest}\n")


def read_digest(path):
    if not os.path.exists(path):
        fail(f"no digest at {path}")
    items = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[1].isdigit():
                fail(f"line not read in {path}: {line.strip()}")
            items[fields[0]] = (int(fields[1]), fields[2])
    if not items:
        fail(f"no items in {path}")
    return items


def side_file(digest_path, suffix):
    stem = digest_path[:-4] if digest_path.endswith(".txt") else digest_path
    return f"{stem}.{suffix}"


def read_lines(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle]


def show(title, lines, limit=10):
    print(f"  {title}: {len(lines)}")
    for line in lines[:limit]:
        print(f"    {line}")
    if len(lines) > limit:
        print(f"    ... {len(lines) - limit} more")


def compare(other_path, items, table, cell_rows, placement_rows):
    other = read_digest(other_path)
    differing = [item for item in sorted(set(items) | set(other)) if items.get(item) != other.get(item)]
    if not differing:
        print(f"base digest: same as {other_path}, {len(items)} items")
        return True
    for item in differing:
        mine = items.get(item, ("absent", ""))
        theirs = other.get(item, ("absent", ""))
        print(f"base digest: DIFFERS {item}: {mine[0]} here, {theirs[0]} in {other_path}")

    # locate the instances from the component lists
    other_table = read_lines(side_file(other_path, "components.tsv"))
    if {"cells", "fill"} & set(differing):
        if other_table is None:
            print("  no component list beside the other digest, so the instances can't be named")
        else:
            here = {row[0]: "\t".join(str(value) for value in row) for row in table}
            there = {line.split("\t")[0]: line for line in other_table}
            changed = [f"{there[name]}  ->  {here[name]}" for name in sorted(set(here) & set(there)) if here[name] != there[name]]
            show("instances changed (there -> here)", changed)
            show("instances only here", [here[name] for name in sorted(set(here) - set(there))])
            show("instances only there", [there[name] for name in sorted(set(there) - set(here))])

    # locate the cells and placements from the GDS lists
    layers = [item[4:] for item in differing if item.startswith("gds ")]
    if layers:
        other_cells = read_lines(side_file(other_path, "gds.tsv"))
        other_placements = read_lines(side_file(other_path, "placements.tsv"))
        if other_cells is None or other_placements is None:
            print("  no GDS lists beside the other digest, so the cells can't be named")
            return False
        own_here = {tuple(row.split("\t")[:2]): row.split("\t")[3] for row in cell_rows}
        own_there = {tuple(row.split("\t")[:2]): row.split("\t")[3] for row in other_cells}
        redrawn = sorted(f"{cell} on {layer}" for cell, layer in set(own_here) | set(own_there)
                         if layer in layers and own_here.get((cell, layer)) != own_there.get((cell, layer)))
        show("cells whose own shapes differ", redrawn)
        at_place = {(row[1], row[2], row[3]): row[0] for row in table}
        other_at_place = {}
        for line in other_table or []:
            fields = line.split("\t")
            other_at_place[(fields[1], int(fields[2]), int(fields[3]))] = fields[0]

        def named(line, places):
            parent, child, key, x, y = line.split("\t")
            name = places.get((child, int(x), int(y)), "no component there")
            return f"{parent} places {child} at {key} (DEF {x} {y}, {name})"

        here_set = set(placement_rows)
        there_set = set(other_placements)
        show("placements only here", sorted(named(line, at_place) for line in here_set - there_set))
        show("placements only there", sorted(named(line, other_at_place) for line in there_set - here_set))
    return False


def main():
    parser = argparse.ArgumentParser(description="Digest of a layout's base layers, from its DEF and GDS.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("gds_file", metavar="GDS")
    parser.add_argument("--out", help="digest file, with its full lists beside it (.components.tsv, .gds.tsv, .placements.tsv)")
    parser.add_argument("--compare", metavar="OTHER_DIGEST", help="exit 1 if the digest differs from this one")
    options = parser.parse_args()
    start = time.time()

    progress(f"reading {options.def_file}")
    def_units, table, items = read_def(options.def_file)
    progress(f"{len(table)} components, {items['fill'][0]} of them filler or decap ({time.time() - start:.0f} s)")

    progress(f"reading {options.gds_file}")
    top, gds_items, skipped, cell_rows, placement_rows = read_gds(options.gds_file, def_units)
    items.update(gds_items)
    if not any(item.endswith(":fill") for item in items):
        progress("no shapes on fill datatypes")
    progress(f"top cell {top}, {len(placement_rows)} placements of cells with base shapes ({time.time() - start:.0f} s)")
    for item, (count, digest) in items.items():
        print(f"  {item:<24} {count:>8}  {digest[:16]}")

    if options.out:
        header = [f"base layers of {top}", f"DEF {os.path.abspath(options.def_file)}",
                  f"GDS {os.path.abspath(options.gds_file)}",
                  "layers left out: " + ", ".join(f"{layer}/{datatype} {kind}" for layer, datatype, kind in sorted(skipped))]
        write_digest(options.out, header, items)
        with open(side_file(options.out, "components.tsv"), "w") as handle:
            handle.writelines("\t".join(str(value) for value in row) + "\n" for row in table)
        with open(side_file(options.out, "gds.tsv"), "w") as handle:
            handle.writelines(row + "\n" for row in cell_rows)
        with open(side_file(options.out, "placements.tsv"), "w") as handle:
            handle.writelines(row + "\n" for row in sorted(placement_rows))
        progress(f"wrote {options.out} and its lists")

    if options.compare and not compare(options.compare, items, table, cell_rows, placement_rows):
        progress(f"FAIL ({time.time() - start:.0f} s)")
        sys.exit(1)
    progress(f"done ({time.time() - start:.0f} s)")


if __name__ == "__main__":
    main()
