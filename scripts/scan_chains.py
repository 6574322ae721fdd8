#!/usr/bin/env python3
"""Scan chains of a routed netlist."""

import argparse
import os
import re
import sys
import textwrap
import time

import timing_session

CLOCK_PORTS = ("core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3")
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.X | re.S)


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


class Unparsed(Exception):
    pass


def pin_directions():
    directions = {}
    for path in timing_session.lefs():
        if not os.path.isfile(path):
            fail(f"no LEF at {path}")
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    macro, pin = words[1], None
                elif words[:1] == ["PIN"] and macro and len(words) > 1:
                    pin = words[1]
                elif words[:1] == ["DIRECTION"] and macro and pin and len(words) > 1:
                    directions.setdefault(macro, {})[pin] = words[1].upper()
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def bus_direction(pins, bus):
    found = {direction for pin, direction in pins.items() if pin.startswith(bus + "[")}
    return found.pop() if len(found) == 1 else None


class Netlist:
    """One flat module: ports, instances and their connections."""

    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = {}
        self.module = None
        self.tokens = self.tokenize()
        self.position = 0
        self.parse()

    # Break the text into tokens, keeping each one's offset
    def tokenize(self):
        tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                self.unparsed(position, "unexpected character")
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            tokens.append((kind, match.group(), match.start()))
        if position != len(self.text):
            self.unparsed(position, "unexpected character")
        return tokens

    def unparsed(self, offset, reason):
        line = self.text.count("\n", 0, offset) + 1
        start = self.text.rfind("\n", 0, offset) + 1
        end = self.text.find("\n", offset)
        text = self.text[start:end if end >= 0 else len(self.text)].strip()
        raise Unparsed(f"unparsed line {line} ({reason}): {text[:120]}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            self.unparsed(token[2], f"expected {expected or 'more'}")
        self.position += 1
        return token

    def identifier(self):
        kind, text, offset = self.take()
        if kind == "escaped":
            return text[1:]
        if kind != "name":
            self.unparsed(offset, "expected a name")
        return text

    def number(self):
        kind, text, offset = self.take()
        if kind != "number":
            self.unparsed(offset, "expected a number")
        return int(text)

    # A net, a bit of a bus, a constant, a concatenation or nothing
    def expression(self):
        kind, text, offset = self.peek()
        if text == ")":
            return []
        if kind == "constant":
            self.position += 1
            return [None]
        if text == "{":
            self.position += 1
            bits = self.expression()
            while self.peek()[1] == ",":
                self.position += 1
                bits += self.expression()
            self.take("}")
            return bits
        name = self.identifier()
        if self.peek()[1] == "[":
            self.position += 1
            high = self.number()
            if self.peek()[1] == ":":
                self.position += 1
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return [name]

    def declaration(self, keyword):
        bits = None
        if self.peek()[1] == "[":
            self.position += 1
            high = self.number()
            self.take(":")
            low = self.number()
            self.take("]")
            bits = range(min(high, low), max(high, low) + 1)
        while True:
            name = self.identifier()
            names = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if keyword == "input":
                self.inputs.update(names)
            elif keyword == "output":
                self.outputs.update(names)
            if self.peek()[1] != ",":
                break
            self.position += 1
        self.take(";")

    def instance(self, cell):
        name = self.identifier()
        if name in self.instances:
            self.unparsed(self.peek()[2], f"second instance named {name}")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.position += 1
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, pins)

    def parse(self):
        self.take("module")
        self.module = self.identifier()
        self.take("(")
        while self.peek()[1] != ")":
            self.identifier()
            if self.peek()[1] == ",":
                self.position += 1
        self.take(")")
        self.take(";")
        while True:
            kind, text, offset = self.peek()
            if text == "endmodule":
                self.position += 1
                break
            if kind == "end":
                self.unparsed(offset, "no endmodule")
            if text in ("input", "output", "inout", "wire"):
                self.position += 1
                self.declaration(text)
            elif text == "assign":
                self.position += 1
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    self.unparsed(offset, "assign of unequal widths")
                for target, source in zip(left, right):
                    self.aliases[target] = source
            elif kind in ("name", "escaped"):
                self.position += 1
                self.instance(text)
            else:
                self.unparsed(offset, "expected a statement")
        if self.peek()[0] != "end":
            self.unparsed(self.peek()[2], "text after endmodule")


