#!/usr/bin/env python3
"""Spare cell reach of a placed layout."""

import argparse
import os
import re
import sys

import numpy as np

from defread import Def, lef_pins, lef_sizes

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
    "fakeram7_128x64.lef",
    "fakeregfile_64x64.lef",
]
ROLES = ["nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "aoi22", "oai22", "xor2", "and2", "or2",
         "buf", "flop", "tielo", "tiehi"]
TIE_ROLES = ("tielo", "tiehi")
ROLE_FAMILY = {
    "nand2": ("NAND2",), "nor2": ("NOR2",), "inv": ("INV",), "aoi22": ("AOI22",), "oai22": ("OAI22",),
    "xor2": ("XOR2",), "and2": ("AND2",), "or2": ("OR2",), "buf": ("BUF",), "flop": ("DFF", "SDF"),
    "tielo": ("TIELO",), "tiehi": ("TIEHI",),
}
SPARE_NAME = re.compile(r"spare_(\d{3})_(\w+)$")
THRESHOLD = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = ("FILLER", "DECAP", "TAPCELL", "TIEHI", "TIELO")
ROTATED = ("R90", "R270", "E", "W", "FE", "FW")
UNITS = [f"link[{link}].{unit}" for link in range(4) for unit in ("u_lane_link", "u_decoder", "u_follower", "u_queues")]
UNITS += ["u_merge", "u_config", "u_time_record"]
LEVELS = ("LVT", "RVT", "either")

failures = []


def fail(message):
    print(f"spare reach: FAIL: {message}")
    failures.append(message)


def progress(message):
    print(f"spare reach: {message}", flush=True)


class Report:
    """Sections of plain text and tables, printed as they come and kept for the rst copy."""

    def __init__(self, title):
        self.title = title
        self.parts = []

    def text(self, words):
        self.parts.append(("text", words))
        print(words)

    def section(self, title):
        self.parts.append(("section", title))
        print(f"\n{title}\n{'-' * len(title)}")

    def table(self, header, rows):
        rows = [[str(value) for value in row] for row in rows]
        self.parts.append(("table", (header, rows)))
        widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
        for line in [header] + rows:
            print("  ".join(str(value).ljust(width) for value, width in zip(line, widths)).rstrip())

    def write_rst(self, path):
        lines = [self.title, "=" * len(self.title), ""]
        for kind, content in self.parts:
            if kind == "text":
                lines += [content, ""]
            elif kind == "section":
                lines += [content, "-" * len(content), ""]
            else:
                header, rows = content
                rows = [[f"``{value}``" if any(mark in value for mark in "_*`|\\") else value for value in row]
                        for row in rows] or [["(none)"] + [""] * (len(header) - 1)]
                widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
                rule = "  ".join("=" * width for width in widths)
                lines.append(rule)
                lines.append("  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip())
                lines.append(rule)
                for row in rows:
                    cells = [row[0] or "-"] + row[1:]
                    lines.append("  ".join(value.ljust(width) for value, width in zip(cells, widths)).rstrip())
                lines += [rule, ""]
        with open(path, "w") as handle:
            handle.write("\n".join(lines))


def kit_lefs(platform, extra):
    paths = [os.path.join(platform, "lef", name) for name in KIT_LEFS] + extra
    missing = [path for path in paths if not os.path.exists(path)]
    if missing:
        print(f"spare reach: FAIL: no LEF at {', '.join(missing)}")
        sys.exit(1)
    return paths


def center(entry, sizes):
    master, location, orient = entry
    width, height, _ = sizes[master]
    if orient in ROTATED:
        width, height = height, width
    return location[0] + width / 2, location[1] + height / 2


def threshold_of(master):
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
    return THRESHOLD[match.group(1)] if match else "other"


def read_groups(layout, sizes, pins):
    """Return {index: group} for the spare instances, and the names that break the naming rule."""
    groups = {}
    strays = []
    for name, entry in layout.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in ROLES:
            strays.append(name)
            continue
        group = groups.setdefault(match.group(1), {"cells": {}, "problems": []})
        group["cells"][match.group(2)] = (name, entry)

    connection = layout.pin_of()
    for index, group in sorted(groups.items()):
        cells = group["cells"]
        problems = group["problems"]
        low = f"spare_{index}_low"
        high = f"spare_{index}_high"

        # check the roles and their masters
        missing = [role for role in ROLES if role not in cells]
        if missing:
            problems.append(f"no {' '.join(missing)}")
        for role, (name, (master, _, _)) in cells.items():
            if not master.startswith(ROLE_FAMILY[role.split("_")[0]]):
                problems.append(f"{name} is a {master}")

        # check the ties drive the group's own nets
        for role, net in (("tielo", low), ("tiehi", high)):
            if role in cells:
                name, (master, _, _) = cells[role]
                outputs = [pin for pin, direction in pins.get(master, {}).items() if direction == "OUTPUT"]
                if not outputs or connection.get((name, outputs[0])) != net:
                    problems.append(f"{name} does not drive {net}")

        # check every logic input and the flop's D are tied
        for role, (name, (master, _, _)) in cells.items():
            if role in TIE_ROLES:
                continue
            if role == "flop":
                tied = {"D": (low,)}
            else:
                tied = {pin: (low, high) for pin, direction in pins.get(master, {}).items() if direction == "INPUT"}
                if not tied:
                    problems.append(f"{name} has no input pins in the LEF")
            for pin, allowed in sorted(tied.items()):
                net = connection.get((name, pin))
                if net not in allowed:
                    problems.append(f"{name}/{pin} on {net or 'no net'}")

        # set the threshold and the center
        logic = {threshold_of(entry[0]) for role, (_, entry) in cells.items() if role not in TIE_ROLES + ("flop",)}
        group["threshold"] = logic.pop() if len(logic) == 1 else "mixed"
        if group["threshold"] not in ("LVT", "RVT"):
            problems.append(f"logic cells are {group['threshold']}")
        points = [center(entry, sizes) for _, entry in cells.values() if entry[1] is not None]
        if len(points) < len(cells):
            problems.append("not every cell is placed")
        group["center"] = tuple(np.mean(points, axis=0)) if points else None
        group["complete"] = not problems and group["center"] is not None
    return groups, strays


def clock_paths(layout, pins, flops):
    """Return {flop: (port, cells on the way)} by following each CLK net back to a port."""
    drivers = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            master = layout.components.get(inst, (None,))[0]
            if master and pins.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, master)
    ports = {entry["net"]: name for name, entry in layout.pins.items()}
    connection = layout.pin_of()
    paths = {}
    for flop in flops:
        net = connection.get((flop, "CLK"))
        cells = []
        while net is not None and net not in ports and len(cells) < 40:
            if net not in drivers:
                net = None
                break
            inst, master = drivers[net]
            cells.append(master)
            inputs = [pin for pin, direction in pins.get(master, {}).items() if direction == "INPUT"]
            source = "CLK" if "CLK" in inputs else (inputs[0] if len(inputs) == 1 else None)
            net = connection.get((inst, source)) if source else None
        paths[flop] = (ports.get(net), cells)
    return paths


