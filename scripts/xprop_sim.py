"""Four-state reset simulation of the top level."""

import argparse
import os
import re
import time

from sim_files import ROOT, fail, kit_models, macro_models, rtl_files, simulate, write_sim_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command, run as SIM TOP FILELIST LOG")
    parser.add_argument("--netlist", help="simulate this netlist in place of the RTL")
    parser.add_argument("--replace", action="append", default=[], help="an RTL file to use in place of its namesake")
    options = parser.parse_args()

    start = time.time()
    os.makedirs(options.work, exist_ok=True)
    bench = os.path.join(ROOT, "tests", "xprop", "xprop_tb.sv")

    # Collect the sources
    if options.netlist:
        print(f"netlist {options.netlist}", flush=True)
        sim_netlist = os.path.join(options.work, "netlist.v")
        write_sim_netlist(options.netlist, sim_netlist)
        files = kit_models() + macro_models() + [sim_netlist, bench]
    else:
        files = rtl_files(options.replace) + macro_models() + [bench]
        for path in options.replace:
            print(f"RTL with {path} in place of rtl/{os.path.basename(path)}", flush=True)

    # Reset and watch the outputs
    print("simulating reset", flush=True)
    returncode, log, lines = simulate(options.sim, "xprop_tb", files, [], options.work)
    for line in lines:
        if "released" in line or line.startswith(("checked", "XPROP")) or re.match(r"^\d+.*: ", line) or "rror" in line:
            print(line, flush=True)
    summary = [line for line in lines if line.startswith("checked ")]
    if not summary:
        fail(f"the simulation gave no result (exit {returncode}), see {log}")
    if returncode != 0 or "XPROP PASS" not in lines:
        fail(f"control outputs unknown after reset, see {log}")
    print(f"PASS: {summary[0]}, {time.time() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
