#!/usr/bin/env python3
"""Base netlist with some registers' input cones taken from another synthesis."""

import argparse
import fnmatch
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    print(f"merge cones: FAIL: {message}")
    sys.exit(1)


def plain(name):
    """A name without its escape, as a key."""
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: the text before the first cell, the cells and the drivers."""

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"can't read {path}: {error}")
        declarations = [match.end() for match in re.finditer(r"^\s*(?:input|output|inout|wire)\b[^;]*;", text, re.M)]
        first = INSTANCE.search(text, declarations[-1] if declarations else 0)
        if not first or "endmodule" not in text:
            fail(f"{path} holds no cells or no endmodule")
        self.head = text[:first.start()]
        self.cells = []
        self.index = {}
        self.driver = {}
        end = first.start()
        for match in INSTANCE.finditer(text, first.start()):
            between = text[end:match.start()]
            if between.strip():
                fail(f"{path}: text that is no cell near offset {end}: {between.strip()[:60]}")
            master, name, body = match.groups()
            pins = PIN.findall(body)
            if not pins and body.strip():
                fail(f"{path}: pins of {name} not understood")
            cell = {"master": master, "name": name, "pins": dict(pins), "order": [pin for pin, _ in pins]}
            self.index[plain(name)] = len(self.cells)
            self.cells.append(cell)
            for pin, net in pins:
                if pin in OUTPUT_PINS and net:
                    self.driver[net] = (len(self.cells) - 1, pin)
            end = match.end()
        tail = text[end:].strip()
        if tail != "endmodule":
            fail(f"{path}: text after the last cell is not endmodule: {tail[:60]}")
        self.wires = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\S+?)\s*;", self.head, re.M))
        print(f"merge cones: {path}: {len(self.cells)} cells, {len(self.driver)} driven nets")

    def cone(self, net, boundary):
        """Gates behind a net back to registers, macros and ports; fills boundary with the nets met there."""
        gates = []
        seen = set()
        stack = [net]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit not in self.driver:
                boundary.add(bit)
                continue
            index, pin = self.driver[bit]
            cell = self.cells[index]
            if REGISTER.match(cell["master"]) or not cell["master"].endswith(("_L", "_R", "_SL")):
                boundary.add(bit)
                continue
            gates.append(index)
            for other_pin, other in cell["pins"].items():
                if other_pin not in OUTPUT_PINS and other:
                    stack.append(other)
        return gates


def renamed(name, prefix):
    if name.startswith("\\"):
        return "\\" + prefix + name[1:]
    return prefix + name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="the base's synthesized netlist")
    parser.add_argument("copy", help="the changed copy's synthesized netlist")
    parser.add_argument("--registers", action="append", required=True,
                        help="registers whose D cone comes from the copy (a pattern with *, repeatable)")
    parser.add_argument("--prefix", default="merged_", help="prefix of the copied cells and nets")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    base = Netlist(options.base)
    copy = Netlist(options.copy)

    # Find the registers in both netlists
    names = sorted(name for name in copy.index if REGISTER.match(copy.cells[copy.index[name]]["master"])
                   and any(fnmatch.fnmatchcase(name, pattern) for pattern in options.registers))
    if not names:
        fail(f"no register of the copy matches {options.registers}")
    missing = [name for name in names if name not in base.index]
    if missing:
        fail(f"{len(missing)} registers of the copy are not in the base, e.g. {missing[:3]}")
    print(f"merge cones: {len(names)} registers take their input cone from the copy")

    # Gather the copy's cones
    boundary = set()
    gates = set()
    for name in names:
        cell = copy.cells[copy.index[name]]
        if "D" not in cell["pins"]:
            fail(f"{name} has no D pin")
        gates.update(copy.cone(cell["pins"]["D"], boundary))

    # Map each net where the cones start to the base's net
    mapped = {}
    for net in boundary:
        if net not in copy.driver:
            if net not in base.driver and (net in base.wires or re.match(r"^[A-Za-z_]", net)):
                mapped[net] = net
                continue
            fail(f"net {net} is driven in the base but not in the copy")
        index, pin = copy.driver[net]
        source = copy.cells[index]
        key = plain(source["name"])
        if key not in base.index:
            fail(f"{source['name']}, which drives {net} in the copy, is not in the base")
        other = base.cells[base.index[key]]
        if other["master"].split("_ASAP7")[0].rstrip("0123456789x") != source["master"].split("_ASAP7")[0].rstrip("0123456789x"):
            fail(f"{source['name']} is {source['master']} in the copy and {other['master']} in the base")
        if pin not in other["pins"] or not other["pins"][pin]:
            fail(f"{source['name']}/{pin} is not connected in the base")
        mapped[net] = other["pins"][pin]
    print(f"merge cones: {len(gates)} gates of the copy, {len(boundary)} nets where the cones start")

    # Write the copied gates with their own names and nets
    new_nets = set()
    lines = []
    for index in sorted(gates):
        cell = copy.cells[index]
        pins = []
        for pin in cell["order"]:
            net = cell["pins"][pin]
            if net in mapped:
                net = mapped[net]
            elif net:
                net = renamed(net, options.prefix)
                new_nets.add(net)
            pins.append(f"    .{pin}({net})")
        lines.append(f"  {cell['master']} {renamed(cell['name'], options.prefix)} (\n" + ",\n".join(pins) + "\n  );")

    # Point each register's D at its new cone
    moved = 0
    for name in names:
        net = copy.cells[copy.index[name]]["pins"]["D"]
        target = mapped[net] if net in mapped else renamed(net, options.prefix)
        cell = base.cells[base.index[name]]
        if cell["pins"]["D"] != target:
            cell["pins"]["D"] = target
            moved += 1

    # Write the merged netlist
    with open(options.output, "w") as out:
        head = base.head.rstrip()
        out.write(head + "\n")
        for net in sorted(new_nets):
            out.write(f"  wire {net} ;\n")
        for cell in base.cells:
            pins = ",\n".join(f"    .{pin}({cell['pins'][pin]})" for pin in cell["order"])
            out.write(f"  {cell['master']} {cell['name']} (\n{pins}\n  );\n")
        out.write("\n".join(lines) + "\nendmodule\n")
    print(f"merge cones: wrote {options.output}: {len(base.cells)} cells of the base, {len(gates)} of the copy, "
          f"{moved} D pins moved, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
