#!/usr/bin/env python3
"""Floorplan and scan check of the placed Woldgate-TAP layout."""

import os
import re
import sys

from defread import Def, lef_sizes

FAILURES = []
ABSTRACT = "flow/abstract/woldgate_tap_abstract.tcl"

# Pin side of each macro orientation, the pins being on the west side in N
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
ROTATED = ("R90", "R270", "E", "W", "FE", "FW")

# Planned pin side by master, outer or inner link, and index within the link
# Facing pins share a channel, and the inner link's last video bank faces the east margin.
PLANNED_SIDE = {
    ("fakeregfile_64x64", "outer", 0): "east",
    ("fakeregfile_64x64", "inner", 0): "west",
    ("fakeram7_128x64", "outer", 0): "east",
    ("fakeram7_128x64", "inner", 0): "east",
    ("fakeram_256x64", "outer", 0): "west",
    ("fakeram_256x64", "outer", 1): "east",
    ("fakeram_256x64", "inner", 0): "west",
    ("fakeram_256x64", "inner", 1): "east",
}
ORIENTATION = {("north", "east"): "FN", ("north", "west"): "N", ("south", "east"): "S", ("south", "west"): "FS"}


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        FAILURES.append(message)


def footprint(size, orient):
    width, height = size[0], size[1]
    return (height, width) if orient in ROTATED else (width, height)


def rows_box(rows, units):
    """Return the box covered by the ROW lines, in DEF units."""
    if not rows:
        return None
    levels = sorted({int(words[4]) for words in rows})
    pitch = levels[1] - levels[0] if len(levels) > 1 else 0
    right = max(int(words[3]) + int(words[7]) * int(words[11]) for words in rows)
    return [min(int(words[3]) for words in rows), levels[0], right, levels[-1] + pitch]


def planned_orientations(macros):
    # Order the macros of each master and link by name, as the floorplan stage does
    groups = {}
    for name, (master, _, _) in macros.items():
        link = re.search(r"link[^0-9]*([0-3])", name)
        if link:
            groups.setdefault((master, int(link.group(1))), []).append(name)
    planned = {}
    for (master, link), names in groups.items():
        edge = "north" if link in (0, 1) else "south"
        role = "outer" if link in (0, 3) else "inner"
        for index, name in enumerate(sorted(names)):
            side = PLANNED_SIDE.get((master, role, index))
            if side:
                planned[name] = ORIENTATION[(edge, side)]
    return planned


