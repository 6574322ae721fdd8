#!/usr/bin/env python3
"""Lane-port data sheet from the hand-off views, checked against the routed block."""

import argparse
import os
import re
import sys
import tempfile
import textwrap

import timing_session

LANES = (0, 1, 2, 3)
CORNERS = ("slow", "fast")
TOLERANCE = 3.0

# Transitions of the clock and data pins at which block and view are compared
# The view writer picks each arc's transition axis on its own, and an axis can
# leave out 10 or 20 ps, so a point between two entries is interpolated as a
# timer reading the view would. A point outside a table's range fails. The last
# point is near the tables' worst entries, at a slow data edge.
POINTS = ((0.0, 0.0), (20.0, 20.0), (0.0, 160.0))


# Liberty reading
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or group.args[:1] == [name])]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    with open(path) as source:
        stream = list(tokens(source.read()))
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(stream):
        token = stream[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = stream[position + 1] if position + 1 < len(stream) else ""
        if following == ":":
            end = stream.index(";", position)
            stack[-1].attributes[token] = " ".join(stream[position + 2:end])
            position = end + 1
        elif following == "(":
            end = stream.index(")", position)
            args = [word for word in stream[position + 2:end] if word != ","]
            after = stream[end + 1] if end + 1 < len(stream) else ""
            if after == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(token, []).append(args)
                position = end + 1
        else:
            raise SystemExit(f"FAIL: unparsed Liberty near token {position} '{token}' in {path}")
    if len(stack) != 1:
        raise SystemExit(f"FAIL: unbalanced braces in {path}")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise SystemExit(f"FAIL: no single library in {path}")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        self.axes = {}
        for number in ("1", "2"):
            variable = template.attributes.get(f"variable_{number}") if template else None
            given = group.attributes.get(f"index_{number}")
            if not given and template:
                given = template.attributes.get(f"index_{number}")
            if variable and given:
                self.axes[variable] = numbers(given[0][0])
        self.values = [numbers(row) for row in group.attributes["values"][0]]

    def entries(self):
        return [value for row in self.values for value in row]

    def at(self, **point):
        # Interpolate between the entries around the point, or give None outside the table
        spans = []
        for variable, axis in self.axes.items():
            span = bracket(axis, point[variable])
            if span is None:
                return None
            spans.append(span)
        if len(spans) == 1:
            (low, high, weight), = spans
            row = self.values[0]
            return row[low] + weight * (row[high] - row[low])
        (row_low, row_high, row_weight), (column_low, column_high, column_weight) = spans
        low = self.values[row_low][column_low] + column_weight * (
            self.values[row_low][column_high] - self.values[row_low][column_low])
        high = self.values[row_high][column_low] + column_weight * (
            self.values[row_high][column_high] - self.values[row_high][column_low])
        return low + row_weight * (high - low)


def bracket(axis, value):
    # Find the entries on either side of a value and its weight between them
    for i, index in enumerate(axis):
        if abs(index - value) < 1e-6:
            return i, i, 0.0
    for i in range(len(axis) - 1):
        if axis[i] < value < axis[i + 1]:
            return i, i + 1, (value - axis[i]) / (axis[i + 1] - axis[i])
    return None


class View:
    def __init__(self, path):
        self.path = path
        library = parse_liberty(path)
        if library.attributes.get("time_unit") != "1ps":
            raise SystemExit(f"FAIL: {path} is not in ps")
        templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell", "woldgate_tap")
        if len(cells) != 1:
            raise SystemExit(f"FAIL: no cell woldgate_tap in {path}")
        self.pins = {}
        for pin in cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]:
            arcs = []
            for timing in pin.find("timing"):
                tables = {group.kind: Table(group, templates) for group in timing.groups}
                arcs.append((timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", ""),
                             "sdf_cond" in timing.attributes, tables))
            capacitance = max(float(pin.attributes.get(key, 0)) for key in
                              ("capacitance", "rise_capacitance", "fall_capacitance"))
            self.pins[pin.args[0]] = {"capacitance": capacitance, "arcs": arcs}

    def arcs(self, pin, timing_type, related=None, early=False):
        return [tables for related_pin, kind, conditional, tables in self.pins[pin]["arcs"]
                if kind == timing_type and conditional == early and related in (None, related_pin)]

    def lane_inputs(self, lane):
        pattern = re.compile(rf"lane{lane}_(data\[\d+\]|valid|status\[\d+\])$")
        found = sorted((pin for pin in self.pins if pattern.match(pin)), key=pin_order)
        if not found:
            raise SystemExit(f"FAIL: no lane {lane} inputs in {self.path}")
        return found

    def worst(self, pins, timing_type, lane):
        # Every lane input must have the arc, or the figure would not cover it
        bare = [pin for pin in pins if not self.arcs(pin, timing_type, f"lane_clk{lane}")]
        if bare:
            raise SystemExit(f"FAIL: no {timing_type} arc on {', '.join(bare)} in {self.path}")
        worst_value, worst_pin = None, None
        for pin in pins:
            for tables in self.arcs(pin, timing_type, f"lane_clk{lane}"):
                for kind in ("rise_constraint", "fall_constraint"):
                    value = max(tables[kind].entries()) if kind in tables else None
                    if value is None:
                        raise SystemExit(f"FAIL: {timing_type} arc of {pin} has no {kind} in {self.path}")
                    if worst_value is None or value > worst_value:
                        worst_value, worst_pin = value, pin
        return worst_value, worst_pin