class Connectivity:
    """Driver and loads of every net, with assigns folded in."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        missing = set()
        for name, (cell, pins) in netlist.instances.items():
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, bits in pins.items():
                direction = directions[cell].get(pin) or bus_direction(directions[cell], pin)
                if direction is None:
                    fail(f"{cell} has no pin {pin} in the kit's LEF ({name})")
                for bit in bits:
                    if bit is None:
                        continue
                    net = self.resolve(bit)
                    if direction == "OUTPUT":
                        if net in self.driver:
                            fail(f"net {net} has two drivers, {self.driver[net]} and {name}/{pin}")
                        self.driver[net] = (name, pin)
                    elif direction == "INPUT":
                        self.loads.setdefault(net, []).append((name, pin))
        if missing:
            fail(f"cells missing from the kit's LEF: {', '.join(sorted(missing))}")
        for port in netlist.outputs:
            self.loads.setdefault(self.resolve(port), []).append((None, port))

    def resolve(self, net):
        seen = 0
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
            seen += 1
            if net is None or seen > 1000:
                return net
        return net


def role(cell):
    base = cell.split("_ASAP7")[0]
    if re.match(r"^SDF[HL]x", base):
        return "scan_flop"
    if re.match(r"^(BUF|HB)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    if re.match(r"^(DHL|DLL)x", base):
        return "latch"
    if re.match(r"^ICGx", base):
        return "clock_gate"
    return "other"


class Tracer:
    def __init__(self, netlist, connectivity):
        self.netlist = netlist
        self.wires = connectivity
        self.clock_of_net = {}

    def clock_domain(self, flop):
        """Follow a flop's clock pin back through buffers and gates to a port."""
        cell, pins = self.netlist.instances[flop]
        net = self.wires.resolve((pins.get("CLK") or [None])[0])
        path = []
        while net is not None and net not in self.clock_of_net:
            path.append(net)
            if net in self.netlist.inputs:
                self.clock_of_net[net] = net
                break
            if len(path) > 64 or net not in self.wires.driver:
                self.clock_of_net[net] = None
                break
            driver, _ = self.wires.driver[net]
            driver_cell, driver_pins = self.netlist.instances[driver]
            kind = role(driver_cell)
            pin = {"buffer": "A", "inverter": "A", "clock_gate": "CLK"}.get(kind)
            if pin is None:
                self.clock_of_net[net] = None
                break
            net = self.wires.resolve((driver_pins.get(pin) or [None])[0])
        found = self.clock_of_net.get(net) if net is not None else None
        for step in path:
            self.clock_of_net[step] = found
        if found not in CLOCK_PORTS:
            fail(f"clock pin of {flop} reaches {found or 'no port'}, not one of {', '.join(CLOCK_PORTS)}")
        return found

    def next_elements(self, net):
        """Chain elements fed by a net, through buffers and inverters."""
        found = []
        frontier = [(net, 0, [])]
        visited = set()
        while frontier:
            current, inversions, cells = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            for name, pin in self.wires.loads.get(current, []):
                if name is None:
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions, cells))
                    continue
                cell, pins = self.netlist.instances[name]
                kind = role(cell)
                if kind == "scan_flop" and pin == "SI":
                    found.append(("flop", name, inversions, cells))
                elif kind == "latch" and pin == "D":
                    found.append(("latch", name, inversions, cells))
                elif kind in ("buffer", "inverter") and pin == "A":
                    output = self.wires.resolve((pins.get("Y") or [None])[0])
                    if output is not None:
                        frontier.append((output, inversions + (kind == "inverter"), cells + [name]))
        return found

    def trace(self, index):
        """Walk chain index from scan_in through every SI and QN to scan_out."""
        start = f"scan_in[{index}]"
        end = f"scan_out[{index}]"
        if start not in self.netlist.inputs or end not in self.netlist.outputs:
            fail(f"netlist has no {start} or {end} port")
        net = start
        flops, latches, buffers = [], [], 0
        inversions = 0
        last = start
        while True:
            found = self.next_elements(net)
            if not found:
                fail(f"chain {index} is cut after {last}: net {net} reaches no SI, latch or scan_out")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                fail(f"chain {index} forks after {last}: net {net} reaches {names}")
            kind, name, steps, cells = found[0]
            inversions += steps
            buffers += len(cells)
            if kind == "port":
                if name != end:
                    fail(f"chain {index} ends at {name}, not {end}")
                return flops, latches, buffers, inversions % 2
            cell, pins = self.netlist.instances[name]
            if kind == "flop":
                output = "QN" if "QN" in pins else "Q"
                inversions += output == "QN"
                flops.append(name)
            else:
                output = "Q"
                latches.append(name)
            net = self.wires.resolve((pins.get(output) or [None])[0])
            if net is None:
                fail(f"chain {index} is cut at {name}: its {output} is not connected")
            if len(flops) + len(latches) > len(self.netlist.instances):
                fail(f"chain {index} loops back on itself at {name}")
            last = name


