#!/usr/bin/env python3
"""Pin-by-pin change of the block abstract between two releases, as reStructuredText."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_abstract import read_lef  # noqa: E402

REPRESENTATIVE = ["lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "core_clk",
                  "lane0_data[0]", "lane1_valid", "lane_rst_n2", "lane3_status[3]", "scan_in[0]", "scan_out[3]",
                  "out_data[0]", "out_valid", "cfg_data[0]", "cfg_ready", "time_base[0]", "core_rst_n", "scan_en",
                  "scan_in[4]", "scan_out[11]"]


def group_of(name):
    lane = re.match(r"lane(\d)_data", name)
    if lane:
        return f"lane{lane.group(1)}_data"
    lane = re.match(r"lane(\d)_(valid|status)|lane_rst_n(\d)", name)
    if lane:
        return f"lane{lane.group(1) or lane.group(3)} valid, status, reset"
    if name.startswith("lane_clk"):
        return "lane clocks"
    scan = re.match(r"scan_(in|out)\[(\d+)\]", name)
    if scan:
        return "lane scan ports" if int(scan.group(2)) < 4 else "core scan ports"
    if name.startswith("out_data"):
        return "out_data"
    if name in ("out_valid", "out_sop", "out_eop", "out_credit"):
        return "out control"
    if name.startswith("cfg_"):
        return "cfg"
    if name.startswith("time_base"):
        return "time_base"
    return name


def place(pin, size):
    shapes = pin["shapes"]
    if len(shapes) != 1:
        return None
    layer, x1, y1, x2, y2 = shapes[0]
    if x1 == 0:
        edge = "west"
    elif x2 == size[0]:
        edge = "east"
    elif y1 == 0:
        edge = "south"
    else:
        edge = "north"
    return edge, layer, (x1 + x2) / 2000, (y1 + y2) / 2000, (x2 - x1) / 1000, (y2 - y1) / 1000


def table(header, rows):
    widths = [max(len(str(row[n])) for row in [header] + rows) for n in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--mine", help="abstract LEF of the fixed-abstract build, compared with the after LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    size_before, pins_before = read_lef(args.before)
    size_after, pins_after = read_lef(args.after)
    signal = sorted(name for name, pin in pins_after.items() if pin["use"] not in ("POWER", "GROUND"))
    if sorted(name for name, pin in pins_before.items() if pin["use"] not in ("POWER", "GROUND")) != signal:
        sys.exit("FAIL: the two releases have different signal pins")

    places = {}
    for name in signal:
        before = place(pins_before[name], size_before)
        after = place(pins_after[name], size_after)
        if before is None or after is None:
            sys.exit(f"FAIL: pin {name} has more than one shape")
        places[name] = (before, after)

    groups = {}
    for name in signal:
        groups.setdefault((places[name][1][0], group_of(name)), []).append(name)

    group_rows = []
    for (edge, group), names in sorted(groups.items(), key=lambda item: (item[0][0] != "west", item[0][1])):
        before_y = [places[n][0][3] for n in names]
        after_y = [places[n][1][3] for n in names]
        edges_before = {places[n][0][0] for n in names}
        moves = {n: places[n][1][3] - places[n][0][3] for n in names}
        largest = max(names, key=lambda n: abs(moves[n]))
        layer_changes = sum(1 for n in names if places[n][0][1] != places[n][1][1])
        group_rows.append([edge if edges_before == {edge} else f"{'/'.join(sorted(edges_before))} to {edge}", group, len(names),
                           f"{min(before_y):.3f} to {max(before_y):.3f}", f"{min(after_y):.3f} to {max(after_y):.3f}",
                           f"{moves[largest]:+.3f} ({largest})", layer_changes])

    pin_rows = []
    for name in REPRESENTATIVE:
        before, after = places[name]
        pin_rows.append([name, before[0], f"{before[1]} ({before[2]:.4f}, {before[3]:.3f})",
                         f"{after[1]} ({after[2]:.4f}, {after[3]:.3f})", f"{after[2] - before[2]:+.3f}", f"{after[3] - before[3]:+.3f}"])

    east = [n for n in signal if places[n][1][0] == "east"]
    east_before = [places[n][0][3] for n in east]
    east_after = [places[n][1][3] for n in east]
    west = [n for n in signal if places[n][1][0] == "west"]
    unchanged_sizes = all(places[n][0][4:] == places[n][1][4:] for n in signal)

    lines = [
        "Woldgate-TAP abstract change from release 1.0 to 1.1",
        "=" * 52,
        "",
        f"Release 1.0 is flow run r14 and release 1.1 is flow run r18. Both abstracts hold the same {len(signal)} signal pins, "
        f"{len(west)} on the west edge and {len(east)} on the east edge, plus the power pins VDD and VSS. "
        "A pin position below is the middle of its single shape, in um from the die's lower left corner. "
        "The pin shapes by edge and layer are given in the last table.",
        "",
        "Outline",
        "-------",
        "",
    ]
    lines += table(["Item", "Release 1.0 (r14)", "Release 1.1 (r18)", "Change"], [
        ["Die", f"{size_before[0] / 1000:.2f} x {size_before[1] / 1000:.2f}", f"{size_after[0] / 1000:.2f} x {size_after[1] / 1000:.2f}",
         f"{(size_after[0] - size_before[0]) / 1000:+.2f} x {(size_after[1] - size_before[1]) / 1000:+.2f}"],
        ["Core", "247.32 x 190.35", "244.08 x 187.92", "-3.24 x -2.43"],
        ["East pins span", f"{min(east_before):.3f} to {max(east_before):.3f} ({max(east_before) - min(east_before):.2f})",
         f"{min(east_after):.3f} to {max(east_after):.3f} ({max(east_after) - min(east_after):.2f})", ""],
    ])
    lines += [
        "",
        "The core keeps its 1.08 um margin inside the die, so the core sizes follow from the die sizes. "
        "Every east pin's x moved with the east die edge, by the die width change.",
        "",
        "Pin groups",
        "----------",
        "",
        "A move is the change of a pin's y along its edge. The largest move of each group names its pin, "
        "and the last column counts the pins that changed layer.",
        "",
    ]
    lines += table(["Edge", "Group", "Pins", "y in 1.0", "y in 1.1", "Largest move", "Layer changes"], group_rows)
    lines += [
        "",
        "Clocks and representative pins",
        "------------------------------",
        "",
    ]
    lines += table(["Pin", "Edge", "Release 1.0: layer (x, y)", "Release 1.1: layer (x, y)", "dx", "dy"], pin_rows)

    margin = 1.08
    core_before = size_before[1] / 1000 - 2 * margin
    core_after = size_after[1] / 1000 - 2 * margin
    clock_rows = []
    for n in range(4):
        share = 1 - (2 * n + 1) / 8
        expected = (core_after - core_before) * share
        before, after = places[f"lane_clk{n}"]
        clock_rows.append([f"lane_clk{n}", f"{margin + core_before * share:.3f}", f"{margin + core_after * share:.3f}",
                           f"{expected:+.3f}", f"{after[3] - before[3]:+.3f}"])
    lines += [
        "",
        "Lane clocks",
        "-----------",
        "",
        "Each lane clock is placed in the middle of its link's quarter of the core height, so it moves by the core "
        "height change times the share of the core below that middle. The rest comes from snapping to a track.",
        "",
    ]
    lines += table(["Pin", "Quarter middle 1.0", "Quarter middle 1.1", "Expected move", "Move"], clock_rows)

    shape_rows = []
    for edge in ("west", "east"):
        for layer in ("M4", "M6"):
            found = []
            for index in (0, 1):
                sizes = sorted({(places[n][index][4], places[n][index][5]) for n in signal
                                if places[n][1][0] == edge and places[n][index][1] == layer})
                count = sum(1 for n in signal if places[n][1][0] == edge and places[n][index][1] == layer)
                found.append(f"{count}: " + ", ".join(f"{w:.3f} x {h:.3f}" for w, h in sizes))
            shape_rows.append([edge, layer] + found)
    lines += [
        "",
        "Pin shapes",
        "----------",
        "",
        "Each cell gives the number of pins on that edge and layer, and their shape sizes in um (across the edge by along it).",
        "",
    ]
    lines += table(["Edge", "Layer", "Release 1.0", "Release 1.1"], shape_rows)

    if args.mine:
        size_mine, pins_mine = read_lef(args.mine)
        differing = [n for n in set(pins_mine) | set(pins_after) if pins_mine.get(n) != pins_after.get(n)]
        shapes = sum(len(pin["shapes"]) for pin in pins_mine.values())
        verdict = "equal" if size_mine == size_after and not differing else "NOT equal"
        lines += [
            "",
            "Fixed abstract against release 1.1",
            "----------------------------------",
            "",
            f"The abstract LEF written from the power grid stage of a build with the fixed abstract is {verdict} to the "
            f"release 1.1 LEF: SIZE {size_mine[0] / 1000:.2f} BY {size_mine[1] / 1000:.2f} against "
            f"{size_after[0] / 1000:.2f} BY {size_after[1] / 1000:.2f}, {len(pins_mine)} pins with {shapes} shapes, "
            f"{len(differing)} pins that differ in direction, use or any shape.",
        ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {args.out}: {len(group_rows)} groups, {len(pin_rows)} pins in detail")


if __name__ == "__main__":
    main()
