#!/usr/bin/env python3
"""Clock gates by unit, with the share of core edges that each group passes on the workload."""

import argparse
import collections
import re
import sys

LINK_UNITS = ("u_decoder", "u_queues", "u_lane_link")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def unit_of(name):
    """Unit of a register or instance, all links together."""
    name = re.sub(r"\[\d+\]", "", name.replace("\\", ""))
    parts = name.split(".")
    if parts[0] == "link" and len(parts) > 1:
        if parts[1] in LINK_UNITS and len(parts) > 2 and parts[2].startswith("u_"):
            return f"{parts[1]}.{parts[2]}"
        return parts[1]
    return parts[0]


def read_record(path):
    """Gated flops of each gate, from the register record of synthesis."""
    behind = collections.defaultdict(list)
    flops = 0
    try:
        handle = open(path)
    except OSError:
        fail(f"no register record at {path}")
    with handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"unparsed line in {path}: {line.strip()}")
            if fields[1] != "kept":
                continue
            flops += 1
            found = re.search(r"behind the clock gate (\S+)", fields[5])
            if found:
                behind[found.group(1)].append(fields[0])
    if not flops:
        fail(f"no kept register in {path}")
    return behind, flops


def read_activity(path):
    """Toggle rate of the clock and gated clock pins of every clock gate."""
    rates = collections.defaultdict(dict)
    pattern = re.compile(r'^set "::so::activity\((.+)\.(CLK|GCLK)\)" \{(\S+) (\S+)\}$')
    try:
        handle = open(path)
    except OSError:
        fail(f"no activity file at {path}")
    with handle:
        for line in handle:
            found = pattern.match(line.strip())
            if found:
                name = found.group(1).replace("\\", "")
                rates[name][found.group(2)] = float(found.group(3))
    gates = {name: pins for name, pins in rates.items() if "GCLK" in pins}
    if not gates:
        fail(f"no clock gate in {path}")
    for name, pins in gates.items():
        if "CLK" not in pins or pins["CLK"] <= 0:
            fail(f"gate {name} has no clock activity in {path}")
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("record", help="register record of synthesis (synth/registers.tsv)")
    parser.add_argument("activity", help="sign-off's activity annotation (activity/activity.tcl)")
    options = parser.parse_args()

    behind, flops = read_record(options.record)
    gates = read_activity(options.activity)
    print(f"{len(gates)} clock gates in the activity, {len(behind)} inferred gates in the record", flush=True)

    groups = collections.defaultdict(lambda: {"gates": 0, "flops": 0, "edges": 0.0})
    for name, pins in gates.items():
        share = pins["GCLK"] / pins["CLK"]
        if name.startswith("clockgate"):
            registers = behind.get(name.replace("\\", ""))
            if not registers:
                fail(f"gate {name} drives no register of the record")
            units = collections.Counter(unit_of(register) for register in registers)
        else:
            units = collections.Counter({unit_of(name) + " (SRAM clock)": 1})

        # Count a gate where most of its flops are, and each flop in its own unit
        groups[units.most_common(1)[0][0]]["gates"] += 1
        for unit, loads in units.items():
            groups[unit]["flops"] += loads
            groups[unit]["edges"] += share * loads
    missing = set(behind) - {name.replace("\\", "") for name in gates}
    if missing:
        fail(f"{len(missing)} gates of the record have no activity, such as {sorted(missing)[0]}")

    print(f"{'unit':40s} {'gates':>6s} {'loads':>7s} {'edges passed':>13s}")
    total_gates = total_loads = 0
    for unit in sorted(groups, key=lambda unit: -groups[unit]["flops"]):
        group = groups[unit]
        if not group["flops"]:
            continue
        total_gates += group["gates"]
        total_loads += group["flops"]
        print(f"{unit:40s} {group['gates']:6d} {group['flops']:7d} {100 * group['edges'] / group['flops']:12.1f}%")
    print(f"{'all':40s} {total_gates:6d} {total_loads:7d}; {flops} flops in the record", flush=True)


if __name__ == "__main__":
    main()
