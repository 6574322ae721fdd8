#!/usr/bin/env python3
"""Sign-off's power on the workload by part and by unit, for one or more runs."""

import argparse
import collections
import re
import sys

PARTS = ("flops", "clock gates", "clock tree buffers", "other standard cells", "SRAM views")
LINK_UNITS = ("u_decoder", "u_queues", "u_lane_link")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def part_of(instance, cell):
    if cell.startswith("fake"):
        return "SRAM views"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "flops"
    if instance.startswith("clkbuf_") or instance.startswith("macro_clock_buffer"):
        return "clock tree buffers"
    return "other standard cells"


def unit_of(instance):
    name = re.sub(r"\[\d+\]", "", instance.replace("\\", ""))
    parts = name.split(".")
    if parts[0] == "link" and len(parts) > 2:
        if parts[1] in LINK_UNITS and parts[2].startswith("u_"):
            return f"{parts[1]}.{parts[2]}"
        return parts[1]
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    return "no unit (logic, tree, repair)"


def read_run(path):
    """Power in mW of every part and unit, from sign-off's power/instances.tsv."""
    parts = collections.Counter()
    units = collections.Counter()
    try:
        handle = open(path)
    except OSError:
        fail(f"no power table at {path}")
    with handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head[:2] != ["instance", "cell"] or head[-1] != "total_w":
            fail(f"unexpected head in {path}: {head}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(head):
                fail(f"unparsed line in {path}: {line.strip()}")
            watts = float(fields[-1])
            parts[part_of(fields[0], fields[1])] += 1000 * watts
            units[unit_of(fields[0])] += 1000 * watts
    if not parts:
        fail(f"no instance in {path}")
    return parts, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=PATH of a run's power/instances.tsv")
    parser.add_argument("--drop-mw", type=float, required=True,
                        help="power that the limits add for the macros' drop (power.macro_mw, summed)")
    options = parser.parse_args()

    names = []
    tables = []
    for run in options.runs:
        if "=" not in run:
            fail(f"give a run as NAME=PATH, not {run}")
        name, path = run.split("=", 1)
        names.append(name)
        tables.append(read_run(path))
        print(f"read {path} as {name}", flush=True)

    width = max(8, max(len(name) for name in names)) + 2
    print("\nby part, mW")
    print(f"{'part':34s}" + "".join(f"{name:>{width}s}" for name in names))
    for part in PARTS:
        print(f"{part:34s}" + "".join(f"{parts[part]:{width}.2f}" for parts, _ in tables))
    cells = [sum(parts[part] for part in PARTS if part != "SRAM views") for parts, _ in tables]
    print(f"{'standard cells':34s}" + "".join(f"{value:{width}.2f}" for value in cells))
    print(f"{'SRAM drop figures of the limits':34s}" + "".join(f"{options.drop_mw:{width}.2f}" for _ in tables))
    totals = [sum(parts.values()) + options.drop_mw for parts, _ in tables]
    print(f"{'total as sign-off counts it':34s}" + "".join(f"{value:{width}.2f}" for value in totals))

    # Synthesis flattens the logic, so only flops, gates and macros keep a unit's name
    print("\nby unit, all links, mW")
    units = sorted(set().union(*(units for _, units in tables)), key=lambda unit: -tables[0][1][unit])
    print(f"{'unit':34s}" + "".join(f"{name:>{width}s}" for name in names))
    for unit in units:
        print(f"{unit:34s}" + "".join(f"{table[unit]:{width}.2f}" for _, table in tables))


if __name__ == "__main__":
    main()