def nearest(cell_x, cell_y, group_x, group_y):
    """Manhattan distance and index of the nearest group for every cell."""
    distance = np.full(len(cell_x), np.inf)
    index = np.full(len(cell_x), -1)
    if len(group_x) == 0:
        return distance, index
    chunk = max(1, 4_000_000 // len(group_x))
    for start in range(0, len(cell_x), chunk):
        stop = start + chunk
        table = np.abs(cell_x[start:stop, None] - group_x[None, :]) + np.abs(cell_y[start:stop, None] - group_y[None, :])
        index[start:stop] = np.argmin(table, axis=1)
        distance[start:stop] = table[np.arange(len(table)), index[start:stop]]
    return distance, index


def main():
    parser = argparse.ArgumentParser(description="Reach of the complete spare cell groups in a placed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="further LEF file (repeatable)")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--max-distance", type=float, default=15.0, help="um, cell center to group center")
    parser.add_argument("--min-groups", type=int, default=2, help="complete groups in every unit area")
    parser.add_argument("--report-only", action="store_true",
                        help="print the reach and unit figures without judging them (a layout that uses spares)")
    parser.add_argument("--fixed-as", metavar="DEF", help="the floorplan's DEF, where every spare must stand as it does here")
    parser.add_argument("--out", help="also write the report as rst")
    options = parser.parse_args()

    # read the views
    lefs = kit_lefs(options.platform, options.lef)
    progress(f"reading {len(lefs)} LEF files from {options.platform}")
    sizes = lef_sizes(lefs)
    pins = lef_pins(lefs)
    progress(f"reading {options.def_file}")
    layout = Def(options.def_file)
    progress(f"{len(layout.components)} components, {len(layout.nets)} nets")
    for problem in layout.problems[:20]:
        fail(f"DEF {problem}")
    unknown = sorted({master for master, _, _ in layout.components.values() if master not in sizes})
    if unknown:
        fail(f"{len(unknown)} masters without a LEF size: {' '.join(unknown[:10])}")
        sys.exit(1)

    report = Report(f"Spare cell reach of {os.path.basename(options.def_file)}")
    report.text(f"Layout {os.path.abspath(options.def_file)}, {len(layout.components)} components.")

    # sort the components
    progress("finding spare groups")
    groups, strays = read_groups(layout, sizes, pins)
    for name in strays[:20]:
        fail(f"spare instance {name} does not follow spare_<NNN>_<role>")
    if strays:
        failures.append(f"{len(strays)} spare names not understood")
    spare_names = {name for group in groups.values() for name, _ in group["cells"].values()}
    logic = []
    excluded = {"macro": 0, "filler, decap, tap or tie": 0, "unplaced": 0}
    for name, entry in layout.components.items():
        master, location, _ = entry
        if name in spare_names or name in strays:
            continue
        if sizes[master][2] == "BLOCK":
            excluded["macro"] += 1
        elif master.startswith(PHYSICAL):
            excluded["filler, decap, tap or tie"] += 1
        elif location is None:
            excluded["unplaced"] += 1
        else:
            logic.append((name, master) + center(entry, sizes))
    if excluded["unplaced"]:
        fail(f"{excluded['unplaced']} logic cells are not placed")
    if not logic:
        fail("no placed logic cells")
        sys.exit(1)
    names = [cell[0] for cell in logic]
    masters = [cell[1] for cell in logic]
    cell_x = np.array([cell[2] for cell in logic])
    cell_y = np.array([cell[3] for cell in logic])

    # groups and spare cells
    report.section("Spare groups")
    complete = {level: sorted(index for index, group in groups.items() if group["complete"]
                              and level in (group["threshold"], "either")) for level in LEVELS}
    report.table(["groups", "complete LVT", "complete RVT", "incomplete", "spare cells"],
                 [[len(groups), len(complete["LVT"]), len(complete["RVT"]), len(groups) - len(complete["either"]),
                   len(spare_names)]])
    if not groups:
        fail("no spare cells found")
    by_master = {}
    for group in groups.values():
        for _, (master, _, _) in group["cells"].values():
            by_master[master] = by_master.get(master, 0) + 1
    if by_master:
        report.text("Spare cells by master:")
        report.table(["master", "cells"], sorted(by_master.items()))
    broken = [(f"spare_{index}", group["threshold"], "; ".join(group["problems"][:3])
               + (f" (+{len(group['problems']) - 3})" if len(group["problems"]) > 3 else ""))
              for index, group in sorted(groups.items()) if not group["complete"]]
    if broken:
        report.text("Incomplete groups, which do not count as spares:")
        report.table(["group", "threshold", "why"], broken)

    # spares where the floorplan fixed them
    if options.fixed_as:
        progress(f"reading {options.fixed_as}")
        start = Def(options.fixed_as)
        for problem in start.problems[:20]:
            fail(f"DEF {problem}")
        planned = {name: entry for name, entry in start.components.items() if name.startswith("spare_")}
        placed = {name: entry for name, entry in layout.components.items() if name.startswith("spare_")}
        changed = sorted(name for name in set(planned) | set(placed) if planned.get(name) != placed.get(name))
        report.text(f"Spares as fixed at the floorplan ({options.fixed_as}): {len(planned)} there, {len(placed)} here, "
                    f"{len(changed)} changed in master, place or orientation.")
        for name in changed[:20]:
            fail(f"{name} was {planned.get(name)} at the floorplan and is {placed.get(name)} here")
        if not planned:
            fail(f"no spares in {options.fixed_as}")

    # clocks of the spare flops
    flops = sorted(name for group in groups.values() for role, (name, _) in group["cells"].items() if role == "flop")
    paths = clock_paths(layout, pins, flops)
    by_port = {}
    for flop, (port, cells) in paths.items():
        by_port[port or "no port"] = by_port.get(port or "no port", 0) + 1
        if port is None:
            fail(f"{flop}/CLK reaches no clock port")
        gates = [cell for cell in cells if cell.startswith("ICG")]
        if gates:
            fail(f"{flop}/CLK lies under a clock gate ({gates[0]})")
    depths = [len(cells) for _, cells in paths.values()]
    report.text(f"Spare flops by clock port: {', '.join(f'{port} {count}' for port, count in sorted(by_port.items()))}. "
                f"None may lie under a clock gate; each is {min(depths) if depths else 0} to "
                f"{max(depths) if depths else 0} buffers below its port.")

    # distance to the nearest complete group
    report.section("Reach")
    report.text(f"{len(logic)} placed logic cells are measured. Left out are the spares ({len(spare_names)}), "
                f"macros ({excluded['macro']}) and filler, decap, tap and tie cells "
                f"({excluded['filler, decap, tap or tie']}). The distance is Manhattan, from the cell's center "
                f"to the mean of the group's cell centers.")
    progress(f"measuring {len(logic)} cells against {len(complete['either'])} complete groups")
    reach = {}
    summary = []
    for level in LEVELS:
        centers = np.array([groups[index]["center"] for index in complete[level]]).reshape(-1, 2)
        distance, index = nearest(cell_x, cell_y, centers[:, 0], centers[:, 1])
        reach[level] = (distance, index)
        if len(centers):
            summary.append([level, len(centers), f"{distance.max():.2f}", f"{np.percentile(distance, 99):.2f}",
                            f"{distance.mean():.2f}", int((distance > options.max_distance).sum())])
        else:
            summary.append([level, 0, "none", "none", "none", len(logic)])
    report.table(["threshold", "groups", "max um", "99% um", "mean um", f"over {options.max_distance:g} um"], summary)
    for level in LEVELS:
        distance, index = reach[level]
        if not complete[level]:
            continue
        worst = np.argsort(-distance, kind="stable")[:10]
        report.text(f"Farthest cells from a complete {level} group:" if level != "either"
                    else "Farthest cells from a complete group of either threshold:")
        report.table(["cell", "master", "x um", "y um", "group", "um"],
                     [[names[cell], masters[cell], f"{cell_x[cell]:.2f}", f"{cell_y[cell]:.2f}",
                       f"spare_{complete[level][index[cell]]}", f"{distance[cell]:.2f}"] for cell in worst])
    over = int((reach["either"][0] > options.max_distance).sum())
    if options.report_only:
        report.text(f"Not judged: {over} logic cells lie farther than {options.max_distance:g} um from a complete group.")
    elif not complete["either"]:
        fail(f"no complete group, so none of the {len(logic)} logic cells is within {options.max_distance:g} um of one")
    elif over:
        fail(f"{over} logic cells are farther than {options.max_distance:g} um from a complete group, "
             f"worst {reach['either'][0].max():.2f} um")

    # groups in each unit's area
    report.section("Unit areas")
    report.text("A unit's area is the box of its logic cells' centers, trimmed to the 2nd and 98th percentile "
                "in x and in y. A group counts when its center lies inside.")
    progress("finding unit areas")
    rows = []
    for unit in UNITS:
        members = [cell for cell, name in enumerate(names) if name.startswith(unit + ".")]
        if not members:
            fail(f"unit {unit} has no cells")
            rows.append([unit, 0, "", "", "", "", 0, 0, 0])
            continue
        low_x, high_x = np.percentile(cell_x[members], [2, 98])
        low_y, high_y = np.percentile(cell_y[members], [2, 98])
        inside = {}
        for level in LEVELS:
            inside[level] = sum(1 for index in complete[level]
                                if low_x <= groups[index]["center"][0] <= high_x
                                and low_y <= groups[index]["center"][1] <= high_y)
        rows.append([unit, len(members), f"{low_x:.1f}", f"{low_y:.1f}", f"{high_x:.1f}", f"{high_y:.1f}",
                     inside["LVT"], inside["RVT"], inside["either"]])
        if inside["either"] < options.min_groups and not options.report_only:
            fail(f"unit {unit} has {inside['either']} complete groups in its area, fewer than {options.min_groups}")
    report.table(["unit", "cells", "x0", "y0", "x1", "y1", "LVT", "RVT", "groups"], rows)

    report.section("Result")
    limits = (f"Limits: every logic cell within {options.max_distance:g} um of a complete group, "
              f"and at least {options.min_groups} complete groups in every unit area.")
    if options.report_only:
        limits += " They are not judged here, because the layout uses spares."
    report.text(limits)
    report.text("FAIL" if failures else "PASS")
    for message in failures:
        report.text(f"FAIL: {message}")
    if options.out:
        report.write_rst(options.out)
        progress(f"wrote {options.out}")
    print(f"spare reach: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
