#!/usr/bin/env python3
# Register cones of two netlists

import argparse
import bisect
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys
import tempfile

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CELL_PATTERN = re.compile(r"^(?P<function>[A-Z][A-Z0-9]*?)x\d+[A-Za-z0-9]*_ASAP7_75t_(?:L|R|SL)$")
REGISTER_PATTERN = re.compile(r"^(DFF|SDF|DHL|DLL)")
TRANSPARENT = {"BUF"}
TOKEN_PATTERN = re.compile(r"""
    (?P<space>\s+) | (?P<comment>//[^\n]*|/\*.*?\*/) | (?P<escaped>\\\S+) |
    (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+) | (?P<name>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<symbol>[(){}\[\],;.:=#])""", re.VERBOSE | re.DOTALL)


class ParseError(Exception):
    pass


class Netlist:
    """Flat gate netlist: cells, the driver of every net bit and the loads of each cell."""

    def __init__(self, path):
        self.path = path
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.aliases = {}
        self._read(path)

    # tokens with their offsets, so that an error names its line
    def _read(self, path):
        with open(path) as handle:
            text = handle.read()
        self.line_starts = [0] + [match.end() for match in re.finditer("\n", text)]
        self.tokens = []
        position = 0
        for match in TOKEN_PATTERN.finditer(text):
            if match.start() != position:
                self._fail(position, "unexpected text %r" % text[position:position + 20])
            position = match.end()
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:]
                kind = "name"
            self.tokens.append((kind, value, match.start()))
        if position != len(text):
            self._fail(position, "unexpected text %r" % text[position:position + 20])
        print("%s: %d lines, %d tokens" % (path, len(self.line_starts), len(self.tokens)), flush=True)
        self.index = 0
        self._parse()

    def _fail(self, offset, message):
        line = bisect.bisect_right(self.line_starts, offset)
        raise ParseError("%s:%d: %s" % (self.path, line, message))

    def _peek(self):
        if self.index >= len(self.tokens):
            raise ParseError("%s: unexpected end of file" % self.path)
        return self.tokens[self.index]

    def _take(self, expected=None):
        token = self._peek()
        if expected is not None and token[1] != expected:
            self._fail(token[2], "expected %r, found %r" % (expected, token[1]))
        self.index += 1
        return token

    # statements of the one module
    def _parse(self):
        self._take("module")
        self._take()
        if self._peek()[1] == "(":
            while self._take()[1] != ")":
                pass
        self._take(";")
        while True:
            kind, value, offset = self._peek()
            if value == "endmodule":
                self._take()
                break
            if value in ("input", "output", "inout", "wire"):
                self._declaration()
            elif value == "assign":
                self._assign()
            elif kind == "name":
                self._instance()
            else:
                self._fail(offset, "unexpected %r" % value)
        if self.index != len(self.tokens):
            self._fail(self.tokens[self.index][2], "text after endmodule")
        print("%s: %d cells, %d registers, %d driven net bits" % (
            self.path, len(self.cells), sum(cell["register"] for cell in self.cells.values()), len(self.driver)),
            flush=True)

    def _range(self):
        self._take("[")
        high = int(self._take()[1])
        self._take(":")
        low = int(self._take()[1])
        self._take("]")
        return high, low

    def _declaration(self):
        direction = self._take()[1]
        bits = None
        if self._peek()[1] == "[":
            bits = self._range()
        while True:
            name = self._take()[1]
            self.widths[name] = bits
            if direction in ("input", "output", "inout"):
                self.ports[name] = direction
                if direction == "input":
                    for bit in self._expand(name, bits):
                        self.driver[bit] = ("port", bit)
            if self._take()[1] == ";":
                break

    @staticmethod
    def _expand(name, bits):
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    # an expression as its bits, most significant first
    def _expression(self):
        kind, value, offset = self._take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self._expression())
                separator = self._take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    self._fail(offset, "bad concatenation")
        if kind == "number":
            return self._constant(value, offset)
        if kind != "name":
            self._fail(offset, "expected a net, found %r" % value)
        if self._peek()[1] == "[":
            self._take()
            high = int(self._take()[1])
            if self._peek()[1] == ":":
                self._take()
                low = int(self._take()[1])
                self._take("]")
                return self._expand(value, (high, low))
            self._take("]")
            return ["%s[%d]" % (value, high)]
        if value not in self.widths:
            self._fail(offset, "net %s is not declared" % value)
        return self._expand(value, self.widths[value])

    def _constant(self, text, offset):
        if "'" not in text:
            return ["const:%d" % bit for bit in bin(int(text))[2:]]
        size, rest = text.split("'")
        base = rest.lstrip("sS")[0].lower()
        digits = rest.lstrip("sS")[1:].replace("_", "")
        if any(character in "xXzZ" for character in digits):
            self._fail(offset, "constant %s is not 0 or 1" % text)
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        width = int(size) if size else 32
        return ["const:%d" % (value >> index & 1) for index in range(width - 1, -1, -1)]

    def _assign(self):
        self._take("assign")
        target = self._expression()
        self._take("=")
        source = self._expression()
        self._take(";")
        if len(target) != len(source):
            self._fail(self.tokens[self.index - 1][2], "assign of %d bits from %d" % (len(target), len(source)))
        for left, right in zip(target, source):
            self.aliases[left] = right
            self._drive(left, ("alias", right), self.tokens[self.index - 1][2])

    def _drive(self, bit, source, offset):
        if bit in self.driver:
            self._fail(offset, "net %s has two drivers" % bit)
        self.driver[bit] = source

    def _instance(self):
        _, cell_type, offset = self._take()
        if self._peek()[1] == "#":
            self._fail(offset, "parameters on instance of %s" % cell_type)
        name = self._take()[1]
        self._take("(")
        pins = {}
        while self._peek()[1] != ")":
            self._take(".")
            pin = self._take()[1]
            self._take("(")
            bits = [] if self._peek()[1] == ")" else self._expression()
            self._take(")")
            pins[pin] = bits
            if self._peek()[1] == ",":
                self._take()
        self._take(")")
        self._take(";")
        match = CELL_PATTERN.match(cell_type)
        macro = match is None
        function = cell_type if macro else match.group("function")
        if macro:
            outputs = {pin for pin in pins if pin.endswith("_out")}
        else:
            outputs = {pin for pin in pins if pin in OUTPUT_PINS}
            if not outputs and pins:
                self._fail(offset, "no known output pin on %s %s" % (cell_type, name))
        cell = {
            "type": cell_type, "function": function, "macro": macro,
            "register": not macro and bool(REGISTER_PATTERN.match(function)),
            "inputs": [], "outputs": {},
        }
        for pin in sorted(pins):
            bits = pins[pin]
            width = len(bits)
            for position, bit in enumerate(bits):
                label = pin if width == 1 else "%s[%d]" % (pin, width - 1 - position)
                if pin in outputs:
                    cell["outputs"][label] = bit
                    self._drive(bit, ("cell", name, label), offset)
                else:
                    cell["inputs"].append((label, bit))
        if name in self.cells:
            self._fail(offset, "instance %s appears twice" % name)
        self.cells[name] = cell


