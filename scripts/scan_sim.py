"""Scan shift simulation of a netlist."""

import argparse
import os
import re
import time

from sim_files import ROOT, fail, kit_models, macro_models, simulate, write_sim_netlist

CHAINS = 12
STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "rd_out"}


def kind(cell):
    base = cell.split("_ASAP7")[0]
    if re.match(r"^(BUF|HB)", base):
        return "buffer"
    if re.match(r"^(INV|CKINV)", base):
        return "inverter"
    if re.match(r"^SDF[HL]x", base):
        return "scan_flop"
    return "other"


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text.split(";")
        for statement in body:
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                self.add_ports(words[0], words[1])
                continue
            if words[0] in ("module", "wire", "endmodule", "assign"):
                if words[0] == "assign":
                    fail(f"assign statement in netlist not handled: {statement.strip()[:80]}")
                continue
            match = STATEMENT.match(statement)
            if not match:
                continue
            cell, name, pins = match.groups()
            connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
            self.cells[name] = (cell, connections)
            for pin, net in connections.items():
                if pin in OUTPUTS and net:
                    self.driver[net] = (name, pin)

    def add_ports(self, direction, text):
        text = text.strip()
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", text)
        ports = self.inputs if direction == "input" else self.outputs
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{name}[{bit}]")
        else:
            ports.add(text)


def trace_back(netlist, index):
    """Walk from scan_out[index] back to a scan_in port."""
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    for _ in range(10 * len(netlist.cells) + 10):
        if net in netlist.inputs:
            return flops[::-1], inversions, net, None
        if net not in netlist.driver:
            return flops[::-1], inversions, None, f"net {net} has no driver"
        name, pin = netlist.driver[net]
        cell, connections = netlist.cells[name]
        role = kind(cell)
        if role == "buffer":
            net = connections.get("A", "")
        elif role == "inverter":
            inversions += 1
            net = connections.get("A", "")
        elif role == "scan_flop" and pin in ("QN", "Q"):
            flops.append(name)
            inversions += pin == "QN"
            net = connections.get("SI", "")
        else:
            return flops[::-1], inversions, None, f"net {net} is driven by {cell} {name}"
    return flops[::-1], inversions, None, "loop in chain"


def trace_forward(netlist, index):
    """Count the flops reached from scan_in[index] before the chain stops."""
    loads = {}
    for name, (cell, connections) in netlist.cells.items():
        role = kind(cell)
        if role in ("buffer", "inverter"):
            loads.setdefault(connections.get("A", ""), []).append(name)
        elif role == "scan_flop":
            loads.setdefault(connections.get("SI", ""), []).append(name)
    net = f"scan_in[{index}]"
    count = 0
    last = None
    seen = set()
    while net and net not in seen:
        seen.add(net)
        frontier = [net]
        next_net = None
        while frontier and next_net is None:
            current = frontier.pop()
            for name in loads.get(current, []):
                cell, connections = netlist.cells[name]
                if kind(cell) == "scan_flop":
                    next_net = connections.get("QN") or connections.get("Q")
                    last = name
                    count += 1
                    break
                frontier.append(connections.get("Y", ""))
        net = next_net
    return count, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, run as SIM TOP FILELIST LOG")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args()

    start = time.time()
    if not os.path.isfile(options.netlist):
        fail(f"no netlist at {options.netlist}")
    cell_models = kit_models()
    os.makedirs(options.work, exist_ok=True)

    # Find the chains
    print(f"reading {options.netlist}", flush=True)
    netlist = Netlist(options.netlist)
    if not netlist.cells:
        fail(f"no instances found in {options.netlist}")
    flop_count = sum(kind(cell) == "scan_flop" for cell, _ in netlist.cells.values())
    print(f"{len(netlist.cells)} instances, {flop_count} scan flops", flush=True)
    chains = []
    broken = 0
    for index in range(CHAINS):
        if f"scan_out[{index}]" not in netlist.outputs or f"scan_in[{index}]" not in netlist.inputs:
            fail(f"netlist has no scan_in[{index}] or scan_out[{index}] port")
        flops, inversions, start_port, problem = trace_back(netlist, index)
        if problem or start_port != f"scan_in[{index}]":
            reached, last = trace_forward(netlist, index)
            problem = problem or f"starts at {start_port}"
            print(f"chain {index}: BROKEN, {problem}; {reached} flops from scan_in (last {last}), "
                  f"{len(flops)} flops back from scan_out", flush=True)
            broken += 1
            length = reached + len(flops)
        else:
            length = len(flops)
            print(f"chain {index}: {length} flops, {'inverting' if inversions % 2 else 'non-inverting'}",
                  flush=True)
        chains.append((index, length, inversions % 2, flops))
    chained = sum(len(chain[3]) for chain in chains)
    distinct = len({flop for chain in chains for flop in chain[3]})
    if distinct != chained:
        print(f"FAIL: {chained - distinct} flops lie on more than one chain", flush=True)
        broken += 1
    if not broken and chained != flop_count:
        print(f"FAIL: {flop_count - chained} scan flops are on no chain", flush=True)
        broken += 1

    with open(os.path.join(options.work, "chains.txt"), "w") as handle:
        for index, length, parity, flops in chains:
            handle.write(f"chain {index} length {length} parity {parity}\n")
            handle.writelines(f"  {flop}\n" for flop in flops)

    # Shift through every chain
    sim_netlist = os.path.join(options.work, "netlist.v")
    write_sim_netlist(options.netlist, sim_netlist)
    files = cell_models + macro_models() + [sim_netlist, os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")]
    plusargs = [f"+seed={options.seed}"]
    for index, length, parity, _ in chains:
        plusargs += [f"+length{index}={length}", f"+parity{index}={parity}"]
    print(f"traced in {time.time() - start:.0f} s, simulating shift mode", flush=True)
    returncode, log, lines = simulate(options.sim, "scan_shift_tb", files, plusargs, options.work)
    for line in lines:
        if line.startswith(("chain", "SCAN")) or "rror" in line:
            print(line, flush=True)
    results = [line for line in lines if re.match(r"^chain \d+: length ", line)]
    passed = [line for line in results if line.endswith("ok")]
    if len(results) != CHAINS:
        fail(f"the simulation gave {len(results)} of {CHAINS} chain results (exit {returncode}), see {log}")
    if returncode != 0 or "SCAN SHIFT PASS" not in lines or len(passed) != CHAINS:
        fail(f"shift simulation failed ({len(passed)} of {CHAINS} chains ok, exit {returncode}), see {log}")
    if broken:
        fail(f"{broken} chain faults in the netlist")
    print(f"PASS: {CHAINS} chains shift, {chained} flops, {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