def read_settings(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL: no flow settings at {path}")
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set (\w+) (\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_abstract(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL: no block abstract at {path}")
    with open(path) as handle:
        text = handle.read()
    outline = {}
    for name in ("die", "core"):
        match = re.search(r"^set abstract_%s \{([-\d. ]+)\}$" % name, text, re.M)
        if not match:
            raise SystemExit(f"FAIL: no abstract_{name} in {path}")
        outline[name] = [float(value) for value in match.group(1).split()]
    pins = {}
    for name, layer, *box, status in re.findall(r"^  (\S+) (M\d+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) (PLACED|FIXED)$", text, re.M):
        pins[name] = (layer, [float(value) for value in box], status)
    if not pins:
        raise SystemExit(f"FAIL: no pins in {path}")
    return outline["die"], outline["core"], pins


def kit_lefs():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lef_dir = os.path.join(platform, "lef")
    if not os.path.isdir(lef_dir):
        raise SystemExit(f"FAIL: no kit LEF folder at {lef_dir}")
    return [os.path.join(lef_dir, name) for name in os.listdir(lef_dir) if name.endswith(".lef")]


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
    placed_def = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "4_place.def")
    settings = read_settings("flow/settings.tcl")
    sizes = lef_sizes(kit_lefs())
    margin = float(settings["core_margin"])
    halo = float(settings["macro_halo"])
    channel = float(settings["macro_channel"])
    west_limit = float(settings["macro_west_limit"])

    print(f"reading {ABSTRACT}")
    abstract_die, core, abstract_pins = read_abstract(ABSTRACT)
    print(f"reading {placed_def}")
    layout = Def(placed_def)
    die = layout.die
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    macros = {name: entry for name, entry in layout.components.items() if sizes.get(entry[0], (0, 0, ""))[2] == "BLOCK"}

    print("outline and utilization")
    check(die == abstract_die, f"die {die} as in the abstract")
    inset = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    check(all(abs(side - margin) < 0.001 for side in inset), f"core {core} inside the die by {margin} um on every side")
    row_box = rows_box(layout.rows, layout.units)
    check(row_box == [round(value * layout.units) for value in core], f"rows cover the core exactly ({row_box} in DEF units)")
    aspect = core_width / core_height
    check(1.25 <= aspect <= 1.35, f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} (1.25 to 1.35, long west to east)")
    scan_def = os.path.join(build, "3_scan.def")
    start = Def(scan_def) if scan_def != placed_def else layout
    area = 0.0
    for name, (master, _, _) in start.components.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master not in sizes:
            check(False, f"master {master} of {name} has no LEF size")
            continue
        width, height, _ = sizes[master]
        area += width * height
    utilization = area / (core_width * core_height)
    check(0.60 <= utilization <= 0.66, f"starting utilization {100 * utilization:.1f}% (63% planned, 60 to 66)")

    print("macros")
    check(len(macros) == 16, f"{len(macros)} macros (16)")
    middle = (core[1] + core[3]) / 2
    planned = planned_orientations(macros)
    boxes = []
    for name, (master, location, orient) in sorted(macros.items()):
        link = re.search(r"link[^0-9]*([0-3])", name)
        if not link or location is None:
            check(False, f"{name} names no link or is not placed")
            continue
        width, height = footprint(sizes[master], orient)
        boxes.append((name, location[0], location[1], location[0] + width, location[1] + height, orient))
        wanted = planned.get(name)
        top = location[1] + height
        if int(link.group(1)) in (0, 1):
            check(orient == wanted and top > middle and location[1] > middle,
                  f"{name} ({master}) in the north row, {orient}, planned {wanted}")
        else:
            check(orient == wanted and location[1] < middle and top < middle,
                  f"{name} ({master}) in the south row, {orient}, planned {wanted}")
        check(location[0] >= west_limit - 0.1, f"{name} starts at x = {location[0]:.2f} um (east of {west_limit})")

    # Check that pins face a channel
    # A macro's pins face a macro whose pins face back, or the edge of the core, across at least one channel.
    for name, x0, y0, x1, y1, orient in boxes:
        side = PIN_SIDE.get(orient)
        if side is None:
            continue
        level = [b for b in boxes if b[0] != name and b[2] < y1 - 0.01 and b[4] > y0 + 0.01]
        if side == "east":
            ahead = {b: b[1] - x1 for b in level if b[1] > x1 - 0.01}
            edge = core[2] - x1
        else:
            ahead = {b: x0 - b[3] for b in level if b[3] < x0 + 0.01}
            edge = x0 - core[0]
        if not ahead:
            check(edge >= channel - 0.5, f"{name} ({orient}) faces the {side} edge of the core across {edge:.2f} um")
            continue
        gap = min(ahead.values())
        back = "west" if side == "east" else "east"
        for other in sorted(b for b, distance in ahead.items() if distance < gap + 0.01):
            check(PIN_SIDE.get(other[5]) == back and gap >= channel - 0.5,
                  f"{name} ({orient}) faces {other[0]} ({other[5]}) across a {gap:.2f} um channel")

    print("keep-outs")
    crowded = 0
    for index, first in enumerate(boxes):
        for second in boxes[index + 1:]:
            apart = max(second[1] - first[3], first[1] - second[3], second[2] - first[4], first[2] - second[4])
            if apart < halo - 0.01:
                crowded += 1
                closeness = f"overlap by {-apart:.2f} um" if apart < 0 else f"are {apart:.2f} um apart"
                print(f"        {first[0]} and {second[0]} {closeness}")
    check(crowded == 0, f"{crowded} macro pairs closer than {halo} um")
    intruders = 0
    for name, (master, location, orient) in layout.components.items():
        if name in macros or location is None or master not in sizes:
            continue
        width, height = footprint(sizes[master], orient)
        for _, x0, y0, x1, y1, _ in boxes:
            if location[0] < x1 + halo - 0.01 and location[0] + width > x0 - halo + 0.01 and \
               location[1] < y1 + halo - 0.01 and location[1] + height > y0 - halo + 0.01:
                intruders += 1
                if intruders <= 5:
                    print(f"        {name} lies within the halo of a macro")
                break
    check(intruders == 0, f"{intruders} cells within {halo} um of a macro")

    print("pins")
    moved = []
    for name, (layer, box, _) in sorted(abstract_pins.items()):
        pin = layout.pins.get(name)
        middle_x = (round(box[0] * layout.units) + round(box[2] * layout.units)) // 2 / layout.units
        middle_y = (round(box[1] * layout.units) + round(box[3] * layout.units)) // 2 / layout.units
        if pin is None or pin["layer"] != layer or pin["location"] is None or \
           abs(pin["location"][0] - middle_x) > 0.0015 or abs(pin["location"][1] - middle_y) > 0.0015:
            moved.append(name)
    extra = sorted(set(layout.pins) - set(abstract_pins))
    check(not moved and not extra, f"{len(abstract_pins) - len(moved)} of {len(abstract_pins)} pins on the abstract's layer and place, "
          f"{len(extra)} pins not in the abstract" + (f" (first moved: {moved[0]})" if moved else ""))
    quarter = core_height / 4
    for name, pin in sorted(layout.pins.items()):
        if pin["location"] is None:
            check(False, f"{name} is not placed")
            continue
        x, y = pin["location"]
        lane = re.match(r"lane(\d)_|lane_clk(\d)|lane_rst_n(\d)", name)
        scan = re.match(r"scan_(in|out)\[(\d+)\]", name)
        if lane or (scan and int(scan.group(2)) < 4):
            n = int(next(g for g in lane.groups() if g is not None)) if lane else int(scan.group(2))
            top = core[3] - n * quarter
            ok = abs(x - die[0]) < 0.5 and top - quarter - 0.5 <= y <= top + 0.5
            if not ok or name.startswith("lane_clk"):
                check(ok, f"{name} on the west edge in link {n}'s quarter ({x:.2f}, {y:.2f})")
            if name.startswith("lane_clk"):
                check(abs(y - (top - quarter / 2)) < 2.0, f"{name} in the middle of its quarter")
        else:
            ok = abs(x - die[2]) < 0.5
            if not ok or name == "core_clk":
                check(ok, f"{name} on the east edge ({x:.2f}, {y:.2f})")
            if name == "core_clk":
                check(abs(y - middle) < 2.0, "core_clk in the middle of the east edge")
    west = sum(1 for p in layout.pins.values() if p["location"] and abs(p["location"][0] - die[0]) < 0.5)
    print(f"        {west} pins on the west edge, {len(layout.pins) - west} elsewhere")

    print("placement regions")
    for group, (region, members) in layout.groups.items():
        box = layout.regions.get(region)
        inside = 0
        for member in members:
            entry = layout.components.get(member)
            if entry and entry[1] and box and box[0] - 0.01 <= entry[1][0] <= box[2] and box[1] - 0.01 <= entry[1][1] <= box[3]:
                inside += 1
        check(len(members) > 0 and inside == len(members), f"region {group}: {inside} of {len(members)} members inside")
    check("gray_launch" in layout.groups and "east_ports" in layout.groups, "regions gray_launch and east_ports exist")

    print("scan chains")
    pins = layout.pin_of()
    loads = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if pin == "SI":
                loads.setdefault(net, []).append(inst)
    scan_flops = {name for name, entry in layout.components.items() if entry[0].startswith("SDFH")}
    chained = set()
    for n in range(12):
        port = f"scan_in[{n}]"
        net = layout.pins.get(port, {}).get("net")
        chain = []
        seen = set()
        out_net = layout.pins.get(f"scan_out[{n}]", {}).get("net")
        reached_out = False
        while net is not None:
            # Follow repair buffers to the next scan input or to the port
            frontier = [net]
            found = []
            for _ in range(8):
                following = []
                for item in frontier:
                    if item == out_net:
                        reached_out = True
                    found.extend(inst for inst in loads.get(item, []) if inst not in seen)
                    for inst, pin in layout.nets.get(item, []):
                        master = layout.components.get(inst, ("",))[0]
                        if pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")):
                            following.append(pins.get((inst, "Y")))
                frontier = [item for item in following if item]
                if not frontier:
                    break
            if len(found) != 1:
                break
            inst = found[0]
            seen.add(inst)
            chain.append(inst)
            net = pins.get((inst, "QN"))
        ends = reached_out
        synchronizers = [inst for inst in chain if re.search(r"first_stage|release_stages", inst)]
        check(len(chain) > 0 and ends and not synchronizers,
              f"chain {n}: {len(chain)} flops from scan_in[{n}] to scan_out[{n}], {len(synchronizers)} synchronizer flops")
        chained.update(chain)
    check(chained == scan_flops, f"{len(chained)} of {len(scan_flops)} scan flops on a chain")

    print("routing layers")
    check(settings.get("max_signal_layer") == "M7", f"signal routing ends at {settings.get('max_signal_layer')} (M7)")
    routed = os.path.join(build, "7_route.def")
    if os.path.exists(routed):
        high = [net for net, layers in Def(routed).net_layers.items() if layers & {"M8", "M9"}]
        check(not high, f"{len(high)} signal nets on M8 or M9 in {routed}")
    else:
        print(f"        {routed} not built yet; signal layers judged from the settings only")

    if FAILURES:
        print(f"FAIL: {len(FAILURES)} floorplan or scan checks failed")
        sys.exit(1)
    print("PASS: floorplan and scan")


if __name__ == "__main__":
    main()
