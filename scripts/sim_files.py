"""Source lists for the project's simulations."""

import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|DECAP|TAPCELL)")


def fail(message):
    print(f"FAIL: {message}", flush=True)
    sys.exit(1)


def kit_models():
    """The kit's cell models, RVT only."""
    folder = os.path.join(os.environ.get("PLATFORM_DIR", ""), "verilog", "stdcell")
    models = []
    if os.path.isdir(folder):
        models = sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.startswith("asap7sc7p5t_"))
    if not models:
        fail(f"no cell models under {folder} (is PLATFORM_DIR set?)")
    return models


def macro_models():
    folder = os.path.join(ROOT, "models")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".sv"))


def rtl_files(replacements=()):
    """The RTL, packages first, with files of the same name swapped in."""
    folder = os.path.join(ROOT, "rtl")
    names = sorted(name for name in os.listdir(folder) if name.endswith(".sv"))
    names = [name for name in names if name.endswith("_pkg.sv")] + [name for name in names if not name.endswith("_pkg.sv")]
    swap = {os.path.basename(path): os.path.abspath(path) for path in replacements}
    unknown = set(swap) - set(names)
    if unknown:
        fail(f"no RTL file named {', '.join(sorted(unknown))} to replace")
    return [swap.get(name, os.path.join(folder, name)) for name in names]


def write_sim_netlist(source, target):
    """Copy a netlist with every cell on the kit's RVT models and no physical cells."""
    # The kit ships models of its RVT cells only, and the other thresholds
    # have the same logic.
    if not os.path.isfile(source):
        fail(f"no netlist at {source}")
    with open(source) as handle:
        statements = handle.read().split(";")
    keep = []
    for statement in statements:
        words = statement.split(None, 1)
        if words and PHYSICAL.match(words[0]):
            continue
        keep.append(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", statement))
    with open(target, "w") as handle:
        handle.write(";".join(keep))


def simulate(command, top, files, plusargs, work):
    """Run the simulator and return the lines of its log."""
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as handle:
        handle.writelines(f"{name}\n" for name in files)
        handle.writelines(f"{arg}\n" for arg in plusargs)
    log = os.path.join(work, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    result = subprocess.run(shlex.split(command) + [top, filelist, log])
    if not os.path.exists(log):
        fail(f"the simulator wrote no log ({command})")
    with open(log) as handle:
        return result.returncode, log, handle.read().splitlines()
