#!/usr/bin/env python3
"""Gray-bus launch delay and bit-to-bit spread on the routed layout."""

import re
import sys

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


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
    failures = []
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
        for bus, arrivals in sorted(buses.items()):
            latest = max(late for _, late in arrivals)
            spread = latest - min(early for early, _ in arrivals)
            verdict = "ok" if latest <= LAUNCH_LIMIT and spread <= SPREAD_LIMIT else "FAIL"
            print(f"{verdict:4} {corner:4} {bus:60} bits {len(arrivals):3} launch {latest:7.1f} ps "
                  f"spread {spread:7.1f} ps")
            if verdict != "ok":
                failures.append(f"{corner} {bus}")
    if failures:
        print("FAIL: " + ", ".join(failures))
        sys.exit(1)
    print("PASS: Gray buses")


if __name__ == "__main__":
    main()
