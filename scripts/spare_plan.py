#!/usr/bin/env python3
"""Spare group places for the floorplan stage."""

import argparse
import json
import sys

import numpy as np


def fail(message):
    print(f"spare plan: FAIL: {message}")
    sys.exit(1)


class Sites:
    """Free sites of the cell rows, one boolean per site."""

    def __init__(self, floorplan):
        self.dbu = floorplan["dbu"]
        self.site_width, self.row_height = floorplan["site"]
        self.core = floorplan["core"]
        llx, lly, urx, ury = self.core
        self.columns = (urx - llx) // self.site_width
        self.row_count = (ury - lly) // self.row_height
        self.free = np.zeros((self.row_count, self.columns), dtype=bool)
        self.orient = ["N"] * self.row_count
        for row in floorplan["rows"]:
            index = (row["y"] - lly) // self.row_height
            first = (row["x"] - llx) // self.site_width
            self.free[index, first:first + row["count"]] = True
            self.orient[index] = row["orient"]
        self.rowed = self.free.copy()
        for box in floorplan["placed"]:
            self.block(box)
        self.x = llx + (np.arange(self.columns) + 0.5) * self.site_width
        self.y = lly + (np.arange(self.row_count) + 0.5) * self.row_height

    def span(self, box):
        llx, lly, urx, ury = self.core
        first = max(0, int((box[0] - llx) // self.site_width))
        last = min(self.columns, int(-(-(box[2] - llx) // self.site_width)))
        bottom = max(0, int((box[1] - lly) // self.row_height))
        top = min(self.row_count, int(-(-(box[3] - lly) // self.row_height)))
        return bottom, top, first, last

    def block(self, box):
        bottom, top, first, last = self.span(box)
        self.free[bottom:top, first:last] = False

    def mask(self, boxes):
        mask = np.zeros_like(self.free)
        for box in boxes:
            bottom, top, first, last = self.span(box)
            mask[bottom:top, first:last] = True
        return mask


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def grid(box, pitch, avoid=None):
    """Staggered grid: the squares of one colour of a checkerboard of the pitch.

    Lines lie a pitch apart, points two pitches apart along a line, and every
    other line is shifted by a pitch, so no point lies further than one pitch
    (Manhattan) from the nearest.
    """
    points = []
    y = box[1] + pitch / 2
    line = 0
    while y < box[3]:
        x = box[0] + pitch / 2 + (pitch if line % 2 else 0)
        while x < box[2]:
            if avoid is None or not inside((x, y), avoid):
                points.append((x, y, "grid"))
            x += 2 * pitch
        y += pitch
        line += 1
    return points


def macro_rows(macros, halo):
    """Group the macros into rows by overlap in y."""
    rows = []
    for box in sorted(macros, key=lambda box: box[1]):
        for row in rows:
            if box[1] < row["box"][3] and box[3] > row["box"][1]:
                row["macros"].append(box)
                row["box"] = [min(row["box"][0], box[0]), min(row["box"][1], box[1]),
                              max(row["box"][2], box[2]), max(row["box"][3], box[3])]
                break
        else:
            rows.append({"box": list(box), "macros": [box]})

    # Stacked macros of one row form a single column
    for row in rows:
        columns = []
        for box in sorted(row["macros"], key=lambda box: box[0]):
            if columns and box[0] < columns[-1][2]:
                last = columns[-1]
                columns[-1] = [min(last[0], box[0]), min(last[1], box[1]), max(last[2], box[2]), max(last[3], box[3])]
            else:
                columns.append(list(box))
        row["columns"] = columns
    return rows


def channel_points(rows, core, pitch, halo):
    """A column down each pin channel between neighbouring macros."""
    points = []
    channels = []
    for row in rows:
        ordered = row["columns"]
        for left, right in zip(ordered, ordered[1:]):
            gap = right[0] - left[2]
            if gap <= 2 * halo + 1.0 or gap > 4 * pitch:
                continue
            low = max(left[1], right[1])
            high = min(left[3], right[3])
            if high <= low:
                continue
            x = (left[2] + right[0]) / 2
            channels.append((left[2], low, right[0], high))
            north = row["box"][3] >= core[3] - 1.0
            depth = high - low
            count = max(1, int(round(depth / pitch)))
            step = depth / count
            for k in range(count):
                if north:
                    y = low + step * (k + 0.5)
                else:
                    y = high - step * (k + 0.5)
                points.append((x, y, "channel"))
    return points, channels


def edge_points(rows, core, pitch, halo, offset):
    """A row of groups along each macro row's open edge."""
    points = []
    for row in rows:
        north = row["box"][3] >= core[3] - 1.0
        for box in row["columns"]:
            y = box[1] - halo - offset if north else box[3] + halo + offset
            count = max(1, int(round((box[2] - box[0]) / pitch)))
            step = (box[2] - box[0]) / count
            for k in range(count):
                points.append((box[0] + step * (k + 0.5), y, "edge"))
    return points


def merge(points, spacing):
    """Drop a point that lies within spacing of one already kept."""
    kept = []
    for point in points:
        if all(abs(point[0] - other[0]) + abs(point[1] - other[1]) >= spacing for other in kept):
            kept.append(point)
    return kept


def reach(sites, centres, mask):
    """Manhattan distance, in um, from every site under mask to the nearest centre."""
    distance = np.full(sites.free.shape, np.inf)
    for cx, cy in centres:
        distance = np.minimum(distance, np.abs(sites.y - cy)[:, None] + np.abs(sites.x - cx)[None, :])
    distance[~mask] = 0.0
    return distance


def place_group(sites, anchor, layout, allowed, search):
    """Put the group's rows of cells on free sites as near the anchor as can be."""
    lly = sites.core[1]
    llx = sites.core[0]
    centre_row = int((anchor[1] - lly) // sites.row_height)
    centre_column = int((anchor[0] - llx) // sites.site_width)
    widths = [sum(-(-cell[1] // sites.site_width) for cell in row) for row in layout]
    best = None
    for shift in range(0, search):
        for sign in (1, -1):
            start = centre_row + sign * shift - len(layout) // 2
            if start < 0 or start + len(layout) > sites.row_count:
                continue
            columns = []
            for offset, width in enumerate(widths):
                row = start + offset
                usable = sites.free[row] & allowed[row]
                found = None
                for delta in range(0, sites.columns):
                    for first in (centre_column - width // 2 + delta, centre_column - width // 2 - delta):
                        if first < 0 or first + width > sites.columns:
                            continue
                        if usable[first:first + width].all():
                            found = first
                            break
                    if found is not None or delta > search * sites.row_height // sites.site_width:
                        break
                if found is None:
                    break
                columns.append(found)
            if len(columns) == len(layout):
                cost = sum(abs(first + widths[k] / 2 - centre_column) for k, first in enumerate(columns))
                cost = cost * sites.site_width + shift * sites.row_height * len(layout)
                if best is None or cost < best[0]:
                    best = (cost, start, columns)
        if best is not None and shift * sites.row_height > best[0]:
            break
    if best is None:
        return None
    _, start, columns = best
    cells = []
    for offset, row_cells in enumerate(layout):
        row = start + offset
        column = columns[offset]
        for role, width in row_cells:
            span = -(-width // sites.site_width)
            cells.append({"role": role, "x": sites.core[0] + column * sites.site_width,
                          "y": lly + row * sites.row_height, "orient": sites.orient[row]})
            sites.free[row, column:column + span] = False
            column += span
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("floorplan")
    parser.add_argument("plan")
    args = parser.parse_args()

    with open(args.floorplan) as handle:
        floorplan = json.load(handle)
    settings = floorplan["settings"]
    dbu = floorplan["dbu"]
    um = lambda box: [value / dbu for value in box]
    core = um(floorplan["core"])
    macros = [um(box) for box in floorplan["macros"]]
    halo = settings["halo"]
    pitch = settings["pitch"]
    print(f"spare plan: core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(macros)} macros, "
          f"pitch {pitch} um, dense pitch {settings['dense_pitch']} um")

    sites = Sites(floorplan)
    sites.x = sites.x / dbu
    sites.y = sites.y / dbu
    print(f"spare plan: {sites.row_count} rows of {sites.columns} sites, {int(sites.free.sum())} free")

    # Mark where groups may stand
    keep_out = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for box in macros]
    keep_out += [um(box) for box in floorplan["keep_out_regions"]]
    keep_out.append([core[0], core[1], core[0] + settings["west_input_depth"], core[3]])
    scale = lambda box: [round(value * dbu) for value in box]
    allowed = ~sites.mask([scale(box) for box in keep_out])
    reach_mask = sites.free & ~sites.mask([scale([b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo]) for b in macros])

    # Gather the anchors, channels and edges first
    rows = macro_rows(macros, halo)
    channel, channels = channel_points(rows, core, pitch, halo)
    edge = edge_points(rows, core, pitch, halo, settings["edge_offset"])
    dense_box = settings["dense_area"]
    dense = [(x, y, "dense") for x, y, _ in grid(dense_box, settings["dense_pitch"])]
    plain = grid(core, pitch, avoid=dense_box)
    anchors = merge(channel + edge + dense + plain, settings["min_spacing"])
    print(f"spare plan: {len(channels)} pin channels, {len(channel)} channel, {len(edge)} edge, "
          f"{len(dense)} dense and {len(plain)} grid anchors; {len(anchors)} after merging")

    # Place the groups
    layout = [[(cell[0], round(cell[1] * dbu)) for cell in row] for row in settings["layout"]]
    search = int(settings["search"] / (sites.row_height / dbu))
    groups = []

    def add(anchor, widen=False):
        cells = None
        for scale_up in ((1, 2, 4) if widen else (1,)):
            cells = place_group(sites, (anchor[0] * dbu, anchor[1] * dbu), layout, allowed, search * scale_up)
            if cells is not None:
                break
        if cells is None:
            return None
        xs = [(cell["x"] + dict(sum(layout, []))[cell["role"]] / 2) / dbu for cell in cells]
        ys = [(cell["y"] + sites.row_height / 2) / dbu for cell in cells]
        group = {"anchor": anchor[:2], "kind": anchor[2], "centre": (sum(xs) / len(xs), sum(ys) / len(ys)), "cells": cells}
        groups.append(group)
        return group

    # An anchor where no group may stand moves to the nearest free spot within
    # the search distance, or is dropped; the reach step adds groups where
    # they are missed
    for anchor in anchors:
        add(anchor)
    print(f"spare plan: {len(groups)} groups placed from {len(anchors)} anchors")

    # Choose, near a site out of reach, the spot that brings the most sites in
    def best_spot(worst, distance):
        step = 1.0
        radius = target - 1.0
        window = target * 2
        rows = (sites.y > worst[1] - window) & (sites.y < worst[1] + window)
        columns = (sites.x > worst[0] - window) & (sites.x < worst[0] + window)
        local = distance[np.ix_(rows, columns)]
        ys = sites.y[rows]
        xs = sites.x[columns]
        best = None
        for dy in np.arange(-radius, radius + step, step):
            for dx in np.arange(-radius, radius + step, step):
                if abs(dx) + abs(dy) > radius:
                    continue
                x, y = worst[0] + dx, worst[1] + dy
                if not (core[0] < x < core[2] and core[1] < y < core[3]):
                    continue
                if any(inside((x, y), box) for box in keep_out):
                    continue
                reach_here = np.abs(ys - y)[:, None] + np.abs(xs - x)[None, :]
                gain = int(((local > target) & (reach_here <= target)).sum())
                if best is None or gain > best[0]:
                    best = (gain, x, y)
        if best is None:
            return (worst[0], worst[1], "reach")
        return (best[1], best[2], "reach")

    # Add groups where a free site is still out of reach
    target = settings["site_reach"]
    distance = reach(sites, [group["centre"] for group in groups], reach_mask)
    added = 0
    while distance.max() > target:
        row, column = np.unravel_index(np.argmax(distance), distance.shape)
        worst = (float(sites.x[column]), float(sites.y[row]))
        group = add(best_spot(worst, distance), widen=True)
        if group is None:
            fail(f"no room for a group near ({worst[0]:.2f}, {worst[1]:.2f}) um, {distance.max():.2f} um from one")
        cx, cy = group["centre"]
        distance = np.minimum(distance, np.abs(sites.y - cy)[:, None] + np.abs(sites.x - cx)[None, :])
        distance[~reach_mask] = 0.0
        added += 1
        if added > 200:
            fail("over 200 groups added for reach")
    print(f"spare plan: {added} groups added for reach")

    # Check the reach over every free site
    distance = reach(sites, [group["centre"] for group in groups], reach_mask)
    worst = float(distance.max())
    checked = int(reach_mask.sum())
    print(f"spare plan: reach over {checked} free sites: at most {worst:.2f} um (plan bound {target} um, limit {settings['reach']} um)")
    if worst > target:
        fail(f"a free site lies {worst:.2f} um from the nearest group")

    # Give half the groups each threshold
    # In the west column the lane front ends meet the core side of the
    # elastic buffers and the Gray launch, so its groups take the lane clock
    # and core_clk in turn.
    groups.sort(key=lambda group: (round(group["centre"][1] / pitch), group["centre"][0]))
    west = core[0] + settings["west_column_width"]
    quarter = (core[3] - core[1]) / 4
    west_count = 0
    for index, group in enumerate(groups):
        group["index"] = index
        group["threshold"] = "L" if index % 2 == 0 else "R"
        cx, cy = group["centre"]
        group["clock"] = "core_clk"
        if cx < west:
            link = min(3, int((core[3] - cy) // quarter))
            if west_count % 2 == 0:
                group["clock"] = f"lane_clk{link}"
            west_count += 1
    kinds = {}
    for group in groups:
        kinds[group["kind"]] = kinds.get(group["kind"], 0) + 1
    lane = sum(1 for group in groups if group["clock"] != "core_clk")
    print(f"spare plan: {len(groups)} groups ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}), "
          f"{sum(1 for g in groups if g['threshold'] == 'L')} LVT, {sum(1 for g in groups if g['threshold'] == 'R')} RVT, "
          f"{lane} on lane clocks")

    # Write the plan as a Tcl list for the floorplan stage, and as JSON
    with open(args.plan, "w") as handle:
        handle.write("# written by scripts/spare_plan.py\nset spare_plan {\n")
        for group in groups:
            cells = " ".join(f"{{{cell['role']} {cell['x']} {cell['y']} {cell['orient']}}}" for cell in group["cells"])
            handle.write(f"  {{{group['index']} {group['threshold']} {group['clock']} {{{cells}}}}}\n")
        handle.write("}\n")
    with open(args.plan.rsplit(".", 1)[0] + ".json", "w") as handle:
        json.dump({"groups": groups, "worst_reach_um": worst, "sites_checked": checked}, handle)
    print(f"spare plan: wrote {args.plan}")


if __name__ == "__main__":
    main()
