#!/usr/bin/env python3
"""Gray-bus launch delay and bit-to-bit spread on the routed layout."""

import argparse
import os
import re
import sys
import textwrap

import timing_session

LAUNCH_LIMIT = 678.0
SPREAD_LIMIT = 340.0

# Arrival at every synchronizer first stage, with the register that launches it
# Every first stage gets a STAGE line, so that one without an arrival or a launch is still seen.
BODY = r"""
foreach inst [get_cells -hierarchical *first_stage*] {
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == D"]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set path [lindex [find_timing_paths -through $pin -path_delay max -unconstrained] 0]
  set start "-"
  if {$path ne ""} { set start [get_full_name [get_property $path startpoint]] }
  puts "STAGE [get_full_name $inst] $start"
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) [rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
    puts "FIRST [get_full_name $inst] $clock $early $late $start"
  }
}
"""


def synchronizer_of(instance):
    return re.sub(r"\.first_stage.*$", "", instance)


def is_gray(start):
    return "gray" in start or "ptr" in start or "pointer" in start


def synchronizer_widths(stages):
    # Take each width from the highest bit index as well, so that a first stage lost in synthesis still counts
    bits = {}
    for instance in stages:
        index = re.search(r"\.first_stage\[(\d+)\]", instance)
        bits.setdefault(synchronizer_of(instance), []).append(int(index.group(1)) if index else 0)
    return {name: max(len(indices), max(indices) + 1) for name, indices in bits.items()}


def classify(stages, widths):
    """Return {synchronizer: bus} for the Gray buses, and the first stages that fit no class."""
    owners = {}
    for instance, start in stages.items():
        if is_gray(start):
            name = synchronizer_of(instance)
            owners[name] = "count" if "count_gray" in start else name
    unclassified = []
    for instance, start in sorted(stages.items()):
        name = synchronizer_of(instance)
        if start == "-":
            unclassified.append((instance, "no launch register"))
        elif name in owners and not is_gray(start):
            unclassified.append((instance, f"launched by {start}, not a Gray register"))
        elif name not in owners and widths[name] > 1:
            unclassified.append((instance, f"{widths[name]}-bit synchronizer launched by {start}, not a Gray register"))
    return owners, unclassified


def write_report(path, build, results):
    header = ("bus", "bits", "launch slow", "spread slow", "launch fast", "spread fast", "verdict")
    rows = []
    for bus in sorted({bus for corner in results for bus in results[corner]}):
        row = [bus, ""]
        verdict = "ok"
        for corner in ("slow", "fast"):
            if bus not in results[corner]:
                row += ["missing", "missing"]
                verdict = "FAIL"
                continue
            bits, width, latest, spread, corner_verdict = results[corner][bus]
            row[1] = str(bits) if bits == width else f"{bits} of {width}"
            row += [f"{latest:.1f}", f"{spread:.1f}"] if latest is not None else ["none", "none"]
            if corner_verdict != "ok":
                verdict = "FAIL"
        rows.append(row + [verdict])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = ["Woldgate-TAP Gray-bus spread", "============================", ""]
    folder = os.path.basename(os.path.normpath(build))
    text = ("The stamp count to the lanes and both pointers of every elastic buffer cross their clock domains in "
            f"Gray code. They were timed on the final DEF and SPEF of build folder ``{folder}`` with the functional "
            "constraints, at the slow and at the fast corner. The launch is the latest arrival at the D pin of a "
            "first synchronizer stage, and the spread is that arrival less the earliest one over the bits of the "
            f"same bus. The limits are {LAUNCH_LIMIT:.0f} ps for the launch and {SPREAD_LIMIT:.0f} ps for the "
            "spread, and every time is in ps.")
    lines.append(textwrap.fill(text, 110))
    lines += ["", rule, "  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:-1], widths[1:-1])]
        lines.append("  ".join(cells + [row[-1]]))
    lines += [rule]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {path}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build/flow")
    parser.add_argument("--out", help="also write the results as an RST report")
    options = parser.parse_args()
    build = options.build
    failures = []
    results = {}
    for corner in ("slow", "fast"):
        output = timing_session.run(build, corner, BODY)
        stages = {}
        arrivals = {}
        for line in output.splitlines():
            words = line.split()
            if words[:1] == ["STAGE"] and len(words) == 3:
                stages[words[1]] = words[2]
            elif words[:1] == ["FIRST"] and len(words) >= 6:
                arrivals.setdefault(words[1], []).append((float(words[3]), float(words[4])))
        if not stages:
            raise SystemExit(f"FAIL: no synchronizer first stage found at {corner}")
        widths = synchronizer_widths(stages)
        owners, unclassified = classify(stages, widths)
        if not owners:
            raise SystemExit(f"FAIL: no Gray bus found at {corner}")

        # Size each bus from its synchronizers' first stages in the netlist
        expected = {}
        for name, bus in owners.items():
            expected[bus] = expected.get(bus, 0) + widths[name]
        labels = {bus: f"count ({width} bits)" if bus == "count" else bus for bus, width in expected.items()}
        single = sum(1 for name, width in widths.items() if width == 1 and name not in owners)
        print(f"{len(stages)} first stages at {corner}: {len(expected)} Gray buses, "
              f"{single} single-bit synchronizers left out", flush=True)
        for instance, reason in unclassified:
            print(f"FAIL {corner:4} {instance}: {reason}", flush=True)
            failures.append(f"{corner} {instance}")

        results[corner] = {}
        for bus in sorted(expected, key=lambda bus: labels[bus]):
            times = [(min(early for early, _ in arrivals[instance]), max(late for _, late in arrivals[instance]))
                     for instance, start in stages.items()
                     if owners.get(synchronizer_of(instance)) == bus and is_gray(start) and instance in arrivals]
            bits = len(times)
            latest = max((late for _, late in times), default=None)
            spread = latest - min(early for early, _ in times) if times else None
            verdict = "ok"
            if bits != expected[bus] or latest is None or latest > LAUNCH_LIMIT or spread > SPREAD_LIMIT:
                verdict = "FAIL"
            timing = f"launch {latest:7.1f} ps spread {spread:7.1f} ps" if times else "no arrival"
            short = f", {expected[bus]} expected" if bits != expected[bus] else ""
            print(f"{verdict:4} {corner:4} {labels[bus]:60} bits {bits:3} {timing}{short}", flush=True)
            results[corner][labels[bus]] = (bits, expected[bus], latest, spread, verdict)
            if verdict != "ok":
                failures.append(f"{corner} {labels[bus]}")
    if options.out:
        write_report(options.out, build, results)
    if failures:
        print("FAIL: " + ", ".join(failures))
        sys.exit(1)
    print("PASS: Gray buses")


if __name__ == "__main__":
    main()
