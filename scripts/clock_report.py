#!/usr/bin/env python3
"""Clock insertion, skew and port-register report of the routed layout."""

import collections
import sys

import timing_session

INSERTION_LIMIT = {"core_clk": 380.0, "lane_clk": 150.0}
SKEW_LIMIT = 60.0
PORT_LIMIT = 25.0
GATE_LIMIT = 10.0
MODES = (("func", "constraints/woldgate_tap_func.sdc"), ("shift", "constraints/woldgate_tap_shift.sdc"))

# Arrival of every register clock pin, and the east-edge port registers
# A port register is the first flop behind an input or the last one ahead of
# an output, whatever logic lies between.
BODY = r"""
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro]} continue
  if {[string match ICG* [get_property $inst ref_name]]} continue
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  foreach {all clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
    puts "ARRIVAL [get_full_name $pin] $clock $early $late"
  }
}
foreach cell [all_registers -edge_triggered -cells] { set register([get_full_name $cell]) 1 }
proc registers_on {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name [$pin instance]]
    if {[info exists ::register($name)]} { lappend found $name }
  }
  return $found
}
proc free_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found {*}[registers_on $net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      if {![string match BUF* [get_property $inst ref_name]]} continue
      foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        lappend nets [get_nets -of_objects $output]
      }
    }
  }
  return $found
}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set gated [free_below [get_nets -of_objects [get_pins $name/GCLK]]]
  if {![llength $gated]} continue
  # Look for free registers under the gate's own input net, then a level up
  set net [get_nets -of_objects [get_pins $name/CLK]]
  set level 0
  set siblings [free_below $net]
  while {![llength $siblings] && $level < 3} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver] || ![string match BUF* [get_property [$driver instance] ref_name]]} break
    set net [get_nets -of_objects [get_pins -of_objects [$driver instance] -filter "direction == input"]]
    incr level
    set siblings [free_below $net]
  }
  puts "GATED $name [join $gated]"
  puts "SIBLINGS $name $level [join $siblings]"
}
set inputs [get_ports {cfg_data* cfg_valid cfg_last time_base* out_credit}]
set outputs [get_ports {out_data* out_valid out_sop out_eop cfg_ready}]
set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
  [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
foreach cell $cells {
  set name [get_full_name $cell]
  if {$name ne ""} { puts "PORTREG $name" }
}
"""