class Cones:
    """Structural hash of the cone behind every net bit, ignoring gate and net names."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, bit):
        source = self.netlist.driver.get(bit)
        if bit.startswith("const:"):
            return bit
        if source is None:
            return "undriven"
        if source[0] == "port":
            return "port:" + bit
        if source[0] == "cell":
            cell = self.netlist.cells[source[1]]
            if cell["register"] or cell["macro"]:
                return "%s:%s.%s" % ("register" if cell["register"] else "macro", source[1], source[2])
        return None

    def inputs_of(self, bit):
        """Nets that bit's value is made of, and the label of its node."""
        source = self.netlist.driver[bit]
        if source[0] == "alias":
            return [source[1]], None
        cell = self.netlist.cells[source[1]]
        if cell["function"] in TRANSPARENT:
            return [cell["inputs"][0][1]], None
        return [net for _, net in cell["inputs"]], "%s.%s" % (cell["function"], source[2])

    def hash(self, bit):
        # iterative, because cones run thousands of gates deep
        stack = [(bit, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            label = self.leaf(current)
            if label is not None:
                self.memo[current] = hashlib.sha1(label.encode()).hexdigest()[:16]
                continue
            inputs, node = self.inputs_of(current)
            if not expanded:
                if current in active:
                    raise ParseError("%s: combinational loop through net %s" % (self.netlist.path, current))
                active.add(current)
                stack.append((current, True))
                stack.extend((net, False) for net in inputs if net not in self.memo)
                continue
            active.discard(current)
            if node is None:
                self.memo[current] = self.memo[inputs[0]]
            else:
                text = node + "(" + ",".join(self.memo[net] for net in inputs) + ")"
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()[:16]
        return self.memo[bit]

    def register(self, name):
        cell = self.netlist.cells[name]
        return {pin: self.hash(net) for pin, net in cell["inputs"]}

    def show(self, bit, depth, indent, lines, pin):
        """Gates behind bit down to depth levels, each with the hash of its cone."""
        label = self.leaf(bit)
        prefix = "  " * indent + "%s = %s" % (pin, bit)
        if label is not None:
            lines.append("%s  <- %s" % (prefix, label))
            return
        source = self.netlist.driver[bit]
        if source[0] == "alias":
            lines.append("%s  <- assign" % prefix)
            self.show(source[1], depth, indent + 1, lines, "=")
            return
        cell = self.netlist.cells[source[1]]
        lines.append("%s  <- %s %s .%s  [%s]" % (prefix, cell["type"], source[1], source[2], self.hash(bit)))
        if depth <= 1:
            return
        for input_pin, net in cell["inputs"]:
            self.show(net, depth - 1, indent + 1, lines, input_pin)


def read_liberty(paths):
    """Output pin functions of every cell, as Python functions of a dict of pin values."""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = (re.match(r'\s*(cell|pin)\s*\(\s*"?([^")\s]+)', line)
                         or re.match(r'\s*(function)\s*:\s*"([^"]*)"', line))
                if not match:
                    continue
                kind, value = match.group(1), match.group(2).strip()
                if kind == "cell":
                    cell = value
                elif kind == "pin":
                    pin = value
                elif cell is not None and pin is not None:
                    functions.setdefault(cell, {})[pin] = compile_function(value, path)
        print("%s: %d cells with functions" % (path, len(functions)), flush=True)
    return functions


def compile_function(text, path):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+()]|\S", text)
    python = []
    previous = None
    for token in tokens:
        operand_start = token in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", token)
        if operand_start and previous is not None and (previous in (")", "0", "1") or re.match(r"[A-Za-z_]", previous)):
            python.append("&")
        if re.match(r"[A-Za-z_]", token):
            python.append("v[%r]" % token)
        elif token in ("0", "1"):
            python.append("0" if token == "0" else "-1")
        elif token in ("!", "*", "+", "(", ")"):
            python.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            raise ParseError("%s: function %r has operator %r" % (path, text, token))
        previous = token
    try:
        return eval("lambda v: " + " ".join(python))
    except SyntaxError:
        raise ParseError("%s: function %r does not parse" % (path, text))


class Values:
    """Cone values under random register, port and macro values that both netlists share."""

    def __init__(self, netlist, cones, functions, width):
        self.netlist = netlist
        self.cones = cones
        self.functions = functions
        self.mask = (1 << width) - 1
        self.width = width
        self.memo = {}

    def random_value(self, label):
        if label == "const:0" or label == "undriven":
            return 0
        if label == "const:1":
            return self.mask
        return random.Random(label).getrandbits(self.width)

    def node(self, bit):
        source = self.netlist.driver[bit]
        if source[0] == "alias":
            return self.memo[source[1]]
        cell = self.netlist.cells[source[1]]
        pins = {pin: self.memo[net] for pin, net in cell["inputs"]}
        if cell["function"] in TRANSPARENT:
            return pins[cell["inputs"][0][0]]
        if cell["function"] == "ICG":
            return pins["ENA"] | pins["SE"]
        table = self.functions.get(cell["type"])
        if table is None or source[2] not in table:
            raise ParseError("%s: no function for %s pin %s" % (self.netlist.path, cell["type"], source[2]))
        return table[source[2]](pins) & self.mask

    def value(self, bit):
        stack = [(bit, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            label = self.cones.leaf(current)
            if label is not None:
                self.memo[current] = self.random_value(label)
                continue
            inputs, _ = self.cones.inputs_of(current)
            if not expanded:
                stack.append((current, True))
                stack.extend((net, False) for net in inputs if net not in self.memo)
                continue
            self.memo[current] = self.node(current)
        return self.memo[bit]

    def enable(self, bit):
        # a clock net as the enable that it gives its registers
        source = self.netlist.driver.get(bit)
        if source is None or source[0] == "port":
            return self.mask
        if source[0] == "alias":
            return self.enable(source[1])
        cell = self.netlist.cells[source[1]]
        pins = dict(cell["inputs"])
        if cell["function"] == "ICG":
            return self.enable(pins["CLK"]) & (self.value(pins["ENA"]) | self.value(pins["SE"]))
        if cell["function"] in TRANSPARENT or cell["function"] == "INV":
            return self.enable(cell["inputs"][0][1])
        raise ParseError("%s: clock net %s comes from %s" % (self.netlist.path, bit, cell["type"]))

    def register(self, name):
        """Next state (enable ? D : Q) and the asynchronous pins of a register."""
        cell = self.netlist.cells[name]
        pins = dict(cell["inputs"])
        if "QN" in cell["outputs"]:
            stored = ~self.random_value("register:%s.QN" % name) & self.mask
        else:
            stored = self.random_value("register:%s.Q" % name)
        enable = self.enable(pins["CLK"])
        result = {"next": (enable & self.value(pins["D"])) | (~enable & stored & self.mask)}
        for pin in pins:
            if pin not in ("CLK", "D"):
                result[pin] = self.value(pins[pin])
        return result


class Miter:
    """Both netlists in one combinational BLIF, one output per register pin that XORs its two cones."""

    def __init__(self, functions):
        self.functions = functions
        self.lines = []
        self.inputs = {}
        self.count = 0
        self.tables = {}

    def fresh(self):
        self.count += 1
        return "n%d" % self.count

    def names(self, inputs, output, rows):
        self.lines.append(".names %s %s" % (" ".join(inputs), output))
        self.lines.extend(rows)

    def input(self, label):
        if label not in self.inputs:
            self.inputs[label] = "i%d" % len(self.inputs)
        return self.inputs[label]

    def table(self, cell_type, pin, input_pins):
        key = (cell_type, pin)
        if key not in self.tables:
            function = self.functions[cell_type][pin]
            rows = []
            for number in range(1 << len(input_pins)):
                values = {name: -(number >> (len(input_pins) - 1 - index) & 1) for index, name in enumerate(input_pins)}
                if function(values) & 1:
                    rows.append("".join(str(number >> (len(input_pins) - 1 - index) & 1)
                                        for index in range(len(input_pins))) + " 1")
            self.tables[key] = rows
        return self.tables[key]

    def add(self, netlist, cones, prefix):
        """Nets of one netlist as BLIF nodes named prefix plus a number."""
        ids = {}

        def net(bit):
            if bit not in ids:
                ids[bit] = "%s%d" % (prefix, len(ids))
            return ids[bit]

        for bit in list(netlist.driver) + [bit for cell in netlist.cells.values() for _, bit in cell["inputs"]]:
            if bit in ids:
                continue
            label = cones.leaf(bit)
            if label is None:
                continue
            if label == "const:1":
                self.names([], net(bit), [" 1"])
            elif label in ("const:0", "undriven"):
                self.names([], net(bit), [])
            else:
                self.names([self.input(label)], net(bit), ["1 1"])
        for bit, source in netlist.driver.items():
            if source[0] == "alias":
                self.names([net(source[1])], net(bit), ["1 1"])
        for name, cell in netlist.cells.items():
            if cell["register"] or cell["macro"]:
                continue
            pins = [pin for pin, _ in cell["inputs"]]
            nets = [net(bit) for _, bit in cell["inputs"]]
            for pin, bit in cell["outputs"].items():
                if cell["function"] in TRANSPARENT:
                    self.names(nets[:1], net(bit), ["1 1"])
                elif cell["function"] == "ICG":
                    self.names([nets[pins.index("ENA")], nets[pins.index("SE")]], net(bit), ["1- 1", "-1 1"])
                else:
                    if cell["type"] not in self.functions or pin not in self.functions[cell["type"]]:
                        raise ParseError("%s: no function for %s pin %s" % (netlist.path, cell["type"], pin))
                    self.names(nets, net(bit), self.table(cell["type"], pin, pins))
        return net

    def enable(self, netlist, net, bit):
        source = netlist.driver.get(bit)
        if source is None or source[0] == "port":
            output = self.fresh()
            self.names([], output, [" 1"])
            return output
        if source[0] == "alias":
            return self.enable(netlist, net, source[1])
        cell = netlist.cells[source[1]]
        pins = dict(cell["inputs"])
        if cell["function"] == "ICG":
            output = self.fresh()
            self.names([self.enable(netlist, net, pins["CLK"]), net(bit)], output, ["11 1"])
            return output
        if cell["function"] in TRANSPARENT or cell["function"] == "INV":
            return self.enable(netlist, net, cell["inputs"][0][1])
        raise ParseError("%s: clock net %s comes from %s" % (netlist.path, bit, cell["type"]))

    def register(self, netlist, net, name):
        """Next state (enable ? D : Q) and the other data pins of a register, as BLIF nets."""
        cell = netlist.cells[name]
        pins = dict(cell["inputs"])
        if "QN" in cell["outputs"]:
            stored, rows = self.input("register:%s.QN" % name), ["11- 1", "0-0 1"]
        else:
            stored, rows = self.input("register:%s.Q" % name), ["11- 1", "0-1 1"]
        result = {"next": self.fresh()}
        self.names([self.enable(netlist, net, pins["CLK"]), net(pins["D"]), stored], result["next"], rows)
        for pin in pins:
            if pin not in ("CLK", "D"):
                result[pin] = net(pins[pin])
        return result

    def write(self, path, pairs):
        outputs = []
        for index, (before, after) in enumerate(pairs):
            outputs.append("d%d" % index)
            self.names([before, after], outputs[-1], ["10 1", "01 1"])
        with open(path, "w") as handle:
            handle.write(".model miter\n.inputs %s\n.outputs %s\n" % (" ".join(self.inputs.values()), " ".join(outputs)))
            handle.write("\n".join(self.lines) + "\n.end\n")


def prove(base, copy, base_cones, copy_cones, functions, names, ports, folder, conflicts):
    """Registers and port bits among names and ports that the equivalence of their cones leaves unproven."""
    miter = Miter(functions)
    base_net = miter.add(base, base_cones, "b")
    copy_net = miter.add(copy, copy_cones, "c")
    pairs = []
    keys = []
    for name in names:
        before = miter.register(base, base_net, name)
        after = miter.register(copy, copy_net, name)
        for pin in sorted(set(before) | set(after)):
            if pin not in before or pin not in after:
                raise ParseError("register %s has pin %s in one netlist only" % (name, pin))
            pairs.append((before[pin], after[pin]))
            keys.append((name, pin))
    for bit in ports:
        pairs.append((base_net(bit), copy_net(bit)))
        keys.append((bit, "port"))
    source = folder + "/cone_miter.blif"
    result = folder + "/cone_miter_fraig.blif"
    miter.write(source, pairs)
    print("miter of %d register pins and port bits in %s, %d inputs" % (len(pairs), source, len(miter.inputs)),
          flush=True)

    # merge equal nodes, so that every proven output becomes constant 0
    command = ["yosys-abc", "-c", "read_blif %s; strash; &get -n; &fraig -x -C %d; &put; write_blif %s"
               % (source, conflicts, result)]
    run = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if run.returncode != 0 or not os.path.exists(result):
        raise ParseError("the equivalence run failed: %s" % (run.stdout + run.stderr)[-2000:])
    with open(result) as handle:
        text = handle.read().replace("\\\n", " ")
    constant = set()
    for block in re.finditer(r"^\.names (d\d+)\n((?: 0\n)?)(?=\.|$)", text, re.MULTILINE):
        constant.add(block.group(1))
    outputs = re.search(r"^\.outputs (.*)$", text, re.MULTILINE)
    if outputs is None or len(outputs.group(1).split()) != len(pairs):
        raise ParseError("%s does not list the %d outputs" % (result, len(pairs)))
    return [keys[index] for index in range(len(pairs)) if "d%d" % index not in constant]


def main():
    parser = argparse.ArgumentParser(description="Registers whose input cones differ between two netlists.")
    parser.add_argument("base")
    parser.add_argument("copy")
    parser.add_argument("--cones", help="file for the gate-level cones of the differing registers")
    parser.add_argument("--depth", type=int, default=4, help="gate levels shown in --cones")
    parser.add_argument("--liberty", nargs="+", help="cell libraries, to sort the differing cones by function")
    parser.add_argument("--patterns", type=int, default=256, help="random patterns for a counterexample")
    parser.add_argument("--work", help="folder for the miter files (default: a new temporary folder)")
    parser.add_argument("--conflicts", type=int, default=1000,
                        help="SAT conflicts per node when the cones are merged (1000 took half a minute here, "
                        "100000 did not end in 15)")
    arguments = parser.parse_args()

    # read both netlists
    try:
        base = Netlist(arguments.base)
        copy = Netlist(arguments.copy)
    except (OSError, ParseError) as error:
        print("FAIL: %s" % error)
        return 1
    base_cones = Cones(base)
    copy_cones = Cones(copy)

    # compare registers by instance name
    base_registers = {name for name, cell in base.cells.items() if cell["register"]}
    copy_registers = {name for name, cell in copy.cells.items() if cell["register"]}
    common = sorted(base_registers & copy_registers)
    differing = []
    try:
        for count, name in enumerate(common, 1):
            before = base_cones.register(name)
            after = copy_cones.register(name)
            pins = sorted(pin for pin in set(before) | set(after) if before.get(pin) != after.get(pin))
            if base.cells[name]["type"] != copy.cells[name]["type"]:
                pins.append("cell %s to %s" % (base.cells[name]["type"], copy.cells[name]["type"]))
            if pins:
                differing.append((name, pins))
            if count % 5000 == 0:
                print("compared %d of %d registers" % (count, len(common)), flush=True)

        # output ports by bit
        outputs = sorted(bit for name, direction in base.ports.items() if direction == "output"
                         for bit in Netlist._expand(name, base.widths[name]))
        ports = [bit for bit in outputs if bit not in copy.driver
                 or base_cones.hash(bit) != copy_cones.hash(bit)]
    except (KeyError, ParseError) as error:
        print("FAIL: %s" % error)
        return 1

    # report
    print("compared %d registers present in both" % len(common))
    print("registers whose cones differ: %d" % len(differing))
    for name, pins in differing:
        print("  %s: %s" % (name, ", ".join(pins)))
    for label, names in (("base", base_registers - copy_registers), ("copy", copy_registers - base_registers)):
        print("registers only in the %s netlist: %d" % (label, len(names)))
        for name in sorted(names):
            print("  %s" % name)
    print("output port bits whose cones differ: %d" % len(ports))
    for bit in ports:
        print("  %s" % bit)

    # prove the differing cones equal where they are, and simulate the rest
    shown = differing
    shown_ports = ports
    if arguments.liberty:
        try:
            functions = read_liberty(arguments.liberty)
            work = arguments.work or tempfile.mkdtemp(prefix="cone_diff.")
            os.makedirs(work, exist_ok=True)
            unproven = prove(base, copy, base_cones, copy_cones, functions, [name for name, _ in differing], ports,
                             work, arguments.conflicts)
            base_values = Values(base, base_cones, functions, arguments.patterns)
            copy_values = Values(copy, copy_cones, functions, arguments.patterns)
            verdicts = {}
            for name, pin in unproven:
                if pin == "port":
                    same = base_values.value(name) == copy_values.value(name)
                else:
                    same = base_values.register(name).get(pin) == copy_values.register(name).get(pin)
                verdicts.setdefault(name, []).append("%s %s" % (pin, "not proven" if same else "differs"))
        except (OSError, KeyError, ParseError) as error:
            print("FAIL: %s" % error)
            return 1
        shown = [(name, pins + verdicts[name]) for name, pins in differing if name in verdicts]
        shown_ports = [bit for bit in ports if bit in verdicts]
        print("registers whose cones are not proven equal: %d (the other %d differ in structure alone)"
              % (len(shown), len(differing) - len(shown)))
        for name, pins in shown:
            print("  %s: %s" % (name, ", ".join(pins)))
        print("output port bits whose cones are not proven equal: %d" % len(shown_ports))
        for bit in shown_ports:
            print("  %s: %s" % (bit, ", ".join(verdicts[bit])))
        print("'differs' has a counterexample among %d random patterns, 'not proven' has none" % arguments.patterns)

    # cones of the differing registers and ports
    if arguments.cones:
        lines = []
        for name, pins in shown:
            lines.append("register %s (%s)" % (name, ", ".join(pins)))
            for label, netlist, cones in (("base", base, base_cones), ("copy", copy, copy_cones)):
                lines.append("  %s, %s" % (label, netlist.cells[name]["type"]))
                for pin, net in netlist.cells[name]["inputs"]:
                    if pin in pins or any(pin + " " in verdict for verdict in pins):
                        cones.show(net, arguments.depth, 2, lines, pin)
            lines.append("")
        for bit in shown_ports:
            lines.append("output %s" % bit)
            for label, cones in (("base", base_cones), ("copy", copy_cones)):
                lines.append("  %s" % label)
                cones.show(bit, arguments.depth, 2, lines, "port")
            lines.append("")
        with open(arguments.cones, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("cones to depth %d in %s" % (arguments.depth, arguments.cones))
    return 0


if __name__ == "__main__":
    sys.exit(main())
