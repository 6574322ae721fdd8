#!/usr/bin/env python3
"""Clock insertion, skew and port-register report of the routed layout."""

import re
import sys

import timing_session

INSERTION_LIMIT = {"core_clk": 380.0, "lane_clk": 150.0}
SKEW_LIMIT = 60.0
PORT_LIMIT = 25.0
EAST_PORTS = re.compile(r"^(out_|cfg_|time_base)")

# Arrival of every register clock pin, and the registers next to east ports
BODY = r"""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro]} continue
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    puts "ARRIVAL [get_full_name $pin] $clock $early $late"
  }
}
foreach port [get_ports {out_* cfg_* time_base*}] {
  set frontier [get_nets [get_full_name $port]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $frontier {
      foreach pin [get_pins -of_objects $net] {
        set inst [$pin instance]
        if {![catch {get_pins "[get_full_name $inst]/CLK"}]} {
          puts "PORTPIN [get_full_name $port] [get_full_name $inst]"
        } elseif {[regexp {^(INV|BUF)} [get_property $inst ref_name]]} {
          foreach other [get_pins -of_objects $inst -filter "direction == output"] {
            lappend next [get_nets -of_objects $other]
          }
        }
      }
    }
    set frontier $next
  }
}
"""


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
    failures = []
    for mode, sdc in (("func", "constraints/woldgate_tap_func.sdc"), ("shift", "constraints/woldgate_tap_shift.sdc")):
        for corner in ("slow", "fast"):
            output = timing_session.run(build, corner, BODY, sdc)
            arrivals = {}
            near = {}
            for line in output.splitlines():
                words = line.split()
                if words[:1] == ["ARRIVAL"]:
                    pin, clock, early, late = words[1], words[2], float(words[3]), float(words[4])
                    arrivals.setdefault(clock, {})[pin.rsplit("/", 1)[0]] = (early, late)
                elif words[:1] == ["PORTPIN"]:
                    near.setdefault(words[2], set()).add(words[1])
            if not arrivals:
                raise SystemExit(f"FAIL: no clock arrivals at {mode} {corner}")
            for clock, sinks in sorted(arrivals.items()):
                lates = [late for _, late in sinks.values()]
                earlies = [early for early, _ in sinks.values()]
                insertion = max(lates)
                skew = max(lates) - min(earlies)
                limit = INSERTION_LIMIT["core_clk" if clock in ("core_clk", "scan_clk") else "lane_clk"]
                verdict = "ok" if insertion <= limit and skew <= SKEW_LIMIT else "FAIL"
                print(f"{verdict:4} {mode:5} {corner:4} {clock:9} sinks {len(sinks):6} insertion {insertion:7.1f} ps (limit {limit:.0f}) "
                      f"skew {skew:6.1f} ps (limit {SKEW_LIMIT:.0f})")
                if verdict != "ok" and mode == "func":
                    failures.append(f"{mode} {corner} {clock}")
                if clock == "core_clk":
                    mean = sum((e + l) / 2 for e, l in sinks.values()) / len(sinks)
                    ports = [name for name in sinks if name in near]
                    worst = max((abs((sinks[n][0] + sinks[n][1]) / 2 - mean) for n in ports), default=None)
                    if worst is None:
                        failures.append(f"{mode} {corner}: no east-edge port registers found")
                        print("FAIL no east-edge port registers found")
                    else:
                        verdict = "ok" if worst <= PORT_LIMIT else "FAIL"
                        print(f"{verdict:4} {mode:5} {corner:4} east-edge port registers: {len(ports)}, "
                              f"farthest {worst:.1f} ps from the mean {mean:.1f} ps (limit {PORT_LIMIT:.0f})")
                        if verdict != "ok":
                            failures.append(f"{mode} {corner} port registers")
    if failures:
        print("FAIL: " + ", ".join(failures))
        sys.exit(1)
    print("PASS: clock trees")


if __name__ == "__main__":
    main()
