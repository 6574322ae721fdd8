#!/usr/bin/env python3
"""Register clock pins that sign-off's timing sessions clock, by mode and corner."""

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def scan_flops(netlist):
    """Instance names of the netlist's scan flops."""
    found = set()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1).startswith("SDFH"):
                found.add(match.group(2).strip().lstrip("\\"))
    if not found:
        fail(f"no scan flop in {netlist}")
    return found


def session(path):
    """Clock pins of one session: name -> (on a macro, clocked)."""
    if not os.path.exists(path):
        fail(f"no timing session facts at {path}")
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "register":
                continue
            if len(fields) < 5 or fields[2] not in ("0", "1") or fields[4] not in ("0", "1"):
                fail(f"unparsed register line in {path}: {line.strip()}")
            pins[fields[1].replace("\\", "")] = (fields[2] == "1", fields[4] == "1")
    if not pins:
        fail(f"no register clock pin in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", help="sign-off's timing folder, holding func/SS and the others")
    parser.add_argument("netlist", help="the routed netlist that sign-off timed")
    arguments = parser.parse_args()

    scan = scan_flops(arguments.netlist)
    print(f"read {len(scan)} scan flops from {arguments.netlist}", flush=True)
    counts = {}
    for mode in MODES:
        for corner in CORNERS:
            pins = session(os.path.join(arguments.timing, mode, corner, "sta.tsv"))
            row = {"macro": [0, 0], "scan": [0, 0], "other": [0, 0]}
            for pin, (macro, clocked) in pins.items():
                kind = "macro" if macro else ("scan" if pin.rsplit("/", 1)[0] in scan else "other")
                row[kind][0] += 1
                row[kind][1] += clocked
            counts[(mode, corner)] = (row, {pin for pin, (_, clocked) in pins.items() if clocked})

    print(f"{'mode':6} {'corner':6} {'scan flops':>16} {'other flops':>14} {'SRAM pins':>12}")
    for (mode, corner), (row, _) in counts.items():
        print(f"{mode:6} {corner:6} {row['scan'][1]:7} of {row['scan'][0]:6} {row['other'][1]:5} of {row['other'][0]:5} "
              f"{row['macro'][1]:3} of {row['macro'][0]:3}")

    failures = []
    for corner in CORNERS:
        missing = counts[("func", corner)][1] - counts[("shift", corner)][1]
        if missing:
            failures.append(f"{len(missing)} pins clocked in function are not clocked in shift at {corner}, "
                            f"such as {sorted(missing)[0]}")
        scan_row = counts[("shift", corner)][0]["scan"]
        if scan_row[1] != scan_row[0] or scan_row[0] != len(scan):
            failures.append(f"shift {corner}: {scan_row[1]} of {len(scan)} scan flops clocked")
    if failures:
        fail("; ".join(failures))
    print("PASS: every register clock pin clocked in function is clocked in shift, and every scan flop", flush=True)


if __name__ == "__main__":
    main()
