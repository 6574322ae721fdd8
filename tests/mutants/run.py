#!/usr/bin/env python3
"""Apply the survivors of the mutant check to a copy of the RTL and run the unit test meant to catch each."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# unit tests: command, with RTL and BUILD filled in, and the lines that show a check failing
TESTS = {
    "stamp_counter": (["bash", "tests/unit/stamp_counter/run.sh"], r"^\s*FAIL cycle"),
    "front_end_flush": (["bash", "tests/unit/front_end_flush/run.sh"], r"^\s*FAIL cycle"),
    "link_follower": (["bash", "tests/unit/link_follower/run.sh"], r"^\s*FAIL S="),
    "rs_decoder": (["python3", "tests/unit/rs_decoder/run.py", "--rtl", "{rtl}", "--build", "{build}"],
                   r"^\s*MISMATCH:"),
    "follower_queues": (["bash", "tests/unit/follower_queues/run.sh"], r"^FAIL cycle|^FAILED"),
}

# Each survivor of runs mut2 and s7 as a change of the source, numbered as in the
# run that first drew it. The check made its change in one instance, and here it
# is made in the module, which the unit tests hold once.
MUTANTS = [
    {
        "number": 10,
        "where": "rs_corrector.sv:161",
        "what": "status bit 0 of the codeword in flight held at 1",
        "file": "rs_corrector.sv",
        "old": "      out_status <= run_status;\n",
        "new": "      out_status <= {run_status[3:1], 1'b1};\n",
        "test": "rs_decoder",
        "expect": "caught",
    },
    {
        "number": 18,
        "where": "ram_256x64.sv:17",
        "what": "video bank 0 clocked on the falling edge",
        "file": "record_queue.sv",
        "old": "          .clk        (clk),\n          .enable     (bank_write[b] || bank_read[b]),\n",
        "new": "          .clk        ((b == 0) ? !clk : clk),\n          .enable     (bank_write[b] || bank_read[b]),\n",
        "test": "follower_queues",
        "expect": "caught",
    },
    {
        "number": 23,
        "where": "stamp_counter.sv:13",
        "what": "bit 24 of the count held at 0",
        "file": "stamp_counter.sv",
        "old": "      count <= count + 32'd1;\n",
        "new": "      count <= (count + 32'd1) & ~32'h0100_0000;\n",
        "test": "stamp_counter",
        "expect": "caught",
    },
    {
        "number": 29,
        "where": "link_follower.sv:316",
        "what": "reset of delay line stage 3 written to stage 1",
        "file": "link_follower.sv",
        "old": "        delay_valid[i] <= 1'b0;\n",
        "new": "        delay_valid[(i == 3) ? 1 : i] <= 1'b0;\n",
        "test": "link_follower",
        "expect": "caught",
    },
    {
        "number": 93,
        "where": "link_follower.sv:196",
        "what": "record status loaded every cycle, not at the prepare step",
        "file": "link_follower.sv",
        "old": "      record_status <= dec_status;\n",
        "new": "",
        "append": "\n  always_ff @(posedge clk) begin\n    record_status <= dec_status;\n  end\n",
        "test": "link_follower",
        "expect": "caught",
    },
    {
        "number": 105,
        "where": "rs_corrector.sv:161",
        "what": "codeword stamp loaded on every cycle but a first beat",
        "file": "rs_corrector.sv",
        "old": "      out_cw_stamp <= run_stamp;\n",
        "new": "",
        "append": "\n  always_ff @(posedge clk) begin\n    if (!(beat_valid && beat_first)) begin\n"
                  "      out_cw_stamp <= run_stamp;\n    end\n  end\n",
        "test": "rs_decoder",
        "expect": "caught",
    },
    {
        "number": 107,
        "where": "lane_front_end.sv:228",
        "what": "body words not stopped while the buffer flushes",
        "file": "lane_front_end.sv",
        "old": "      open_next = 1'b0;\n      emit_body = 1'b0;\n    end\n  end\n",
        "new": "      open_next = 1'b0;\n    end\n  end\n",
        "test": "front_end_flush",
        "expect": "caught",
    },
    {
        "number": 109,
        "where": "link_follower.sv:279",
        "what": "a break before the decide step no longer ends the packet",
        "file": "link_follower.sv",
        "old": "        packet_active <= record_more && !broken;\n",
        "new": "        packet_active <= record_more;\n",
        "test": "link_follower",
        "expect": "caught",
    },
    {
        "number": 14,
        "where": "regfile_64x64.sv:33 (s7)",
        "what": "the codeword buffer's read clock gate held open",
        "file": "regfile_64x64.sv",
        "old": "    .enable    (read_enable),\n",
        "new": "    .enable    (1'b1),\n",
        "test": "rs_decoder",
        "expect": "caught",
    },
]


def copy_rtl(target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(os.path.join(ROOT, "rtl"), target)


def mutate(rtl, mutant):
    path = os.path.join(rtl, mutant["file"])
    with open(path) as handle:
        text = handle.read()
    if text.count(mutant["old"]) != 1:
        return False
    text = text.replace(mutant["old"], mutant["new"])
    if "append" in mutant:
        head, tail = text.rsplit("endmodule", 1)
        text = head.rstrip("\n") + "\n" + mutant["append"] + "\nendmodule" + tail
    with open(path, "w") as handle:
        handle.write(text)
    return True


def run_test(name, rtl, build):
    command, pattern = TESTS[name]
    command = [word.format(rtl=rtl, build=build) for word in command]
    environment = dict(os.environ, RTL_DIR=rtl, BUILD_DIR=build, BUILD=build, SIM_THREADS="1")
    os.makedirs(build, exist_ok=True)
    log = os.path.join(build, "test.log")
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        lines = handle.read().splitlines()
    failures = [line.strip() for line in lines if re.search(pattern, line)]
    return result.returncode, failures, log, time.time() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "h1", "mutants"))
    parser.add_argument("numbers", type=int, nargs="*", help="mutants to run (default: all)")
    options = parser.parse_args()
    chosen = [m for m in MUTANTS if not options.numbers or m["number"] in options.numbers]
    problems = 0

    # every test must pass on the RTL as it is
    base = os.path.join(options.build, "base", "rtl")
    copy_rtl(base)
    for name in sorted({m["test"] for m in chosen}):
        print(f"unchanged RTL: {name} ...", flush=True)
        code, failures, log, seconds = run_test(name, base, os.path.join(options.build, "base", name))
        if code == 0 and not failures:
            print(f"unchanged RTL: {name} passed in {seconds:.0f} s", flush=True)
        else:
            print(f"unchanged RTL: {name} FAILED (exit {code}), see {log}", flush=True)
            problems += 1

    # each mutant on its own copy
    results = []
    for mutant in chosen:
        folder = os.path.join(options.build, str(mutant["number"]))
        rtl = os.path.join(folder, "rtl")
        copy_rtl(rtl)
        label = f"mutant {mutant['number']} ({mutant['where']}, {mutant['what']})"
        if not mutate(rtl, mutant):
            print(f"{label}: the change does not apply to rtl/{mutant['file']}", flush=True)
            results.append((mutant, "not applied"))
            problems += 1
            continue
        print(f"{label}: running {mutant['test']} ...", flush=True)
        code, failures, log, seconds = run_test(mutant["test"], rtl, os.path.join(folder, mutant["test"]))
        if code != 0 and failures:
            verdict = "caught"
            print(f"  caught in {seconds:.0f} s: {failures[0]}", flush=True)
        elif code == 0:
            verdict = "missed"
            print(f"  missed, the test passed in {seconds:.0f} s", flush=True)
        else:
            verdict = "error"
            print(f"  the test failed without a failing check (exit {code}), see {log}", flush=True)
        if verdict != mutant["expect"]:
            problems += 1
        results.append((mutant, verdict))

    print("")
    print("mutant  test             result   expected")
    for mutant, verdict in results:
        print(f"{mutant['number']:<7} {mutant['test']:<16} {verdict:<8} {mutant['expect']}")
    caught = sum(1 for _, verdict in results if verdict == "caught")
    print(f"{caught} of {len(results)} caught; {problems} results differ from what is expected")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
