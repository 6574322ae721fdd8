#!/usr/bin/env python3
"""Unshared clock path of the worst hold paths between core registers."""

import argparse
import re
import statistics
import sys

import timing_session

BODY = r"""
set registers [all_registers -edge_triggered -clock core_clk]
report_checks -path_delay min -from $registers -to $registers -group_path_count @COUNT@ \
  -endpoint_path_count 1 -format full_clock_expanded -digits 2
"""
LINE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?")
CLOCK_EDGE = re.compile(r"clock core_clk \(rise edge\)")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def parse_paths(text):
    """Launch and capture clock paths of each reported path: lists of (pin, cell, delay)."""
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        sections = CLOCK_EDGE.split(block)
        if len(sections) < 3:
            continue
        launch, capture = [], []
        for target, section in ((launch, sections[1]), (capture, sections[2])):
            for line in section.splitlines():
                match = LINE.match(line)
                if not match:
                    continue
                target.append((match.group(3), match.group(4) or "", float(match.group(1))))
                if match.group(3).endswith("/CLK"):
                    break
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
        crpr = re.search(r"^\s*(-?[0-9.]+)\s+[0-9.-]+\s+clock reconvergence pessimism", block, re.M)
        if launch and capture and slack:
            paths.append({"launch": launch, "capture": capture, "slack": float(slack.group(1)),
                          "crpr": abs(float(crpr.group(1))) if crpr else 0.0})
    return paths


def gate_of(clock_path):
    """The clock gate that drives the register, by its inferred name, or None."""
    for pin, cell, _ in reversed(clock_path[:-1]):
        if cell.startswith("ICG"):
            instance = pin.rsplit("/", 1)[0]
            return instance, re.sub(r"_clone\d+$", "", instance)
    return None


def unshared(path):
    """Delay of the launch and capture clock paths after they part."""
    launch = [pin for pin, _, _ in path["launch"]]
    capture = [pin for pin, _, _ in path["capture"]]
    common = 0
    while common < min(len(launch), len(capture)) and launch[common] == capture[common]:
        common += 1
    if common == 0:
        return None
    return (sum(delay for _, _, delay in path["launch"][common:]),
            sum(delay for _, _, delay in path["capture"][common:]))


def kind(path):
    launch, capture = gate_of(path["launch"]), gate_of(path["capture"])
    if launch is None and capture is None:
        return "free to free"
    if launch is None or capture is None:
        return "gated and free"
    if launch[0] == capture[0]:
        return "same gate copy"
    if launch[1] == capture[1]:
        return "two copies of one gate"
    return "two gates"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="flow build folder holding final/")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--corner", default="fast")
    arguments = parser.parse_args()

    text = timing_session.run(arguments.build, arguments.corner, BODY.replace("@COUNT@", str(arguments.count)))
    paths = parse_paths(text)
    if len(paths) < arguments.count:
        fail(f"{len(paths)} paths parsed of {arguments.count} asked")
    rows = {}
    for path in paths:
        split = unshared(path)
        if split is None:
            fail("a launch and a capture clock path share no pin")
        rows.setdefault(kind(path), []).append((split[0] + split[1], path["crpr"], path["slack"]))
    print(f"worst {len(paths)} hold paths between core registers at {arguments.corner}, {arguments.build}")
    print(f"{'kind':24} {'paths':>6} {'unshared ps, mean':>18} {'max':>7} {'CRPR ps, mean':>14} {'slack ps, min':>14}")
    for name, values in sorted(rows.items(), key=lambda item: -len(item[1])):
        print(f"{name:24} {len(values):6} {statistics.mean(v[0] for v in values):18.1f} "
              f"{max(v[0] for v in values):7.1f} {statistics.mean(v[1] for v in values):14.1f} "
              f"{min(v[2] for v in values):14.1f}")
    everything = [value for values in rows.values() for value in values]
    print(f"{'all':24} {len(everything):6} {statistics.mean(v[0] for v in everything):18.1f} "
          f"{max(v[0] for v in everything):7.1f} {statistics.mean(v[1] for v in everything):14.1f} "
          f"{min(v[2] for v in everything):14.1f}")


if __name__ == "__main__":
    main()