def read_session(output):
    arrivals = {}
    port_registers = set()
    gates = {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["ARRIVAL"] and len(words) == 5:
            pin, clock, early, late = words[1], words[2], float(words[3]), float(words[4])
            arrivals.setdefault(clock, {})[pin.rsplit("/", 1)[0]] = (early, late)
        elif words[:1] == ["PORTREG"] and len(words) == 2:
            port_registers.add(words[1])
        elif words[:1] == ["GATED"] and len(words) >= 2:
            gates.setdefault(words[1], {"GATED": [], "SIBLINGS": [], "level": None})["GATED"] = words[2:]
        elif words[:1] == ["SIBLINGS"] and len(words) >= 3:
            entry = gates.setdefault(words[1], {"GATED": [], "SIBLINGS": [], "level": None})
            entry["level"] = int(words[2])
            entry["SIBLINGS"] = words[3:]
    return arrivals, port_registers, gates


def judge_gates(mode, corner, gates, arrivals, failures):
    # Each register clock gate stands beside the leaf buffers, so its
    # registers must arrive with the free registers under its own input net,
    # or under the next net up where that has none.
    times = {inst: (early + late) / 2 for sinks in arrivals.values() for inst, (early, late) in sinks.items()}
    offsets = {}
    lonely = []
    for gate, members in gates.items():
        gated = [times[inst] for inst in members["GATED"] if inst in times]
        free = [times[inst] for inst in members["SIBLINGS"] if inst in times]
        if not gated:
            failures.append(f"{mode} {corner}: gate {gate} has no timed register")
            continue
        if not free:
            lonely.append(gate)
            continue
        offsets[gate] = sum(gated) / len(gated) - sum(free) / len(free)
    if lonely:
        failures.append(f"{mode} {corner}: {len(lonely)} register clock gates without free sibling registers")
        print(f"FAIL {mode:5} {corner:4} {len(lonely)} register clock gates have no free registers on their "
              f"input net, such as {lonely[0]}", flush=True)
    if not offsets:
        failures.append(f"{mode} {corner}: no register clock gate judged")
        print(f"FAIL {mode:5} {corner:4} no register clock gate judged", flush=True)
        return
    worst = max(offsets, key=lambda gate: abs(offsets[gate]))
    verdict = "ok" if abs(offsets[worst]) <= GATE_LIMIT else "FAIL"
    levels = collections.Counter(gates[gate]["level"] for gate in offsets)
    print(f"{verdict:4} {mode:5} {corner:4} register clock gates {len(offsets)}, their registers from "
          f"{min(offsets.values()):+.1f} to {max(offsets.values()):+.1f} ps of the free siblings "
          f"(limit {GATE_LIMIT:.0f}); farthest {worst}; siblings found on the gate's own net for "
          f"{levels.get(0, 0)}, one level up for {levels.get(1, 0)}, higher for "
          f"{sum(count for level, count in levels.items() if level > 1)}", flush=True)
    if verdict != "ok":
        failures.append(f"{mode} {corner} register clock gates")


def judge_tree(mode, corner, name, sinks, failures):
    # Skew is the spread of the mean of early and late arrival, so that the
    # timing derates do not count as skew.
    middles = [(early + late) / 2 for early, late in sinks.values()]
    insertion = max(late for _, late in sinks.values())
    skew = max(middles) - min(middles)
    limit = INSERTION_LIMIT["core_clk" if name == "core_clk" else "lane_clk"]
    verdict = "ok" if insertion <= limit and skew <= SKEW_LIMIT else "FAIL"
    print(f"{verdict:4} {mode:5} {corner:4} {name:9} sinks {len(sinks):6} insertion {insertion:7.1f} ps "
          f"(limit {limit:.0f}) skew {skew:6.1f} ps (limit {SKEW_LIMIT:.0f})", flush=True)
    if verdict != "ok":
        failures.append(f"{mode} {corner} {name}")
    return sum(middles) / len(middles)


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else "build/flow"
    failures = []
    tree_of = {}
    for mode, sdc in MODES:
        for corner in ("slow", "fast"):
            arrivals, port_registers, gates = read_session(timing_session.run(build, corner, BODY, sdc))
            if not arrivals:
                raise SystemExit(f"FAIL: no clock arrivals at {mode} {corner}")

            # Split the shift clock into the trees of the functional clocks
            trees = {}
            for clock, sinks in arrivals.items():
                for inst, times in sinks.items():
                    name = tree_of.get(inst, "unknown") if mode == "shift" else clock
                    if mode == "func":
                        tree_of[inst] = clock
                    trees.setdefault(name, {})[inst] = times
            if mode == "shift":
                seen = {inst for sinks in arrivals.values() for inst in sinks}
                missing = [inst for inst in tree_of if inst not in seen]
                if missing:
                    failures.append(f"{mode} {corner}: {len(missing)} functional sinks get no shift clock")
                    print(f"FAIL {mode} {corner}: {len(missing)} functional sinks get no shift clock, "
                          f"such as {missing[0]}", flush=True)
            if "unknown" in trees:
                failures.append(f"{mode} {corner}: {len(trees['unknown'])} sinks on no functional tree")
                print(f"FAIL {mode} {corner}: {len(trees.pop('unknown'))} sinks on no functional tree")
            means = {name: judge_tree(mode, corner, name, sinks, failures) for name, sinks in sorted(trees.items())}
            judge_gates(mode, corner, gates, arrivals, failures)
            if mode == "shift":
                spread = max(means.values()) - min(means.values())
                print(f"info {mode:5} {corner:4} mean arrivals of the trees differ by {spread:.1f} ps; "
                      "shift hold covers the paths between them", flush=True)
                continue

            # East-edge port registers against the core domain's mean arrival
            core = trees.get("core_clk", {})
            ports = [inst for inst in core if inst in port_registers]
            if not core or not ports:
                failures.append(f"{mode} {corner}: no east-edge port registers found")
                print(f"FAIL {mode:5} {corner:4} no east-edge port registers found", flush=True)
                continue
            mean = means["core_clk"]
            offsets = {inst: (core[inst][0] + core[inst][1]) / 2 - mean for inst in ports}
            worst = max(offsets, key=lambda inst: abs(offsets[inst]))
            verdict = "ok" if abs(offsets[worst]) <= PORT_LIMIT else "FAIL"
            print(f"{verdict:4} {mode:5} {corner:4} east-edge port registers {len(ports)}, "
                  f"from {min(offsets.values()):+.1f} to {max(offsets.values()):+.1f} ps of the mean {mean:.1f} ps "
                  f"(limit {PORT_LIMIT:.0f}); farthest {worst}", flush=True)
            if verdict != "ok":
                failures.append(f"{mode} {corner} port registers")
    if failures:
        print("FAIL: " + ", ".join(failures))
        sys.exit(1)
    print("PASS: clock trees")


if __name__ == "__main__":
    main()