def pin_order(name):
    match = re.match(r"(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


# Budgets of the functional constraints
def read_constraints(path):
    with open(path) as source:
        text = source.read()

    def single(pattern, what):
        found = re.findall(pattern, text)
        if len(found) != 1:
            raise SystemExit(f"FAIL: no single {what} in {path}")
        return float(found[0])

    return {
        "period": single(r"set lane_period ([\d.]+)", "lane period"),
        "setup_uncertainty": single(r"set_clock_uncertainty -setup ([\d.]+) \[get_clocks lane_clk\$n\]",
                                    "lane setup uncertainty"),
        "hold_uncertainty": single(r"set_clock_uncertainty -hold ([\d.]+) \[get_clocks lane_clk\$n\]",
                                   "lane hold uncertainty"),
        "input_max": single(r"set_input_delay -clock lane_clk\$n -max ([\d.]+) \$ports", "lane input delay -max"),
        "input_min": single(r"set_input_delay -clock lane_clk\$n -min ([\d.]+) \$ports", "lane input delay -min"),
        "reset_bound": single(r"set crossing_bound ([\d.]+)", "reset and crossing bound"),
        "output_load": single(r"set_load ([\d.]+) \$core_outputs", "output load"),
    }


# Lane trees of the clock report, functional mode
TREE = re.compile(r"^(ok|FAIL)\s+func\s+(slow|fast)\s+lane_clk(\d)\s+sinks\s+(\d+)\s+insertion\s+([\d.]+) ps "
                  r"\(limit ([\d.]+)\) skew\s+([\d.]+) ps \(limit ([\d.]+)\)")


STATUS = re.compile(r"^clock_report\.py exit status (\d+)$")


def read_clock_report(path):
    if not os.path.exists(path):
        raise SystemExit(f"FAIL: missing clock report {path}")
    trees, overall, status = {}, None, None
    with open(path) as source:
        for line in source:
            line = line.strip()
            match = TREE.match(line)
            if match:
                verdict, corner, lane = match.group(1), match.group(2), int(match.group(3))
                trees[corner, lane] = {"verdict": verdict, "insertion": float(match.group(5)),
                                       "insertion_limit": float(match.group(6)), "skew": float(match.group(7)),
                                       "skew_limit": float(match.group(8))}
            elif line == "PASS: clock trees" or line.startswith("FAIL: "):
                overall = line
            elif STATUS.match(line):
                status = int(STATUS.match(line).group(1))
    missing = [f"{corner} lane_clk{lane}" for corner in CORNERS for lane in LANES if (corner, lane) not in trees]
    if missing:
        raise SystemExit(f"FAIL: clock report {path} has no line for {', '.join(missing)}")

    # Take the overall verdict only where it agrees with the exit status
    if overall is None or status is None:
        raise SystemExit(f"FAIL: clock report {path} has no overall verdict or no exit status")
    if (status == 0) != (overall == "PASS: clock trees"):
        raise SystemExit(f"FAIL: clock report {path} ends with '{overall}' but exit status {status}")
    failed = overall[len("FAIL: "):].split(", ") if status else []
    return trees, {"verdict": "FAIL" if status else "PASS", "status": status, "failed": failed}


# Data-sheet figures
def ps(value):
    return f"{value:,.1f} ps"


def budget(value):
    return f"{value:,.0f} ps" if value == round(value) else ps(value)


def collect(views, constraints, trees):
    figures = {"lanes": {}}
    for corner, view in views.items():
        for lane in LANES:
            pins = view.lane_inputs(lane)
            figures["lanes"][corner, lane] = {
                "setup": view.worst(pins, "setup_rising", lane),
                "hold": view.worst(pins, "hold_rising", lane),
            }
        figures[corner] = {
            "pulse": max((max(tables[kind].entries()), f"lane_clk{lane}")
                         for lane in LANES for tables in view.arcs(f"lane_clk{lane}", "min_pulse_width")
                         for kind in ("rise_constraint", "fall_constraint")),
            "data_capacitance": max((view.pins[pin]["capacitance"], pin)
                                    for lane in LANES for pin in view.lane_inputs(lane)),
            "clock_capacitance": [view.pins[f"lane_clk{lane}"]["capacitance"] for lane in LANES],
        }
    limits = {key: {tree[key] for tree in trees.values()} for key in ("insertion_limit", "skew_limit")}
    if any(len(values) != 1 for values in limits.values()):
        raise SystemExit("FAIL: the clock report gives the lanes different limits")
    figures["insertion_limit"] = limits["insertion_limit"].pop()
    figures["skew_limit"] = limits["skew_limit"].pop()
    figures["setup_limit"] = constraints["period"] - constraints["input_max"] - constraints["setup_uncertainty"]
    figures["hold_limit"] = constraints["input_min"] - constraints["hold_uncertainty"]
    return figures


def wrap(text, first="", rest=""):
    return textwrap.wrap(text, width=88, initial_indent=first, subsequent_indent=rest,
                         break_long_words=False, break_on_hyphens=False) or [first.rstrip()]


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines += wrap(cell, f"   {'*' if column == 0 else ' '} - ", " " * 7)
    return lines


def lane_verdict(trees, lane):
    failed = [corner for corner in CORNERS if trees[corner, lane]["verdict"] != "ok"]
    return "ok" if not failed else "FAIL at " + " and ".join(failed)


def clock_text(trees, report, limit):
    lanes = {verdict: [str(lane) for lane in LANES if lane_verdict(trees, lane).startswith(verdict)]
             for verdict in ("ok", "FAIL")}
    text = f"The clock report bounds the insertion delay of each lane tree at {budget(limit)} at both corners."
    for verdict, members in lanes.items():
        if not members:
            continue
        names = " and ".join([", ".join(members[:-1]), members[-1]] if len(members) > 1 else members)
        text += f" Its verdict is {verdict} for lane{'s' if len(members) > 1 else ''} {names}"
        over = [f"{ps(trees[corner, int(lane)]['insertion'])} at {corner}" for lane in members
                for corner in CORNERS if trees[corner, int(lane)]["verdict"] != "ok"]
        text += f" ({', '.join(over)})." if over else "."
    if report["failed"]:
        items = report["failed"]
        listed = " and ".join([", ".join(items[:-1]), items[-1]] if len(items) > 1 else items)
        text += (f" The clock report as a whole fails, with exit status {report['status']}, on {listed}. "
                 "The data sheet states these figures as timed and does not judge them.")
    else:
        text += " The clock report as a whole passes."
    return text


def worst_over_lanes(figures, corner, kind):
    value, pin = max(figures["lanes"][corner, lane][kind] for lane in LANES)
    return value, pin


def datasheet(views, constraints, trees, report, figures, run, sdc, comparison, tolerance):
    names = " and ".join(f"``{os.path.basename(view.path)}``" for view in views.values())
    lines = wrap(f"The tables below are generated by ``scripts/lane_datasheet.py`` from the Liberty views {names}, "
                 f"the clock report (``scripts/clock_report.py``) and the budgets of ``{sdc}``, for flow run {run}.")
    lines.append("")
    rows = [
        ["``lane_clk{n}`` period", budget(constraints["period"]), "", "functional constraints (250 MHz plus 300 ppm)"],
    ]
    pulse = {corner: figures[corner]["pulse"] for corner in CORNERS}
    pulse_corner = max(CORNERS, key=lambda corner: pulse[corner][0])
    rows.append(["``lane_clk{n}`` high or low time", ps(pulse[pulse_corner][0]), "",
                 f"minimum pulse width of the {pulse_corner} view, worst entry (``{pulse[pulse_corner][1]}``)"])
    rows.append(["PHY data valid after the edge (``lane{n}_data``, ``lane{n}_valid``, ``lane{n}_status``)", "",
                 budget(constraints["input_max"]), "required of the PHY, maximum input delay of the functional "
                 "constraints"])
    rows.append(["PHY data held after the edge", budget(constraints["input_min"]), "",
                 "required of the PHY, minimum input delay of the functional constraints"])
    rows.append(["block setup time at the pin, limit", "", budget(figures["setup_limit"]),
                 f"period less the PHY's {constraints['input_max']:,.0f} ps and "
                 f"{constraints['setup_uncertainty']:.0f} ps of setup uncertainty"])
    for corner in CORNERS:
        value, pin = worst_over_lanes(figures, corner, "setup")
        rows.append([f"block setup time at the pin, {corner}", "", ps(value),
                     f"{corner} view, worst table entry (``{pin}``)"])
    rows.append(["block hold time at the pin, limit", "", budget(figures["hold_limit"]),
                 f"the PHY's {constraints['input_min']:.0f} ps less {constraints['hold_uncertainty']:.0f} ps "
                 "of hold uncertainty"])
    for corner in CORNERS:
        value, pin = worst_over_lanes(figures, corner, "hold")
        rows.append([f"block hold time at the pin, {corner}", "", ps(value),
                     f"{corner} view, worst table entry (``{pin}``)"])
    rows.append(["lane clock insertion delay, pin to flops, limit", "", budget(figures["insertion_limit"]),
                 "clock report"])
    for corner in CORNERS:
        values = [trees[corner, lane]["insertion"] for lane in LANES]
        rows.append([f"lane clock insertion delay, {corner}", ps(min(values)), ps(max(values)),
                     f"clock report, {corner} corner, over the four lanes"])
    rows.append(["lane clock skew, limit", "", budget(figures["skew_limit"]), "clock report"])
    for corner in CORNERS:
        values = [trees[corner, lane]["skew"] for lane in LANES]
        rows.append([f"lane clock skew, {corner}", ps(min(values)), ps(max(values)),
                     f"clock report, {corner} corner, over the four lanes"])
    for corner in CORNERS:
        value, pin = figures[corner]["data_capacitance"]
        rows.append([f"input capacitance of a lane data, valid or status pin, {corner}", "", f"{value:.2f} fF",
                     f"{corner} view (``{pin}``)"])
    for corner in CORNERS:
        values = figures[corner]["clock_capacitance"]
        rows.append([f"input capacitance of ``lane_clk{{n}}``, {corner}", f"{min(values):.2f} fF",
                     f"{max(values):.2f} fF", f"{corner} view, over the four lanes"])
    rows.append(["``lane_rst_n{n}`` low time", "4 lane cycles", "",
                 "Woldgate-TAP interface, section Resets"])
    rows.append(["``lane_rst_n{n}`` delay, pin to the synchronizers", "", budget(constraints["reset_bound"]),
                 "functional constraints, no hold check"])
    lines += list_table(["parameter", "min", "max", "source"], rows, (40, 13, 13, 34))

    lines.append("")
    lines += wrap("Each lane's worst setup and hold times are the largest entries of its pins' tables in each view. "
                  "The insertion delay is that of the clock report, which times the trees with the constraints' "
                  "drivers and derates.")
    lines.append("")
    rows = []
    for lane in LANES:
        row = [f"{lane}"]
        for kind in ("setup", "hold"):
            row += [ps(figures["lanes"][corner, lane][kind][0]) for corner in CORNERS]
        row += [ps(trees[corner, lane]["insertion"]) for corner in CORNERS]
        row.append(lane_verdict(trees, lane))
        rows.append(row)
    lines += list_table(["lane", "setup, slow", "setup, fast", "hold, slow", "hold, fast",
                         "insertion, slow", "insertion, fast", "clock report"], rows,
                        (8, 13, 13, 13, 13, 13, 13, 14))
    lines.append("")
    lines += wrap(clock_text(trees, report, figures["insertion_limit"]))
    lines.append("")
    lines += wrap(comparison_text(comparison, tolerance))
    return "\n".join(lines) + "\n"


# Block timing at a few pins of each lane
# The views are written without the constraints' drivers and without derates,
# so the block is timed the same way: the ports take the transition of the
# table point, every derate is removed, and the pins' input delay and the
# lane clocks' uncertainty are zero, which turns slack into the pin's own
# setup or hold time.
BODY = r"""
unset_timing_derate
set lane_clocks [get_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
set_clock_uncertainty -setup 0 $lane_clocks
set_clock_uncertainty -hold 0 $lane_clocks
foreach clock $lane_clocks {
  puts "PERIOD [get_full_name $clock] [get_property $clock period]"
}

proc pin_slack {port clock rise_fall delay} {
  set ends [find_timing_paths -${rise_fall}_from [get_ports $port] -to [get_clocks $clock] \
    -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  set slacks [lmap end $ends { get_property $end slack }]
  if {$slacks eq ""} { return none }
  return [lindex [lsort -real $slacks] 0]
}

# Zero the input delays of the checked pins
foreach {port clock} $inputs {
  set_input_delay -clock [get_clocks $clock] 0 [get_ports $port]
}

# Time every pin at every table point
foreach point $points {
  lassign $point clock_transition data_transition
  set_input_transition $clock_transition [get_ports {lane_clk0 lane_clk1 lane_clk2 lane_clk3}]
  foreach {port clock} $inputs {
    set_input_transition $data_transition [get_ports $port]
  }
  foreach {port clock} $inputs {
    foreach rise_fall {rise fall} {
      puts "SETUP $port $clock $rise_fall $clock_transition $data_transition [pin_slack $port $clock $rise_fall max]"
      puts "HOLD $port $clock $rise_fall $clock_transition $data_transition [pin_slack $port $clock $rise_fall min]"
    }
  }
  foreach {port clock load} $outputs {
    foreach rise_fall {rise fall} {
      foreach delay {max min} {
        set ends [find_timing_paths -from [get_clocks $clock] -${rise_fall}_to [get_ports $port] -path_delay $delay]
        foreach end $ends {
          set arrival [get_property [lindex [get_property $end points] end] arrival]
          puts "OUTPUT $port $clock $rise_fall $clock_transition $load $delay $arrival"
        }
      }
    }
  }
}
"""


def checked_pins(view, lane):
    pins = [f"lane{lane}_data[0]", f"lane{lane}_data[63]", f"lane{lane}_valid", f"lane{lane}_status[0]"]
    for kind in ("setup_rising", "hold_rising"):
        pins.append(view.worst(view.lane_inputs(lane), kind, lane)[1])
    present = [pin for pin in dict.fromkeys(pins) if pin in view.pins]
    if len(present) < 4:
        raise SystemExit(f"FAIL: the slow view lacks checked pins of lane {lane}")
    return present


def output_load(views, port, clock, nominal):
    # Take the load that lies on every table of the arc and is nearest the constraints' own
    loads = None
    for view in views.values():
        if port not in view.pins:
            return None
        for early in (False, True):
            for tables in view.arcs(port, "rising_edge", clock, early):
                for kind in ("cell_rise", "cell_fall"):
                    axis = set(tables[kind].axes.get("total_output_net_capacitance", []))
                    loads = axis if loads is None else loads & axis
    if not loads:
        return None
    return min(loads, key=lambda load: abs(load - nominal))


def tcl_list(words):
    return " ".join("{" + str(word) + "}" for word in words)


def view_value(view, kind, port, clock, rise_fall, clock_transition, other, delay=None):
    if kind in ("setup", "hold"):
        arcs = view.arcs(port, f"{kind}_rising", clock)
        table = f"{rise_fall}_constraint"
        point = {"related_pin_transition": clock_transition, "constrained_pin_transition": other}
    else:
        arcs = view.arcs(port, "rising_edge", clock, early=(delay == "min"))
        table = f"cell_{rise_fall}"
        point = {"input_net_transition": clock_transition, "total_output_net_capacitance": other}
    values = [tables[table].at(**point) for tables in arcs if table in tables]
    if not values or None in values:
        return None
    return max(values) if kind != "output" or delay == "max" else min(values)


def compare(build, views, sdc, nominal_load, tolerance):
    rows = []
    slow = views["slow"]
    inputs, outputs = [], []
    for lane in LANES:
        for pin in checked_pins(slow, lane):
            inputs += [pin, f"lane_clk{lane}"]
        port = f"scan_out[{lane}]"
        load = output_load(views, port, f"lane_clk{lane}", nominal_load)
        if load is not None:
            outputs += [port, f"lane_clk{lane}", load]
    with open(sdc) as source:
        kept = [line for line in source.read().split("\n")
                if not line.strip().startswith("set_driving_cell ")]

    # Load the checked outputs in the constraints themselves
    # A set_load given after the first timing update was seen to leave the
    # delays as they were, so the table loads go in before the design is timed.
    kept += [f"set_load {load} [get_ports {{{port}}}]" for port, load in zip(outputs[0::3], outputs[2::3])]
    with tempfile.NamedTemporaryFile("w", suffix=".sdc", delete=False) as undriven:
        undriven.write("\n".join(kept))
    header = (f"set inputs [list {tcl_list(inputs)}]\nset outputs [list {tcl_list(outputs)}]\n"
              f"set points [list {' '.join('{%g %g}' % point for point in POINTS)}]\n")
    try:
        for corner in CORNERS:
            output = timing_session.run(build, corner, header + BODY, undriven.name)
            rows += judge(corner, views[corner], output, tolerance)
    finally:
        os.unlink(undriven.name)
    return rows


def judge(corner, view, output, tolerance):
    periods, rows, arrivals = {}, [], {}
    for line in output.splitlines():
        words = line.split()
        if words[:1] == ["PERIOD"] and len(words) == 3:
            periods[words[1]] = float(words[2])
        elif words[:1] in (["SETUP"], ["HOLD"]) and len(words) == 7:
            kind, port, clock, rise_fall = words[0].lower(), words[1], words[2], words[3]
            clock_transition, data_transition = float(words[4]), float(words[5])
            if words[6] == "none":
                block = None
            elif kind == "setup":
                block = periods[clock] - float(words[6])
            else:
                block = -float(words[6])
            model = view_value(view, kind, port, clock, rise_fall, clock_transition, data_transition)
            rows.append(verdict(corner, kind, port, rise_fall, f"{clock_transition:g}/{data_transition:g} ps",
                                model, block, tolerance))
        elif words[:1] == ["OUTPUT"] and len(words) == 8:
            key = (words[1], words[2], words[3], float(words[4]), float(words[5]), words[6])
            arrivals.setdefault(key, []).append(float(words[7]))

    # Keep the latest and the earliest arrival of each output
    for (port, clock, rise_fall, clock_transition, load, delay), values in arrivals.items():
        block = max(values) if delay == "max" else min(values)
        model = view_value(view, "output", port, clock, rise_fall, clock_transition, load, delay)
        rows.append(verdict(corner, f"{delay} clock to output", port, rise_fall,
                            f"{clock_transition:g} ps/{load:g} fF", model, block, tolerance))
    if not rows:
        raise SystemExit(f"FAIL: the {corner} session timed no pin")
    return rows


def verdict(corner, kind, port, rise_fall, point, model, block, tolerance):
    if model is None or block is None:
        difference, state = None, "FAIL"
    else:
        difference = block - model
        state = "ok" if abs(difference) <= tolerance else "FAIL"
    return {"corner": corner, "kind": kind, "port": port, "rise_fall": rise_fall, "point": point,
            "model": model, "block": block, "difference": difference, "state": state}


def number(value):
    return "none" if value is None else f"{value:8.2f}"


def print_comparison(rows, tolerance):
    print(f"{'':4} {'corner':6} {'check':22} {'pin':18} {'edge':4} {'transitions/load':16} "
          f"{'view':>8} {'block':>8} {'block-view':>10}")
    for row in rows:
        print(f"{row['state']:4} {row['corner']:6} {row['kind']:22} {row['port']:18} {row['rise_fall']:4} "
              f"{row['point']:16} {number(row['model']):>8} {number(row['block']):>8} "
              f"{number(row['difference']):>10}")
    print()
    print(f"{'corner':6} {'check':22} {'lane':4} {'checks':>6} {'largest |block-view|':>21} {'failed':>6}")
    groups = {}
    for row in rows:
        lane = re.search(r"(\d)", row["port"].replace("lane_clk", "")).group(1)
        groups.setdefault((row["corner"], row["kind"], lane), []).append(row)
    for (corner, kind, lane), members in groups.items():
        differences = [abs(row["difference"]) for row in members if row["difference"] is not None]
        largest = f"{max(differences):.2f} ps" if differences else "none"
        failed = sum(row["state"] != "ok" for row in members)
        print(f"{corner:6} {kind:22} {lane:4} {len(members):6} {largest:>21} {failed:6}")
    print(f"tolerance {tolerance:g} ps")


def comparison_text(rows, tolerance):
    if rows is None:
        return "The routed block was not timed against these views when the tables were generated."
    inputs = [row for row in rows if row["kind"] in ("setup", "hold")]
    outputs = [row for row in rows if row not in inputs]
    pins = {row["port"] for row in inputs}
    failed = sum(row["state"] != "ok" for row in rows)

    def largest(group):
        return max(abs(row["difference"]) for row in group if row["difference"] is not None)

    pairs = [f"{clock:g}/{data:g}" for clock, data in POINTS]
    points = ", ".join(pairs[:-1]) + f" and {pairs[-1]} ps" if len(pairs) > 1 else f"{pairs[0]} ps"
    text = (f"The setup and hold columns were checked against the routed block itself, timed at both corners "
            f"on the final netlist and parasitics with the functional constraints as the views were written, "
            f"without the constraints' drivers and without derates, and with clock/data transitions of {points}. "
            f"A transition between two entries of a table's axis takes the value interpolated between them. "
            f"The input delay and the clock uncertainty were set to zero, so that the "
            f"slack of each pin gives its own setup or hold time. Five or six pins of each lane were timed, "
            f"{len(pins)} in all: ``lane{{n}}_data[0]``, ``lane{{n}}_data[63]``, ``lane{{n}}_valid``, "
            f"``lane{{n}}_status[0]`` and the pins with the lane's worst setup and hold entries in the slow view.")
    if outputs:
        text += (" The clock-to-output arcs of ``scan_out[0]`` to ``scan_out[3]``, the outputs of the lane "
                 "chains, were checked the same way at a load on the tables' grid.")
    if failed:
        text += f" {failed} of {len(rows)} checks differ from the views by more than {tolerance:g} ps."
    else:
        text += (f" All {len(rows)} checks agree with the views within the tolerance of {tolerance:g} ps, "
                 f"setup and hold within {largest(inputs):.2f} ps")
        text += f" and clock to output within {largest(outputs):.2f} ps." if outputs else "."
    return text


def main():
    parser = argparse.ArgumentParser(description="Lane-port data sheet of the hand-off views")
    parser.add_argument("build", nargs="?", default="build/flow")
    parser.add_argument("--views", help="folder of the Liberty views, BUILD/views by default")
    parser.add_argument("--clock-report", required=True, help="saved output of scripts/clock_report.py")
    parser.add_argument("--sdc", default="constraints/woldgate_tap_func.sdc")
    parser.add_argument("--run", required=True, help="flow run that made the views, such as r10")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--table-only", action="store_true", help="skip timing the routed block")
    args = parser.parse_args()

    views_dir = args.views or os.path.join(args.build, "views")
    views = {}
    for corner in CORNERS:
        path = os.path.join(views_dir, f"woldgate_tap_{corner}.lib")
        if not os.path.exists(path):
            raise SystemExit(f"FAIL: missing {path}")
        print(f"reading {path}", flush=True)
        views[corner] = View(path)
    constraints = read_constraints(args.sdc)
    trees, report = read_clock_report(args.clock_report)
    figures = collect(views, constraints, trees)
    print(f"clock report {report['verdict']} (exit status {report['status']}), "
          f"lanes {', '.join(f'{lane} {lane_verdict(trees, lane)}' for lane in LANES)}", flush=True)

    rows = None
    if not args.table_only:
        rows = compare(args.build, views, args.sdc, constraints["output_load"], args.tolerance)
        print_comparison(rows, args.tolerance)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(datasheet(views, constraints, trees, report, figures, args.run, args.sdc, rows, args.tolerance))
    print(f"wrote {args.out}")

    # Fail on the cross-checks alone
    # The clock report's verdict is stated in the data sheet and judged by the project's checks.
    failures = []
    if rows is not None:
        failures = [f"{row['corner']} {row['kind']} {row['port']} {row['rise_fall']} {row['point']}"
                     for row in rows if row["state"] != "ok"]
    if failures:
        shown = ", ".join(failures[:8]) + (f" and {len(failures) - 8} more" if len(failures) > 8 else "")
        print(f"FAIL: {shown}")
        sys.exit(1)
    checked = f" and {len(rows)} cross-checks of block against views" if rows is not None else ""
    print(f"PASS: lane data sheet{checked}")


if __name__ == "__main__":
    main()
