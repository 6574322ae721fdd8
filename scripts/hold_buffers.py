#!/usr/bin/env python3
"""Hold buffers by the paths they serve."""

import argparse
import os
import re
import sys
import time
import tomllib
from collections import Counter, defaultdict

DESIGN = "woldgate_tap"
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]
MACRO_MASTERS = ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"]
SRAM_MASTER = re.compile(r"^(fakeram|fakeregfile)")
BUFFER_MASTER = re.compile(r"^(BUF|INV|CKINV|HB)")
HOLD_NAME = re.compile(r"^hold\d+$")
LANE_PORT = re.compile(r"^(lane\d+_(data|valid|status)(\[\d+\])?|lane_rst_n\d+)$")
SRAM_CLOCK_PINS = ("clk", "wclk", "rclk")
CONE_LIMIT = 20000

CLASSES = ["lane input ports", "SRAM pins", "shift-mode crossings", "other"]

TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{}:;,.=])
  | (?P<comment>//.*)
  | (?P<bad>\S)
)""", re.VERBOSE)


class NetlistError(Exception):
    pass


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# Read the LEFs

def read_lef(path, masters):
    macro = None
    pin = None
    in_properties = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                in_properties = True
            elif in_properties:
                in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"size": None, "pins": {}}
            elif words[0] == "SIZE" and pin is None:
                masters[macro]["size"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                masters[macro]["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                masters[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
    if macro is not None:
        raise NetlistError(f"{path}: MACRO {macro} has no END")


def read_lefs(platform):
    paths = [os.path.join(platform, "lef", name) for name in CELL_LEFS]
    paths += [os.path.join(platform, "lef", f"{master}.lef") for master in MACRO_MASTERS]
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing LEF {path}")
        try:
            read_lef(path, masters)
        except (NetlistError, ValueError, IndexError) as error:
            fail(f"{path}: {error}")
    for name, master in masters.items():
        if master["size"] is None:
            fail(f"LEF master {name} has no SIZE")
    print(f"read {len(masters)} masters from {len(paths)} LEFs")
    return masters


# Read the netlist

def tokens_of(path):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for match in TOKEN.finditer(line.rstrip("\n")):
                kind = match.lastgroup
                if kind == "comment":
                    continue
                if kind == "bad":
                    raise NetlistError(f"line {number}: unexpected '{match.group(kind)}': {line.strip()[:120]}")
                text = match.group(kind)
                if kind == "escaped":
                    text = text[1:]
                yield kind, text, number


class Netlist:
    def __init__(self, masters):
        self.masters = masters
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.net_ids = {}
        self.net_names = []
        self.driver = []
        self.loads = []
        self.instances = []
        self.by_name = {}

    def net(self, name):
        index = self.net_ids.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_ids[name] = index
            self.net_names.append(name)
            self.driver.append(None)
            self.loads.append([])
        return index


class Statement:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def line(self):
        index = min(self.position, len(self.tokens) - 1)
        return self.tokens[index][2]

    def error(self, message):
        return NetlistError(f"line {self.line()}: {message}")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise self.error(f"statement ends early, expected {expected or 'more'}")
        kind, text, _ = self.tokens[self.position]
        if expected is not None and text != expected:
            raise self.error(f"expected '{expected}', found '{text}'")
        self.position += 1
        return kind, text

    def identifier(self):
        kind, text = self.take()
        if kind not in ("name", "escaped"):
            raise self.error(f"expected a name, found '{text}'")
        return text

    def integer(self):
        kind, text = self.take()
        if kind != "number" or not text.isdigit():
            raise self.error(f"expected an index, found '{text}'")
        return int(text)

    def done(self):
        if self.position != len(self.tokens):
            raise self.error(f"unexpected '{self.tokens[self.position][1]}'")


def parse_range(statement):
    statement.take("[")
    high = statement.integer()
    low = high
    if statement.peek() == ":":
        statement.take(":")
        low = statement.integer()
    statement.take("]")
    return high, low


def bits(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def parse_expression(statement, netlist):
    if statement.peek() == "{":
        statement.take("{")
        result = parse_expression(statement, netlist)
        while statement.peek() == ",":
            statement.take(",")
            result += parse_expression(statement, netlist)
        statement.take("}")
        return result
    kind, text = statement.tokens[statement.position][:2]
    if kind == "number":
        statement.take()
        width = re.match(r"^(\d+)\s*'", text)
        if not width:
            raise statement.error(f"unsized constant '{text}' in a connection")
        return [None] * int(width.group(1))
    name = statement.identifier()
    vector = netlist.vectors.get(name)
    if statement.peek() == "[":
        high, low = parse_range(statement)
        if vector is None:
            raise statement.error(f"'{name}' is not a vector")
        span = range(min(vector), max(vector) + 1)
        if high not in span or low not in span:
            raise statement.error(f"'{name}[{high}:{low}]' is outside its declaration")
        return [netlist.net(f"{name}[{bit}]") for bit in bits(high, low)]
    if vector is not None:
        return [netlist.net(f"{name}[{bit}]") for bit in bits(*vector)]
    return [netlist.net(name)]


def parse_declaration(statement, netlist, keyword):
    vector = parse_range(statement) if statement.peek() == "[" else None
    while True:
        name = statement.identifier()
        if vector is not None:
            netlist.vectors[name] = vector
        if keyword in ("input", "output", "inout"):
            netlist.ports[name] = keyword
        if statement.peek() != ",":
            break
        statement.take(",")
    statement.take(";")
    statement.done()


def pin_bits(master, pin, width, statement):
    pins = master["pins"]
    if width == 1 and pin in pins:
        return [pin]
    indexed = sorted((int(found.group(1)), name) for name in pins
                     for found in [re.match(rf"^{re.escape(pin)}\[(\d+)\]$", name)] if found)
    if len(indexed) != width:
        raise statement.error(f"pin '{pin}' takes {len(indexed) or 1} bits, {width} connected")
    return [name for _, name in reversed(indexed)]


def parse_instance(statement, netlist, master_name):
    master = netlist.masters.get(master_name)
    if master is None:
        raise statement.error(f"no LEF master '{master_name}'")
    name = statement.identifier()
    statement.take("(")
    connections = {}
    if statement.peek() != ")":
        while True:
            statement.take(".")
            pin = statement.identifier()
            statement.take("(")
            nets = [] if statement.peek() == ")" else parse_expression(statement, netlist)
            statement.take(")")
            if nets:
                for bit, net in zip(pin_bits(master, pin, len(nets), statement), nets):
                    if bit in connections:
                        raise statement.error(f"pin '{bit}' of '{name}' connected twice")
                    connections[bit] = net
            if statement.peek() != ",":
                break
            statement.take(",")
    statement.take(")")
    statement.take(";")
    statement.done()
    if name in netlist.by_name:
        raise statement.error(f"instance '{name}' declared twice")
    index = len(netlist.instances)
    netlist.by_name[name] = index
    netlist.instances.append((name, master_name, connections, statement.tokens[0][2]))


def read_netlist(path, masters):
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    netlist = Netlist(masters)
    pending = []
    ended = False
    last_line = 0
    for token in tokens_of(path):
        last_line = token[2]
        if ended:
            raise NetlistError(f"line {token[2]}: text after endmodule ('{token[1]}')")
        if not pending and token[1] == "endmodule" and token[0] == "name":
            if netlist.module is None:
                raise NetlistError(f"line {token[2]}: endmodule without module")
            ended = True
            continue
        pending.append(token)
        if token[1] != ";" or token[0] != "punct":
            continue
        statement = Statement(pending)
        pending = []
        keyword = statement.identifier()
        if keyword == "module":
            if netlist.module is not None:
                raise statement.error("a second module: the netlist must be flat")
            netlist.module = statement.identifier()
            statement.take("(")
            while statement.peek() != ")":
                statement.identifier()
                if statement.peek() == ",":
                    statement.take(",")
            statement.take(")")
            statement.take(";")
            statement.done()
        elif netlist.module is None:
            raise statement.error(f"'{keyword}' outside a module")
        elif keyword in ("input", "output", "inout", "wire"):
            parse_declaration(statement, netlist, keyword)
        elif keyword in ("assign", "reg", "supply0", "supply1", "tri", "defparam", "parameter", "localparam"):
            raise statement.error(f"'{keyword}' statements are not handled")
        else:
            parse_instance(statement, netlist, keyword)
    if pending:
        raise NetlistError(f"line {pending[0][2]}: file ends inside a statement "
                           f"('{' '.join(text for _, text, _ in pending[:6])} ...')")
    if not ended:
        raise NetlistError(f"file ends at line {last_line} without endmodule")
    return netlist


# Connect the nets

def connect(netlist):
    for name, direction in netlist.ports.items():
        vector = netlist.vectors.get(name)
        names = [f"{name}[{bit}]" for bit in bits(*vector)] if vector else [name]
        for bit in names:
            net = netlist.net(bit)
            if direction == "input":
                netlist.driver[net] = ("port", bit)
            elif direction == "output":
                netlist.loads[net].append(("port", bit))
            else:
                raise NetlistError(f"inout port {bit} is not handled")
    for index, (name, master_name, connections, line) in enumerate(netlist.instances):
        pins = netlist.masters[master_name]["pins"]
        for pin, net in connections.items():
            if net is None:
                continue
            direction = pins[pin]
            if direction == "INPUT":
                netlist.loads[net].append((index, pin))
            elif direction == "OUTPUT":
                if netlist.driver[net] is not None:
                    raise NetlistError(f"line {line}: net {netlist.net_names[net]} has a second driver, {name}/{pin}")
                netlist.driver[net] = (index, pin)
            else:
                raise NetlistError(f"line {line}: {name}/{pin} is {direction}, which is not handled")


def kind_of(master_name, master):
    if SRAM_MASTER.match(master_name):
        return "sram"
    inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
    outputs = [pin for pin, direction in master["pins"].items() if direction == "OUTPUT"]
    if master_name.startswith("ICG"):
        return "gate"
    if "CLK" in inputs:
        return "register"
    if not outputs:
        return "physical"
    if not inputs:
        return "tie"
    if BUFFER_MASTER.match(master_name) and len(inputs) == 1 and len(outputs) == 1:
        return "buffer"
    return "logic"


# Find the clock ports

def clock_port(netlist, kinds, net, memo):
    trail = []
    port = None
    while True:
        if net in memo:
            port = memo[net]
            break
        trail.append(net)
        source = netlist.driver[net]
        if source is None:
            break
        if source[0] == "port":
            port = source[1]
            break
        instance, _ = source
        kind = kinds[instance]
        connections = netlist.instances[instance][2]
        if kind == "buffer":
            net = next(net for pin, net in connections.items() if pin != source[1])
        elif kind == "gate" and connections.get("CLK") is not None:
            net = connections["CLK"]
        else:
            break
    for visited in trail:
        memo[visited] = port
    return port


def domains(netlist, kinds):
    memo = {}
    domain = {}
    for index, (_, _, connections, _) in enumerate(netlist.instances):
        if kinds[index] == "register":
            clock = connections.get("CLK")
            domain[index] = clock_port(netlist, kinds, clock, memo) if clock is not None else None
        elif kinds[index] == "sram":
            found = {clock_port(netlist, kinds, connections[pin], memo)
                     for pin in SRAM_CLOCK_PINS if connections.get(pin) is not None}
            domain[index] = found.pop() if len(found) == 1 else None
    return domain


# Walk the cones

def output_net(netlist, instance):
    master = netlist.masters[netlist.instances[instance][1]]
    for pin, net in netlist.instances[instance][2].items():
        if master["pins"][pin] == "OUTPUT":
            return net
    return None


def fanout(netlist, kinds, start):
    endpoints = {}
    cells = 0
    stack = [(output_net(netlist, start), True)]
    seen = {}
    while stack:
        net, direct = stack.pop()
        for load in netlist.loads[net]:
            if load[0] == "port" or kinds[load[0]] not in ("buffer", "logic"):
                endpoints[load] = endpoints.get(load, False) or direct
                continue
            instance = load[0]
            onward = direct and kinds[instance] == "buffer"
            if instance in seen and (seen[instance] or not onward):
                continue
            if instance not in seen:
                cells += 1
                if cells > CONE_LIMIT:
                    return endpoints, True
            seen[instance] = onward
            master = netlist.masters[netlist.instances[instance][1]]
            for pin, following in netlist.instances[instance][2].items():
                if following is not None and master["pins"][pin] == "OUTPUT":
                    stack.append((following, onward))
    return endpoints, False


def fanin(netlist, kinds, start):
    sources = set()
    cells = 0
    stack = [net for pin, net in netlist.instances[start][2].items()
             if netlist.masters[netlist.instances[start][1]]["pins"][pin] == "INPUT"]
    seen = set(stack)
    while stack:
        net = stack.pop()
        source = netlist.driver[net]
        if source is None:
            sources.add(("undriven", netlist.net_names[net]))
            continue
        if source[0] == "port":
            sources.add(source)
            continue
        instance = source[0]
        kind = kinds[instance]
        if kind in ("register", "sram"):
            sources.add(source)
            continue
        if kind == "tie":
            continue
        cells += 1
        if cells > CONE_LIMIT:
            return sources, True
        master = netlist.masters[netlist.instances[instance][1]]
        for pin, previous in netlist.instances[instance][2].items():
            if previous is not None and master["pins"][pin] == "INPUT" and previous not in seen:
                seen.add(previous)
                stack.append(previous)
    return sources, False


# Match the crossing sources

def read_config(config_path, seen=()):
    """Return the [[crossing]] tables of a configuration and of the files that it includes."""
    if not os.path.isfile(config_path):
        fail(f"missing sign-off configuration {config_path}")
    if config_path in seen:
        fail(f"{config_path} includes itself")
    with open(config_path, "rb") as handle:
        config = tomllib.load(handle)
    crossings = list(config.get("crossing", []))
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        crossings += read_config(path, seen + (config_path,))
    return crossings


def crossing_patterns(config_path):
    patterns = {}
    for crossing in read_config(config_path):
        for source in crossing.get("from", []):
            text = re.escape(source).replace(r"\[\*\]", r"\[(\d+)\]").replace(r"\*", r"(\d+)")
            patterns.setdefault(source, re.compile(rf"^{text}(?:\[\d+\])*(?:\$.*)?$"))
    if not patterns:
        fail(f"no [[crossing]] sources in {config_path}")
    return patterns


def crossing_source(patterns, name):
    for source, pattern in patterns.items():
        found = pattern.match(name)
        if found:
            concrete = source
            for index in found.groups():
                concrete = concrete.replace("*", index, 1)
            return source, concrete
    return None


def register_group(name):
    return re.sub(r"(\[\d+\])*(\$.*)?$", "", name)


# Trace one buffer

def trace(netlist, kinds, domain, index):
    endpoints, forward_cut = fanout(netlist, kinds, index)
    sources, backward_cut = fanin(netlist, kinds, index)

    # Sort the endpoints
    sram_direct = any(direct for end, direct in endpoints.items() if end[0] != "port" and kinds[end[0]] == "sram")
    sram_any = any(end[0] != "port" and kinds[end[0]] == "sram" for end in endpoints)
    captures = [end for end in endpoints if end[0] != "port" and kinds[end[0]] == "register" and end[1] != "CLK"]

    # Sort the sources
    ports = [source[1] for source in sources if source[0] == "port"]
    launches = [source[0] for source in sources if source[0] not in ("port", "undriven")]
    launch_domains = {domain[launch] for launch in launches}
    crossing_ends = [end for end in captures if launch_domains - {domain[end[0]]}]
    same_domain = any(domain[end[0]] in launch_domains for end in captures)
    return {
        "endpoints": endpoints, "ports": ports, "launches": launches, "captures": captures,
        "lane": any(LANE_PORT.match(port) for port in ports),
        "sram": sram_direct, "sram_through_logic": sram_any and not sram_direct,
        "crossing_ends": crossing_ends, "same_domain": same_domain,
        "cut": forward_cut or backward_cut,
        "unresolved": None in launch_domains | {domain[end[0]] for end in captures},
        "undriven": any(source[0] == "undriven" for source in sources),
    }


def other_kind(domain, path):
    if any(not LANE_PORT.match(port) for port in path["ports"]):
        return "from other input ports"
    if any(end[0] == "port" for end in path["endpoints"]):
        return "to output ports"
    if path["sram_through_logic"]:
        return "to SRAM pins through logic"
    if path["captures"]:
        clocks = sorted({domain[end[0]] for end in path["captures"]}, key=str)
        return f"{'core_clk' if clocks == ['core_clk'] else 'lane clock'} registers alone"
    return "no register, port or SRAM reached"


def endpoint_label(kinds, end):
    if end[0] == "port":
        return "output port"
    if kinds[end[0]] == "register":
        return f"register {end[1]}"
    return f"{kinds[end[0]]} pin"


def new_row():
    return {"buffers": 0, "area": 0.0, "D": 0, "SI": 0, "other": 0}


def add_row(row, area, pins):
    row["buffers"] += 1
    row["area"] += area
    for pin in pins:
        row[pin] += 1


def print_rows(title, rows, with_pins=True):
    heading = f"{title:62} {'buffers':>8} {'area (um2)':>11}"
    print(heading + (f" {'D':>6} {'SI':>6}" if with_pins else ""))
    for label, row in rows:
        line = f"{label:62} {row['buffers']:8d} {row['area']:11.3f}"
        print(line + (f" {row['D']:6d} {row['SI']:6d}" if with_pins else ""))


# Classify and report

def main():
    parser = argparse.ArgumentParser(description="Count the router's hold buffers by the paths they serve.")
    parser.add_argument("netlist", nargs="?", default=f"build/flow/final/{DESIGN}.v")
    parser.add_argument("--config", default=f"signoff/{DESIGN}.toml")
    parser.add_argument("--max", type=int, help="fail when the netlist holds more hold buffers than this")
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    arguments = parser.parse_args()
    started = time.time()

    # Read the kit, the crossings and the netlist
    masters = read_lefs(arguments.platform)
    patterns = crossing_patterns(arguments.config)
    print(f"read {len(patterns)} crossing sources from {arguments.config}")
    print(f"parsing {arguments.netlist}")
    try:
        netlist = read_netlist(arguments.netlist, masters)
        connect(netlist)
    except NetlistError as error:
        fail(f"{arguments.netlist}: {error}")
    print(f"parsed module {netlist.module}: {len(netlist.instances)} instances, {len(netlist.net_names)} nets, "
          f"{len(netlist.ports)} ports ({time.time() - started:.1f} s)")

    # Find each register's clock port
    kinds = [kind_of(master_name, masters[master_name]) for _, master_name, _, _ in netlist.instances]
    domain = domains(netlist, kinds)
    clocked = Counter(domain.values())
    print("registers and SRAMs by clock port: " +
          ", ".join(f"{port} {count}" for port, count in sorted(clocked.items(), key=str)))

    # Find the hold buffers
    holds = [index for index, (name, _, _, _) in enumerate(netlist.instances) if HOLD_NAME.match(name)]
    if not holds:
        fail("no hold buffer in the netlist")
    odd = [netlist.instances[index][0] for index in holds if kinds[index] != "buffer"]
    if odd:
        fail(f"{len(odd)} hold instances are not buffers, e.g. {odd[:3]}")
    others = [name for name, _, _, _ in netlist.instances if name.startswith("hold") and not HOLD_NAME.match(name)]
    if others:
        print(f"note: {len(others)} other instances begin with 'hold' and are left out, e.g. {others[:3]}")
    print(f"tracing {len(holds)} hold buffers")

    # Trace and classify each buffer
    classes = defaultdict(new_row)
    others_rows = defaultdict(new_row)
    overlaps = Counter()
    endpoint_kinds = Counter()
    reached = Counter()
    several = 0
    sources_by_crossing = defaultdict(new_row)
    unlisted = defaultdict(new_row)
    crossing_total = new_row()
    crossing_also_same = 0
    cut = []
    unresolved = []
    undriven = []
    for done, index in enumerate(holds, 1):
        name, master_name, _, _ = netlist.instances[index]
        area = masters[master_name]["size"]
        path = trace(netlist, kinds, domain, index)
        for label, flag in (("cut", cut), ("unresolved", unresolved), ("undriven", undriven)):
            if path[label]:
                flag.append(name)
        for end in path["endpoints"]:
            endpoint_kinds[endpoint_label(kinds, end)] += 1
        ends = path["endpoints"]
        several += len(ends) > 1
        reached["only through buffers" if ends and all(ends.values()) else
                "partly through logic" if any(ends.values()) else "only through logic"] += 1

        # Take the first class that applies
        flags = [path["lane"], path["sram"], bool(path["crossing_ends"])]
        overlaps[" + ".join(label for label, flag in zip(CLASSES, flags) if flag) or "none"] += 1
        chosen = next((position for position, flag in enumerate(flags) if flag), 3)
        add_row(classes[CLASSES[chosen]], area, [])
        if chosen == 3:
            add_row(others_rows[other_kind(domain, path)], area, [])

        # Break the crossings down by source register
        if chosen == 2:
            ends = path["crossing_ends"]
            pins = {end[1] if end[1] in ("D", "SI") else "other" for end in ends}
            add_row(crossing_total, area, pins)
            crossing_also_same += path["same_domain"]
            capture_domains = {domain[end[0]] for end in ends}
            served = set()
            strays = set()
            for launch in path["launches"]:
                if not capture_domains - {domain[launch]}:
                    continue
                launch_name = netlist.instances[launch][0]
                match = crossing_source(patterns, launch_name)
                if match:
                    served.add(match)
                else:
                    strays.add(f"{register_group(launch_name)} ({domain[launch]})")
            for match in served:
                add_row(sources_by_crossing[match], area, pins)
            for group in strays:
                add_row(unlisted[group], area, pins)
        if done % 2500 == 0:
            print(f"  {done} of {len(holds)} traced ({time.time() - started:.1f} s)")

    # Print the classes
    print()
    print(f"Hold buffers of {netlist.module} in {arguments.netlist}")
    print()
    rows = [(label, classes[label]) for label in CLASSES]
    total = new_row()
    for _, row in rows:
        total["buffers"] += row["buffers"]
        total["area"] += row["area"]
    print_rows("class", rows + [("total", total)], with_pins=False)
    print()
    print_rows("class 'other' by path", sorted(others_rows.items()), with_pins=False)
    print()
    print("Each buffer takes the first class that applies, in the order of the table.")
    shared = [f"{label} {count}" for label, count in sorted(overlaps.items()) if "+" in label]
    if shared:
        print("Buffers that several classes apply to: " + ", ".join(shared))
    else:
        print("No buffer qualifies for more than one class.")
    print("Endpoint pins, summed over buffers: " +
          ", ".join(f"{kind} {count}" for kind, count in sorted(endpoint_kinds.items())))
    print(f"Buffers with several endpoint pins: {several}. Buffers whose endpoints are reached " +
          ", ".join(f"{kind} {reached[kind]}" for kind in ("only through buffers", "partly through logic",
                                                           "only through logic")) + ".")

    # Print the crossing sources
    print()
    print(f"Crossing buffers by capture pin: D {crossing_total['D']}, SI {crossing_total['SI']}, "
          f"other {crossing_total['other']} (a buffer with both counts in both). "
          f"{crossing_also_same} of them also carry same-clock paths (a launching and a capturing "
          "register on one clock port).")
    print()
    port_sources = [source for source, pattern in patterns.items() if any(map(pattern.match, netlist.ports))]
    rows = []
    for source in patterns:
        if source not in port_sources:
            found = sorted((concrete, row) for (pattern, concrete), row in sources_by_crossing.items()
                           if pattern == source)
            rows += found or [(source, new_row())]
    print_rows("crossing source register", rows)
    if port_sources:
        print(f"({', '.join(port_sources)} name input ports, whose buffers fall under lane input ports or other)")
    if unlisted:
        print()
        print_rows("crossing source register not in [[crossing]]",
                   sorted(unlisted.items(), key=lambda item: -item[1]["buffers"]))
    else:
        print("Every crossing source register is listed under [[crossing]].")

    # Report cut cones, fail on a register of unknown clock
    print()
    if cut:
        print(f"Cones cut at {CONE_LIMIT} cells: {len(cut)}, e.g. {', '.join(cut[:5])}")
    else:
        print(f"No fan-in or fan-out cone reached the {CONE_LIMIT}-cell bound.")
    if undriven:
        print(f"Buffers with an undriven net in their fan-in: {len(undriven)}, e.g. {', '.join(undriven[:5])}")
    print(f"done in {time.time() - started:.1f} s")
    if unresolved:
        fail(f"{len(unresolved)} hold buffers touch a register whose clock port was not found, "
             f"e.g. {', '.join(unresolved[:5])}")
    if arguments.max is not None:
        if total["buffers"] > arguments.max:
            fail(f"{total['buffers']} hold buffers, over the bound of {arguments.max}")
        print(f"PASS: {total['buffers']} hold buffers, within the bound of {arguments.max}")


if __name__ == "__main__":
    main()
