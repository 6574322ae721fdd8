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
BODY = r"""
foreach inst [get_cells -hierarchical *first_stage*] {
  set pin [get_pins -of_objects $inst -filter "lib_pin_name == D"]
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set path [lindex [find_timing_paths -through $pin -path_delay max -unconstrained] 0]
  set start ""
  if {$path ne ""} { set start [get_full_name [get_property $path startpoint]] }
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) [rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
    puts "FIRST [get_full_name $inst] $clock $early $late $start"
  }
}
"""


def bus_of(instance, start):
    if "count_gray" in start:
        return "count (48 bits)"
    return re.sub(r"\.first_stage.*$", "", instance)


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
            bits, latest, spread, corner_verdict = results[corner][bus]
            row[1] = str(bits)
            row += [f"{latest:.1f}", f"{spread:.1f}"]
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
        buses = {}
        for line in output.splitlines():
            words = line.split()
            if words[:1] != ["FIRST"] or len(words) < 6:
                continue
            instance, clock, early, late, start = words[1], words[2], float(words[3]), float(words[4]), words[5]
            if "gray" not in start and "ptr" not in start and "pointer" not in start:
                continue
            buses.setdefault(bus_of(instance, start), []).append((early, late))
        if not buses:
            raise SystemExit(f"FAIL: no Gray bus found at {corner}")
        results[corner] = {}
        for bus, arrivals in sorted(buses.items()):
            latest = max(late for _, late in arrivals)
            spread = latest - min(early for early, _ in arrivals)
            verdict = "ok" if latest <= LAUNCH_LIMIT and spread <= SPREAD_LIMIT else "FAIL"
            print(f"{verdict:4} {corner:4} {bus:60} bits {len(arrivals):3} launch {latest:7.1f} ps "
                  f"spread {spread:7.1f} ps", flush=True)
            results[corner][bus] = (len(arrivals), latest, spread, verdict)
            if verdict != "ok":
                failures.append(f"{corner} {bus}")
    if options.out:
        write_report(options.out, build, results)
    if failures:
        print("FAIL: " + ", ".join(failures))
        sys.exit(1)
    print("PASS: Gray buses")


if __name__ == "__main__":
    main()
