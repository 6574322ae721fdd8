#!/usr/bin/env python3
"""Lane clock trees of flow runs, stage by stage."""

import argparse
import collections
import os
import re
import statistics

from defread import Def

STAGES = {"place": "4_place.def", "cts": "5_cts.def", "final": "final/woldgate_tap.def"}
PASS_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE_CELLS = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN"}


def driven_nets(design):
    """Return {instance: [(pin, net)]} for every output pin."""
    outputs = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if pin in OUTPUT_PINS:
                outputs[inst].append((pin, net))
    return outputs


def trace_tree(design, outputs, clock):
    """Walk the clock net from its port; return sinks, tree cells and tree nets."""
    sinks = []
    cells = []
    nets = []
    pending = [(design.pins[clock]["net"], 0)]
    while pending:
        net, level = pending.pop()
        nets.append(net)
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN" or pin in OUTPUT_PINS:
                continue
            master = design.components[inst][0]
            if PASS_CELLS.match(master) or GATE_CELLS.match(master):
                if GATE_CELLS.match(master) and pin != "CLK":
                    continue
                cells.append((inst, master, level + 1))
                for _, below in outputs.get(inst, []):
                    pending.append((below, level + 1))
            else:
                sinks.append((inst, pin, level))
    return sinks, cells, nets


def routed_lengths(path, names):
    """Sum the routed length of each named net, in um."""
    lengths = collections.Counter()
    units = 1000
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS"):
                units = int(text.split()[3])
            elif text.startswith("NETS"):
                in_nets = True
            elif text.startswith("END NETS"):
                break
            elif in_nets and text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                current = name if name in names else None
            if not in_nets or current is None:
                continue
            for segment in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
                points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
                x = y = None
                for px, py in points:
                    nx = x if px == "*" else int(px)
                    ny = y if py == "*" else int(py)
                    if x is not None:
                        lengths[current] += (abs(nx - x) + abs(ny - y)) / units
                    x, y = nx, ny
    return lengths


def half_perimeter(design, net):
    xs = []
    ys = []
    for inst, _ in design.nets.get(net, []):
        location = design.pins[net]["location"] if inst == "PIN" and net in design.pins else None
        if inst != "PIN":
            location = design.components[inst][1]
        if location:
            xs.append(location[0])
            ys.append(location[1])
    if not xs:
        return 0.0
    return max(xs) - min(xs) + max(ys) - min(ys)


def centroid(points):
    return (statistics.fmean(p[0] for p in points), statistics.fmean(p[1] for p in points))


def module_of(name):
    parts = re.split(r"\.(?![^\[]*\])", name)
    return ".".join(parts[:3]) if len(parts) > 3 else ".".join(parts[:-1]) or "top"


def lane_report(design, outputs, lane, routed, far_count):
    clock = f"lane_clk{lane}"
    pin = design.pins[clock]["location"]
    data = [p["location"] for name, p in design.pins.items()
            if name.startswith(f"lane{lane}_") and p["location"]]
    sinks, cells, nets = trace_tree(design, outputs, clock)
    places = [design.components[inst][1] for inst, _, _ in sinks]
    xs = [p[0] for p in places]
    ys = [p[1] for p in places]
    middle = centroid(places)
    data_middle = centroid(data)
    reach = sorted(((abs(p[0] - pin[0]) + abs(p[1] - pin[1]), inst)
                    for p, (inst, _, _) in zip(places, sinks)), reverse=True)
    levels = collections.Counter(level for _, _, level in sinks)
    buffers = sum(1 for _, master, _ in cells if not GATE_CELLS.match(master))
    gates = sum(1 for _, master, _ in cells if GATE_CELLS.match(master))
    masters = collections.Counter(master for _, master, level in cells if level == 1)
    wire = sum(routed.get(net, 0.0) for net in nets) if routed else sum(half_perimeter(design, net) for net in nets)
    print(f"  {clock}: pin ({pin[0]:.1f}, {pin[1]:.1f}), data pins' centroid ({data_middle[0]:.1f}, {data_middle[1]:.1f})")
    print(f"    sinks {len(sinks)}, box x {min(xs):.1f}..{max(xs):.1f} y {min(ys):.1f}..{max(ys):.1f}, "
          f"centroid ({middle[0]:.1f}, {middle[1]:.1f}), {abs(middle[0] - pin[0]) + abs(middle[1] - pin[1]):.1f} um from the pin")
    print(f"    reach from the pin: median {statistics.median(r for r, _ in reach):.1f}, "
          f"90% {reach[len(reach) // 10][0]:.1f}, max {reach[0][0]:.1f} um; sinks east of x=100: {sum(1 for x in xs if x > 100)}")
    print(f"    sink levels {dict(sorted(levels.items()))}, buffers {buffers}, gates {gates}, "
          f"first cells {dict(masters)}, {'routed' if routed else 'half-perimeter'} wire {wire:.0f} um")

    # Group the far sinks by module
    far = reach[:far_count]
    groups = collections.Counter(module_of(inst) for _, inst in far)
    print(f"    farthest {far_count} sinks by module: " + ", ".join(f"{m} {c}" for m, c in groups.most_common(4)))
    for distance, inst in far[:3]:
        print(f"      {inst} at {design.components[inst][1]}, {distance:.1f} um")
    return sinks, reach


def pull_report(design, outputs, reach, far_count):
    """For the farthest sinks, where the cells on their data pins lie."""
    pins_of = collections.defaultdict(list)
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pins_of[inst].append((pin, net))
    readers = collections.Counter()
    xs = []
    for _, inst in reach[:far_count]:
        for pin, net in pins_of[inst]:
            if pin not in ("Q", "QN"):
                continue
            for other, other_pin in design.nets.get(net, []):
                if other == inst or other == "PIN":
                    continue
                location = design.components[other][1]
                xs.append(location[0])
                readers[module_of(other)] += 1
    if xs:
        print(f"    their outputs reach {len(xs)} pins, mean x {statistics.fmean(xs):.1f} um; modules: "
              + ", ".join(f"{m} {c}" for m, c in readers.most_common(4)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="flow build folders, as NAME=PATH")
    parser.add_argument("--stages", nargs="+", default=list(STAGES), choices=list(STAGES))
    parser.add_argument("--lanes", nargs="+", type=int, default=[0, 1, 2, 3])
    parser.add_argument("--far", type=int, default=60, help="far sinks to group and follow")
    args = parser.parse_args()

    for run in args.runs:
        name, _, path = run.partition("=")
        for stage in args.stages:
            def_path = os.path.join(path, STAGES[stage])
            print(f"{name} {stage}: reading {def_path}", flush=True)
            design = Def(def_path)
            outputs = driven_nets(design)
            traced = {lane: trace_tree(design, outputs, f"lane_clk{lane}") for lane in args.lanes}
            routed = None
            if stage == "final":
                names = {net for lane in traced for net in traced[lane][2]}
                routed = routed_lengths(def_path, names)
                if not any(routed.values()):
                    raise SystemExit(f"FAIL: no routed clock wire in {def_path}")
            for lane in args.lanes:
                sinks, reach = lane_report(design, outputs, lane, routed, args.far)
                if len(sinks) == 0:
                    raise SystemExit(f"FAIL: lane_clk{lane} reaches no sink in {def_path}")
                pull_report(design, outputs, reach, args.far)


if __name__ == "__main__":
    main()
