#!/usr/bin/env python3
"""Clock gate copies against their free siblings, tree stage and routed."""

import argparse
import os
import statistics
import subprocess
import sys
import tempfile

import timing_session

GATE_LIMIT = 10.0
CLOCK_WIRE_LAYER = "M5"

# Arrival of each gate's pins, its registers and its free siblings
# Gates and siblings are found as the clock report finds them. A register's
# buffer delay is the sum of the BUF arcs between the gate and its clock pin.
BODY = r"""
proc middle {pin} {
  global arrival
  set name [get_full_name $pin]
  if {[info exists arrival($name)]} { return $arrival($name) }
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set value none
  if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    set value [expr {($early + $late) / 2.0}]
  }
  set arrival($name) $value
  return $value
}
foreach cell [all_registers -edge_triggered -cells] { set register([get_full_name $cell]) 1 }
proc output_of {inst} { get_pins -quiet -of_objects $inst -filter "direction == output" }
proc input_of {inst} { get_pins -quiet -of_objects $inst -filter "direction == input" }
proc free_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      if {[info exists ::register([get_full_name $inst])]} { lappend found $pin }
      if {![string match BUF* [get_property $inst ref_name]]} continue
      foreach output [output_of $inst] { lappend nets [get_nets -of_objects $output] }
    }
  }
  return $found
}
proc gated_below {net} {
  set found {}
  set nets [list [list $net 0 0.0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net depth buffered
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [$pin instance]
      set name [get_full_name $inst]
      if {[info exists ::register($name)]} {
        lappend found [list $name [middle $pin] $depth $buffered [get_property $inst is_macro]]
      }
      if {![string match BUF* [get_property $inst ref_name]]} continue
      set output [output_of $inst]
      set arc [expr {[middle $output] eq "none" || [middle $pin] eq "none" ? 0.0 : [middle $output] - [middle $pin]}]
      lappend nets [list [get_nets -of_objects $output] [expr {$depth + 1}] [expr {$buffered + $arc}]]
    }
  }
  return $found
}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set gated [gated_below [get_nets -of_objects [get_pins $name/GCLK]]]
  if {![llength $gated]} continue
  set net [get_nets -of_objects [get_pins $name/CLK]]
  set level 0
  set siblings [free_below $net]
  while {![llength $siblings] && $level < 3} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver] || ![string match BUF* [get_property [$driver instance] ref_name]]} break
    set net [get_nets -of_objects [input_of [$driver instance]]]
    incr level
    set siblings [free_below $net]
  }
  set times {}
  foreach pin $siblings {
    set value [middle $pin]
    if {$value ne "none"} { lappend times $value }
  }
  set free [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : "none"}]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/CLK]] -filter "direction == output"]
  set parent [expr {[llength $driver] ? [get_property [$driver instance] ref_name] : "none"}]
  puts "GATE $name [get_property $gate ref_name] $level [middle [get_pins $name/CLK]] [middle [get_pins $name/GCLK]] $free [llength $siblings] $parent"
  foreach entry $gated { puts "REG $name [join $entry]" }
}
"""


def stage_session(build, corner, stage, threads):
    """Load one stage at one corner and run BODY: the tree stage on estimated wires, or the routed block."""
    if stage == "routed":
        return timing_session.run(build, corner, BODY)
    def_file = os.path.join(build, "5_cts.def")
    sdc = "constraints/woldgate_tap_func.sdc"
    for path in (def_file, sdc):
        if not os.path.exists(path):
            raise SystemExit(f"FAIL: missing {path}")
    lines = [f"read_lef {path}" for path in timing_session.lefs()]
    lines += [f"read_liberty {path}" for path in timing_session.corner_libs(corner)]
    lines += [
        f"read_def {def_file}",
        "set ::clock_tree_built 1",
        "set ::shift_enable_at_flops 1",
        f"read_sdc {sdc}",
        "set_propagated_clock [all_clocks]",
        f"source {os.path.join(timing_session.platform_dir(), 'setRC.tcl')}",
        f"set_wire_rc -clock -layer {CLOCK_WIRE_LAYER}",
        "estimate_parasitics -placement",
        "puts SESSION-READY",
        BODY,
    ]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    print(f"timing session at {corner} on {def_file}, estimated wires", flush=True)
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", str(threads), script.name],
                            capture_output=True, text=True)
    os.unlink(script.name)
    if result.returncode != 0 or "SESSION-READY" not in result.stdout:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"FAIL: tree stage session at {corner} failed")
    return result.stdout.split("SESSION-READY", 1)[1]


def read_gates(text):
    gates = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["GATE"]:
            if len(words) != 9:
                raise SystemExit(f"FAIL: unparsed line: {line}")
            name, master, level, clock, gated_clock, free, count, parent = words[1:]
            if "none" in (free, clock, gated_clock):
                continue
            gates[name] = {"master": master, "level": int(level), "clock": float(clock),
                           "gated_clock": float(gated_clock), "free": float(free), "parent": parent,
                           "registers": []}
        elif words[:1] == ["REG"]:
            if len(words) != 7:
                raise SystemExit(f"FAIL: unparsed line: {line}")
            if words[1] in gates and words[3] != "none":
                gates[words[1]]["registers"].append((float(words[3]), int(words[4]), float(words[5]),
                                                     words[6] == "1"))
    for name in [name for name, gate in gates.items() if not gate["registers"]]:
        del gates[name]
    if not gates:
        raise SystemExit("FAIL: no clock gate with timed registers and free siblings")
    return gates


