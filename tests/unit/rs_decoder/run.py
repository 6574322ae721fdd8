#!/usr/bin/env python3
"""RS decoder unit test: builds the bench, plays frames with injected errors, checks the output."""

import argparse
import os
import random
import subprocess
import sys
import time

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rs_decoder_tb.sv")
SOURCES = [
    "rtl/woldgate_pkg.sv",
    "rtl/gf256_pkg.sv",
    "rtl/rs_gearbox.sv",
    "rtl/rs_syndromes.sv",
    "rtl/key_equation_solver.sv",
    "rtl/chien_forney.sv",
    "rtl/rs_corrector.sv",
    "rtl/rs_decoder.sv",
    "rtl/regfile_64x64.sv",
    "rtl/clock_gate.sv",
    "models/clock_gate_cell.sv",
    "models/fakeregfile_64x64.sv",
]

KIND_WORD = 0
KIND_LINK_DOWN = 1
KIND_END = 15

# GF(2^8) tables, polynomial 0x11D
EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= 0x11D
for power in range(255, 512):
    EXP[power] = EXP[power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_pow(exponent):
    return EXP[exponent % 255]


def gf_inv(a):
    return 0 if a == 0 else EXP[255 - LOG[a]]


def make_generator():
    generator = [1]
    for root in range(16):
        factor = gf_pow(root)
        product = [0] * (len(generator) + 1)
        for index, coefficient in enumerate(generator):
            product[index] ^= coefficient
            product[index + 1] ^= gf_mul(coefficient, factor)
        generator = product
    return generator


GENERATOR = make_generator()


def encode(data):
    """Systematic RS(255,239): byte 0 is the coefficient of x^254, parity last."""
    work = list(data) + [0] * 16
    for index in range(239):
        factor = work[index]
        if factor:
            for offset in range(1, 17):
                work[index + offset] ^= gf_mul(GENERATOR[offset], factor)
    return list(data) + work[239:]


def syndromes(codeword):
    result = []
    for root in range(16):
        total = 0
        for byte in codeword:
            total = gf_mul(total, gf_pow(root)) ^ byte
        result.append(total)
    return result


def decode(received):
    """Same algorithm as the hardware: RiBM, Chien search, Forney with x^16 on the evaluator."""
    t = 8
    delta = [0] * (3 * t + 2)
    for index, value in enumerate(syndromes(received)):
        delta[index] = value
    delta[3 * t] = 1
    theta = delta[:3 * t + 1]
    gamma = 1
    order = 0
    for _ in range(2 * t):
        updated = [gf_mul(gamma, delta[i + 1]) ^ gf_mul(delta[0], theta[i]) for i in range(3 * t + 1)] + [0]
        if delta[0] != 0 and order >= 0:
            theta = [delta[i + 1] for i in range(3 * t + 1)]
            gamma = delta[0]
            order = -order - 1
        else:
            order += 1
        delta = updated
    locator = delta[t:2 * t + 1]
    evaluator = delta[0:t]
    degree = max([j for j in range(t + 1) if locator[j]] + [0])
    corrected = list(received)
    roots = 0
    for position in range(255):
        point = position + 1
        even = 0
        odd = 0
        for j, coefficient in enumerate(locator):
            term = gf_mul(coefficient, gf_pow(point * j))
            if j % 2:
                odd ^= term
            else:
                even ^= term
        if even == odd:
            roots += 1
            numerator = 0
            for k, coefficient in enumerate(evaluator):
                numerator ^= gf_mul(coefficient, gf_pow(point * (k + 16)))
            corrected[position] ^= gf_mul(numerator, gf_inv(odd))
    return corrected, roots != degree, min(roots, 8)


def pack_word(data_bytes, stamp=0, cw_start=0, cw_index=0, frame_first=0, status=0, cut=0):
    data = 0
    for byte in data_bytes:
        data = (data << 8) | byte
    word = data
    word = (word << 16) | stamp
    word = (word << 1) | cw_start
    word = (word << 3) | cw_index
    word = (word << 1) | frame_first
    word = (word << 4) | status
    word = (word << 1) | cut
    return word


class Scenario:
    """Builds the entry list and what the decoder must produce from it."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.entries = []
        self.word_count = 0
        self.codewords = []
        self.events = []
        self.burst_from_word = None
        self.error_plan = []

    def next_error_count(self):
        if not self.error_plan:
            self.error_plan = list(range(9)) * 2 + [9, 10, 12, 16, 24]
            self.random.shuffle(self.error_plan)
        return self.error_plan.pop()

    def gap(self, burst):
        if burst:
            return 0
        return self.random.choice([4, 5, 5, 5, 5, 5, 5, 5, 5, 6])

    def add_word(self, gap, word):
        self.entries.append((gap << 112) | (KIND_WORD << 108) | word)
        ordinal = self.word_count
        self.word_count += 1
        return ordinal

    def add_link_down(self, gap):
        self.entries.append((gap << 112) | (KIND_LINK_DOWN << 108))
        self.events.append(("break", len(self.completed())))

    def completed(self):
        return [codeword for codeword in self.codewords if codeword["complete"]]

    def frame(self, words=255, burst=False, first_gap=None):
        body = []
        frame_codewords = []
        for index in range(8):
            data = [self.random.randrange(256) for _ in range(239)]
            clean = encode(data)
            received = list(clean)
            errors = self.next_error_count()
            positions = self.random.sample(range(255), errors)
            if errors and self.random.random() < 0.3:
                positions[0] = self.random.choice([0, 238, 239, 254])
                positions = list(set(positions))
                errors = len(positions)
            for position in positions:
                received[position] ^= self.random.randrange(1, 256)
            codeword = {
                "index": index,
                "clean": clean,
                "received": received,
                "errors": errors,
                "stamp": self.random.randrange(1 << 16),
                "status": self.random.randrange(16),
                "complete": False,
                "start_word": None,
                "end_word": None,
            }
            frame_codewords.append(codeword)
            body.extend(received)

        starts = {1 + (255 * index) // 8: index for index in range(8)}
        for word_number in range(1, words + 1):
            chunk = body[8 * (word_number - 1):8 * word_number]
            fields = {}
            if word_number in starts:
                codeword = frame_codewords[starts[word_number]]
                fields = dict(stamp=codeword["stamp"], cw_start=1, cw_index=codeword["index"],
                              frame_first=int(word_number == 1), status=codeword["status"])
            gap = self.gap(burst)
            if word_number == 1 and first_gap is not None:
                gap = first_gap
            ordinal = self.add_word(gap, pack_word(chunk, **fields))
            if word_number in starts:
                frame_codewords[starts[word_number]]["start_word"] = ordinal
            for codeword in frame_codewords:
                last_byte = 255 * codeword["index"] + 254
                if last_byte // 8 == word_number - 1:
                    codeword["end_word"] = ordinal
                    codeword["complete"] = True
                    self.codewords.append(codeword)
                    self.events.append(("codeword", codeword))
        partial = any(codeword["start_word"] is not None and not codeword["complete"] for codeword in frame_codewords)
        return partial

    def cut(self):
        self.add_word(self.gap(False), pack_word([0] * 8, cut=1, status=self.random.randrange(16)))
        self.events.append(("break", len(self.completed())))

    def restart_break(self):
        self.events.append(("break", len(self.completed())))

    def end(self):
        self.entries.append(KIND_END << 108)


def build_scenario(seed):
    scenario = Scenario(seed)
    for _ in range(4):
        scenario.frame(first_gap=11)
    scenario.frame(words=100, first_gap=11)
    scenario.cut()
    scenario.frame(first_gap=300)
    scenario.frame(words=150, first_gap=11)
    scenario.add_link_down(6)
    scenario.frame(first_gap=300)
    scenario.frame(words=60, first_gap=11)
    scenario.restart_break()
    scenario.frame(first_gap=11)
    scenario.burst_from_word = scenario.word_count
    scenario.frame(first_gap=300, burst=True)
    scenario.frame(first_gap=0, burst=True)
    scenario.end()
    return scenario


def parse_log(path):
    accepts = []
    stalls = []
    beats = []
    dones = []
    breaks = []
    changes = []
    gating = None
    finished = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "A":
                accepts.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "S":
                stalls.append(int(fields[1]))
            elif fields[0] == "O":
                beats.append({
                    "edge": int(fields[1]), "first": int(fields[2]), "last": int(fields[3]),
                    "count": int(fields[4]), "data": fields[5], "index": int(fields[6]),
                    "stamp": int(fields[7], 16), "status": int(fields[8], 16),
                })
            elif fields[0] == "D":
                dones.append((int(fields[1]), int(fields[2]), int(fields[3])))
            elif fields[0] == "B":
                breaks.append(int(fields[1]))
            elif fields[0] == "F":
                changes.append((int(fields[1]), int(fields[2])))
            elif fields[0] == "G":
                gating = tuple(int(field) for field in fields[1:5])
            elif fields[0] == "E":
                finished = True
    return accepts, stalls, beats, dones, breaks, changes, gating, finished


def check(symbols, scenario, log_path):
    latency = 26 if symbols == 2 else 25
    data_beats = 238 // symbols + 1
    last_count = 239 - symbols * (data_beats - 1)
    failures = []

    def fail(message):
        if len(failures) < 20:
            print("    MISMATCH: " + message)
        failures.append(message)

    accepts, stalls, beats, dones, breaks, changes, gating, finished = parse_log(log_path)
    if not finished:
        fail("simulation did not reach its end")

    # the codeword buffer sees a clock edge only in a cycle that accesses it
    if gating is None:
        fail("no count of the codeword buffer's clock edges")
    else:
        write_edges, write_cycles, read_edges, read_cycles = gating
        print("    buffer clock edges: %d writes in %d write cycles, %d reads in %d read cycles"
              % (write_edges, write_cycles, read_edges, read_cycles))
        if write_edges != write_cycles:
            fail("%d write clock edges for %d write cycles" % (write_edges, write_cycles))
        if read_edges != read_cycles:
            fail("%d read clock edges for %d read cycles" % (read_edges, read_cycles))
    if len(accepts) != scenario.word_count:
        fail("accepted %d words, expected %d" % (len(accepts), scenario.word_count))
        return failures
    burst_edge = accepts[scenario.burst_from_word][0]
    normal_stalls = [edge for edge in stalls if edge < burst_edge]
    if normal_stalls:
        fail("in_ready low at normal load, first at edge %d (%d cycles)" % (normal_stalls[0], len(normal_stalls)))

    # split the beats into codewords
    groups = []
    for beat in beats:
        if beat["first"]:
            groups.append([])
        if not groups:
            fail("beat at edge %d before any first beat" % beat["edge"])
            continue
        groups[-1].append(beat)

    expected = scenario.completed()
    if len(groups) != len(expected):
        fail("%d codewords out, expected %d" % (len(groups), len(expected)))
    if len(dones) != len(expected):
        fail("%d done pulses, expected %d" % (len(dones), len(expected)))

    latencies = set()
    positions = set()
    for number, (codeword, group) in enumerate(zip(expected, groups)):
        label = "codeword %d (frame index %d, %d errors)" % (number, codeword["index"], codeword["errors"])
        corrected, uncorrectable, error_count = decode(codeword["received"])
        if codeword["errors"] <= 8:
            if corrected != codeword["clean"] or uncorrectable or error_count != codeword["errors"]:
                fail(label + ": reference decoder disagrees with the encoder")
        elif not uncorrectable:
            print("    note: %s is a miscorrection in the reference too" % label)

        end_edge = accepts[codeword["end_word"]][0]
        first_edge = group[0]["edge"]
        latencies.add(first_edge - end_edge)
        positions.add((255 * codeword["index"] + 254) % 8)
        if first_edge - end_edge != latency:
            fail("%s: first beat %d edges after the last word, expected %d" % (label, first_edge - end_edge, latency))
        if len(group) != data_beats:
            fail("%s: %d beats, expected %d" % (label, len(group), data_beats))
        for number_in_group, beat in enumerate(group):
            if beat["edge"] != first_edge + number_in_group:
                fail("%s: beat %d not contiguous" % (label, number_in_group))
                break
        if group[-1]["last"] != 1 or any(beat["last"] for beat in group[:-1]):
            fail("%s: out_last misplaced" % label)
        output_bytes = []
        for number_in_group, beat in enumerate(group):
            width = symbols * 2
            text = beat["data"].rjust(width, "0")
            chunk = [int(text[2 * j:2 * j + 2], 16) for j in range(symbols)]
            want_count = last_count if number_in_group == data_beats - 1 else symbols
            if beat["count"] != want_count:
                fail("%s: beat %d count %d, expected %d" % (label, number_in_group, beat["count"], want_count))
            output_bytes.extend(chunk[:beat["count"]])
        if output_bytes[:239] != corrected[:239]:
            wrong = [i for i in range(min(239, len(output_bytes))) if output_bytes[i] != corrected[i]]
            fail("%s: %d data bytes differ, first at byte %s" % (label, len(wrong), wrong[:1]))

        count_at_start = accepts[codeword["start_word"]][1]
        difference = ((count_at_start & 0xFFF) - (codeword["stamp"] >> 4)) % 4096
        extended = ((((count_at_start - difference) % (1 << 32)) << 4) | (codeword["stamp"] & 0xF))
        first = group[0]
        if first["index"] != codeword["index"] or first["status"] != codeword["status"] or first["stamp"] != extended:
            fail("%s: fields %d/%x/%x, expected %d/%x/%x" % (label, first["index"], first["status"], first["stamp"],
                                                           codeword["index"], codeword["status"], extended))
        if number < len(dones):
            done_edge, done_uncorrectable, done_count = dones[number]
            if done_edge < group[-1]["edge"]:
                fail("%s: done before the last beat" % label)
            if number + 1 < len(groups) and done_edge >= groups[number + 1][0]["edge"]:
                fail("%s: done after the next codeword's first beat" % label)
            if done_uncorrectable != int(uncorrectable) or done_count != error_count:
                fail("%s: done says uncorrectable %d count %d, expected %d %d" % (
                    label, done_uncorrectable, done_count, int(uncorrectable), error_count))

    # breaks come after every codeword completed before them, ahead of later ones
    wanted_breaks = [before for kind, before in scenario.events if kind == "break"]
    if len(breaks) != len(wanted_breaks):
        fail("%d breaks, expected %d" % (len(breaks), len(wanted_breaks)))
    for edge, before in zip(breaks, wanted_breaks):
        done_before = sum(1 for done in dones if done[0] < edge)
        if done_before != before:
            fail("break at edge %d follows %d done pulses, expected %d" % (edge, done_before, before))
        if before < len(groups) and groups[before][0]["edge"] <= edge:
            fail("break at edge %d comes after the next codeword's first beat" % edge)

    # The follower reads the fields several beats after the first one, so they may change only with a first beat.
    stray = [edge for edge, first in changes if not first]
    if stray:
        fail("codeword fields changed without a first beat at %d edges, first at edge %d" % (len(stray), stray[0]))

    summary = "    %d codewords, latency %s, last-byte positions %s, %d breaks, %d field changes" % (
        len(groups), sorted(latencies), sorted(positions), len(breaks), len(changes))
    print(summary)
    return failures


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=REPO)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--symbols", type=int, nargs="+", default=[4, 3, 2])
    parser.add_argument("--build", default=os.path.join(REPO, "build", "rsdec"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, for a changed copy")
    arguments = parser.parse_args()

    for tool in ["verilator"]:
        if subprocess.run(["which", tool], stdout=subprocess.DEVNULL).returncode != 0:
            print("FAIL: %s not found" % tool)
            return 1

    os.makedirs(arguments.build, exist_ok=True)
    started = time.time()
    rtl = os.path.abspath(arguments.rtl)
    sources = [os.path.join(rtl, name[4:]) if name.startswith("rtl/") else name for name in SOURCES]
    missing = [name for name in sources if not os.path.isfile(os.path.join(REPO, name))]
    if missing:
        print("FAIL: missing %s" % ", ".join(missing))
        return 1

    # build every width in parallel
    print("building the bench for SYMBOLS_PER_CYCLE = %s" % arguments.symbols)
    builds = {}
    for symbols in arguments.symbols:
        directory = os.path.join(arguments.build, "s%d" % symbols)
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-O1", "--x-assign", "0",
                   "-GSYMBOLS_PER_CYCLE=%d" % symbols, "--top-module", "rs_decoder_tb",
                   "-Mdir", directory, "-o", "bench"] + sources + [BENCH]
        log = open(os.path.join(arguments.build, "build_s%d.log" % symbols), "w")
        builds[symbols] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=REPO), log, directory)
    for symbols, (process, log, directory) in builds.items():
        process.wait()
        log.close()
        if process.returncode != 0:
            print("FAIL: build for S=%d, see %s" % (symbols, log.name))
            return 1
    print("built in %.0f s" % (time.time() - started))

    total_failures = 0
    for symbols in arguments.symbols:
        print("S=%d: playing frames" % symbols)
        scenario = build_scenario(arguments.seed * 10 + symbols)
        directory = builds[symbols][2]
        stimulus = os.path.join(directory, "stimulus.hex")
        log_path = os.path.join(directory, "output.log")
        with open(stimulus, "w") as handle:
            for entry in scenario.entries:
                handle.write("%032x\n" % entry)
        if os.path.exists(log_path):
            os.remove(log_path)
        code = run([os.path.join(directory, "bench"), "+stimulus=" + stimulus, "+log=" + log_path],
                   os.path.join(directory, "sim.log"))
        if code != 0 or not os.path.exists(log_path):
            print("    MISMATCH: simulation failed, see %s" % os.path.join(directory, "sim.log"))
            total_failures += 1
            continue
        failures = check(symbols, scenario, log_path)
        print("S=%d: %s" % (symbols, "pass" if not failures else "%d mismatches" % len(failures)))
        total_failures += len(failures)

    print("finished in %.0f s: %s" % (time.time() - started, "PASS" if total_failures == 0 else "FAIL"))
    return 0 if total_failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
