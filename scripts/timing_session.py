"""Run one OpenROAD timing session on the routed Woldgate-TAP layout."""

import glob
import os
import subprocess
import tempfile

CORNERS = {"slow": "SS", "fast": "FF"}
MACROS = ("fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64")


def platform_dir():
    path = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.path.isdir(path):
        raise SystemExit(f"FAIL: no kit at {path}")
    return path


def corner_libs(corner):
    lib_dir = os.path.join(platform_dir(), "lib", "NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{CORNERS[corner]}_nldm_*.lib*")))
            if not found:
                raise SystemExit(f"FAIL: no {group} {vt} library for {corner}")
            files.append(found[0])
    files += [os.path.join(lib_dir, f"{macro}.lib") for macro in MACROS]
    return files


def lefs():
    lef_dir = os.path.join(platform_dir(), "lef")
    names = ["asap7_tech_1x_201209.lef"] + [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    names += [f"{macro}.lef" for macro in MACROS]
    return [os.path.join(lef_dir, name) for name in names]


def run(build, corner, body, sdc="constraints/woldgate_tap_func.sdc"):
    """Load the final DEF and SPEF at one corner, run body, return its output."""
    final = os.path.join(build, "final")
    def_file = os.path.join(final, "woldgate_tap.def")
    spef_file = os.path.join(final, "woldgate_tap.spef")
    for path in (def_file, spef_file, sdc):
        if not os.path.exists(path):
            raise SystemExit(f"FAIL: missing {path}")
    lines = [f"read_lef {path}" for path in lefs()]
    lines += [f"read_liberty {path}" for path in corner_libs(corner)]
    lines += [
        f"read_def {def_file}",
        "set ::clock_tree_built 1",
        "set ::shift_enable_at_flops 1",
        f"read_sdc {sdc}",
        "set_propagated_clock [all_clocks]",
    ]
    lines += [f"read_spef {spef_file}", "puts SESSION-READY", body]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(lines) + "\n")
    print(f"timing session at {corner} on {def_file}", flush=True)
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "4", script.name],
                            capture_output=True, text=True)
    os.unlink(script.name)
    if result.returncode != 0 or "SESSION-READY" not in result.stdout:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit(f"FAIL: timing session at {corner} failed")
    return result.stdout.split("SESSION-READY", 1)[1]