def figures(gate):
    """Offset against the free siblings, and the copy's delay split into its parts, in ps."""
    registers = gate["registers"]
    arrival = statistics.mean(register[0] for register in registers)
    buffered = statistics.mean(register[2] for register in registers)
    behind = arrival - gate["clock"]
    arc = gate["gated_clock"] - gate["clock"]
    return {
        "offset": arrival - gate["free"],
        "above": gate["clock"] - gate["free"],
        "behind": behind,
        "arc": arc,
        "buffers": buffered,
        "wire": behind - arc - buffered,
    }


COLUMNS = ("offset", "above", "behind", "arc", "wire", "buffers")


def summary(title, rows):
    print(title)
    print(f"  {'group':34} {'gates':>5}  " + "  ".join(f"{column:>15}" for column in COLUMNS))
    print(f"  {'':34} {'':>5}  " + "  ".join(f"{'tree  routed':>15}" for _ in COLUMNS))
    for group, members in rows:
        if not members:
            continue
        cells = []
        for column in COLUMNS:
            tree = statistics.mean(member[0][column] for member in members)
            routed = statistics.mean(member[1][column] for member in members)
            cells.append(f"{tree:7.1f} {routed:7.1f}")
        print(f"  {group:34} {len(members):5}  " + "  ".join(cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", help="flow build folder holding 5_cts.def and final/")
    parser.add_argument("--corner", choices=("slow", "fast"), default="slow")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--list", type=int, default=15, help="gates listed, farthest first")
    arguments = parser.parse_args()

    tree = read_gates(stage_session(arguments.build, arguments.corner, "tree", arguments.threads))
    routed = read_gates(stage_session(arguments.build, arguments.corner, "routed", arguments.threads))
    print(f"gates with free siblings: tree stage {len(tree)}, routed {len(routed)}", flush=True)

    # Pair the gates of register clusters; SRAM gates are hung after the tree
    pairs = {}
    for name, gate in routed.items():
        if any(register[3] for register in gate["registers"]) or name not in tree:
            continue
        pairs[name] = (figures(tree[name]), figures(routed[name]), tree[name], gate)
    if not pairs:
        raise SystemExit("FAIL: no register clock gate found at both stages")
    missing = [name for name, gate in routed.items()
               if name not in tree and not any(register[3] for register in gate["registers"])]
    if missing:
        print(f"note: {len(missing)} routed gates have no tree-stage match, such as {missing[0]}")

    def level_name(level):
        return f"level {level}" if level < 2 else "level 2 and up"

    def buffered(gate):
        return "buffer below" if any(register[1] for register in gate["registers"]) else "no buffer"

    groups = {}
    for name, (before, after, old, new) in pairs.items():
        verdict = "beyond" if abs(after["offset"]) > GATE_LIMIT else "within"
        key = (verdict, level_name(new["level"]), buffered(new))
        groups.setdefault(key, []).append((before, after))
    rows = [(", ".join(key), members) for key, members in sorted(groups.items())]
    for verdict in ("beyond", "within"):
        members = [member for key, values in groups.items() if key[0] == verdict for member in values]
        rows.append((f"{verdict}, all", members))
    rows.append(("all", [member for values in groups.values() for member in values]))
    summary(f"register clock gates at {arguments.corner}, mean ps: offset of the registers from the "
            f"free siblings, copy CLK from the siblings, copy CLK to registers (ICG arc, wire, buffers)", rows)

    # Changes between the stages
    level_moves = sum(1 for _, _, old, new in pairs.values() if old["level"] != new["level"])
    resized = [(old["master"], new["master"]) for _, _, old, new in pairs.values() if old["master"] != new["master"]]
    new_buffers = sum(1 for _, _, old, new in pairs.values() if buffered(old) != buffered(new))
    print(f"between the stages: {level_moves} gates changed level, {len(resized)} were resized, "
          f"{new_buffers} changed buffering below")
    masters = {}
    for old, new in resized:
        masters[(old, new)] = masters.get((old, new), 0) + 1
    for (old, new), count in sorted(masters.items(), key=lambda item: -item[1])[:8]:
        print(f"  {old} -> {new}: {count}")
    counts = {}
    for _, after, _, new in pairs.values():
        key = (new["master"], "beyond" if abs(after["offset"]) > GATE_LIMIT else "within")
        counts[key] = counts.get(key, 0) + 1
    print("routed masters: " + ", ".join(f"{master} {verdict} {count}" for (master, verdict), count in sorted(counts.items())))
    parents = {}
    for _, after, _, new in pairs.values():
        key = (new["parent"], "beyond" if abs(after["offset"]) > GATE_LIMIT else "within")
        parents[key] = parents.get(key, 0) + 1
    print("routed CLK drivers: " + ", ".join(f"{master} {verdict} {count}" for (master, verdict), count in sorted(parents.items())))

    # Farthest gates
    print(f"farthest {arguments.list} gates, ps (tree/routed)")
    for name in sorted(pairs, key=lambda name: -abs(pairs[name][1]["offset"]))[:arguments.list]:
        before, after, old, new = pairs[name]
        print(f"  {name:48} {new['master']:20} level {new['level']} registers {len(new['registers']):2} "
              + " ".join(f"{column} {before[column]:+.1f}/{after[column]:+.1f}" for column in COLUMNS))


if __name__ == "__main__":
    sys.exit(main())