def write_report(path, netlist_path, rows, totals):
    header = ("chain", "domain", "flops", "lockup latches", "scan_in", "scan_out", "scan_out against scan_in")
    table = [header] + rows
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = ["Woldgate-TAP scan chains", "========================", ""]
    lines.append(textwrap.fill(f"Each chain was traced in ``{os.path.basename(netlist_path)}`` from its ``scan_in`` "
                               "port through every SI and QN to its ``scan_out`` port. The domain is the clock port "
                               "that the flops' clock pins reach through the clock tree.", 110))
    lines += ["", rule, " ".join(str(value).ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    lines.append(textwrap.fill(f"The chains hold {totals['chained']} of the netlist's {totals['flops']} scan flops "
                               f"and {totals['latches']} lockup latches, with {totals['buffers']} buffers and "
                               "inverters between them. A chain whose output is inverted passes an odd number of "
                               "inversions, so the tester expects the complement of the bits it shifts in.", 110))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", help="write the chain list as an RST table")
    parser.add_argument("--chains", type=int, default=12)
    options = parser.parse_args()
    if not os.path.isfile(options.netlist):
        fail(f"no netlist at {options.netlist}")

    # Read the netlist and the kit's pin directions
    started = time.time()
    print(f"scan chains: reading {options.netlist}", flush=True)
    try:
        netlist = Netlist(options.netlist)
    except Unparsed as error:
        fail(f"{options.netlist}: {error}")
    wires = Connectivity(netlist, pin_directions())
    scan_flops = {name for name, (cell, _) in netlist.instances.items() if role(cell) == "scan_flop"}
    print(f"scan chains: {len(netlist.instances)} instances, {len(scan_flops)} scan flops, "
          f"read in {time.time() - started:.0f} s", flush=True)

    # Trace every chain
    tracer = Tracer(netlist, wires)
    rows = []
    seen = set()
    totals = {"chained": 0, "latches": 0, "buffers": 0}
    for index in range(options.chains):
        flops, latches, buffers, inverted = tracer.trace(index)
        if not flops:
            fail(f"chain {index} holds no scan flop")
        repeated = seen.intersection(flops)
        if repeated:
            fail(f"chain {index} shares {len(repeated)} flops with another chain, {sorted(repeated)[0]} first")
        seen.update(flops)
        domains = {}
        for flop in flops:
            domain = tracer.clock_domain(flop)
            domains[domain] = domains.get(domain, 0) + 1
        domain = " ".join(sorted(domains)) if len(domains) > 1 else next(iter(domains))
        if len(domains) > 1:
            print(f"chain {index}: crosses domains " + ", ".join(f"{name} {count}" for name, count in
                                                                 sorted(domains.items())), flush=True)
        polarity = "inverted" if inverted else "as shifted in"
        print(f"chain {index:2}: {domain:9} {len(flops):5} flops, {len(latches)} lockup latches, "
              f"scan_in[{index}] to scan_out[{index}], {polarity}", flush=True)
        rows.append((index, domain, len(flops), len(latches), f"scan_in[{index}]", f"scan_out[{index}]", polarity))
        totals["chained"] += len(flops)
        totals["latches"] += len(latches)
        totals["buffers"] += buffers
    totals["flops"] = len(scan_flops)
    totals["off"] = len(scan_flops - seen)
    for flop in sorted(scan_flops - seen)[:10]:
        print(f"off the chains: {flop}", flush=True)
    if options.out:
        write_report(options.out, options.netlist, rows, totals)
        print(f"scan chains: wrote {options.out}", flush=True)
    if totals["off"]:
        fail(f"{totals['off']} scan flops are on no chain")
    print(f"PASS: {options.chains} scan chains, {totals['chained']} scan flops", flush=True)


if __name__ == "__main__":
    main()
