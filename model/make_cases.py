#!/usr/bin/env python3
# Testbench case generator

import argparse
import filecmp
import os
import random
import sys
import tempfile

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import woldgate_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
RUNS = ["workload", "latency", "deskew", "resets", "config", "errors", "review", "cable_skew", "lane_stop"]
LINKS = 4

PROFILES = {
    "full": {"idle": 0.08, "spans": [50, 25, 15, 10], "truncate": 0.08, "exact": 0.05, "video": 0.6, "errors": 0.12},
    "moderate": {"idle": 0.45, "spans": [55, 25, 12, 8], "truncate": 0.08, "exact": 0.05, "video": 0.5, "errors": 0.15},
    "light": {"idle": 0.7, "spans": [70, 20, 10], "truncate": 0.0, "exact": 0.0, "video": 0.5, "errors": 0.1},
    "long": {"idle": 0.2, "spans": [10, 10, 10, 10, 10, 10, 10, 30], "truncate": 0.1, "exact": 0.05, "video": 0.6,
             "errors": 0.1},
}


# packet sizes
def span_capacity(span):
    return model.FIRST_PAYLOAD_BYTES + model.DATA_BYTES * (span - 1)


def span_length(rng, span):
    low = 1 if span == 1 else span_capacity(span - 1) + 1
    return rng.randint(low, span_capacity(span))


class LinkTraffic:
    """Packet source of one link: numbering, stream ids and codeword payloads."""

    def __init__(self, link, rng):
        self.link = link
        self.rng = rng
        self.packet_number = rng.randrange(1 << 32)
        self.key_index = rng.randrange(256)

    def random_bytes(self, count):
        return bytes(self.rng.getrandbits(8) for _ in range(count))

    def idle(self):
        data = bytearray(self.random_bytes(model.DATA_BYTES))
        while data[0] == model.PACKET_MARK:
            data[0] = self.rng.getrandbits(8)
        return bytes(data)

    def headers(self, length, payload_type, stream_id=None):
        rng = self.rng
        self.packet_number = (self.packet_number + 1) & 0xFFFFFFFF
        if rng.random() < 0.1:
            self.key_index = rng.randrange(256)
        if stream_id is None:
            stream_id = rng.choice([value for value in range(256) if value != 0xEE])
        return model.packet_headers(length, rng.getrandbits(8), self.key_index, self.packet_number, payload_type,
                                    stream_id, rng)

    def payload_type(self, profile):
        if self.rng.random() < profile["video"]:
            return 0x01
        return self.rng.choice([0x02, 0x02, 0x07])

    def frame_data(self, uplink_slots, profile, pattern=None, forced=None):
        """Data bytes of the 8 codewords of one frame.

        pattern gives, for each codeword where no packet continues, 0 for idle or
        (span, payload type) to open a packet over span codewords. forced maps a
        codeword index to a packet (length, payload type, stream id) that must open there.
        """
        rng = self.rng
        forced = forced or {}
        data = [None] * model.CODEWORDS_PER_FRAME
        payload = b""
        for k in range(model.CODEWORDS_PER_FRAME):
            if model.slot_start(k, uplink_slots):
                payload = b""

            # continue a packet
            if payload:
                chunk = payload[:model.DATA_BYTES]
                payload = payload[model.DATA_BYTES:]
                data[k] = chunk + self.random_bytes(model.DATA_BYTES - len(chunk))
                continue

            # find where the packet must end
            limit = next(index for index in range(k + 1, 9) if index == 8 or model.slot_start(index, uplink_slots))
            later = [index for index in forced if index > k]
            forced_limit = min(later) if later else 9
            available = min(limit, forced_limit) - k

            # choose a packet or an idle codeword
            stream_id = None
            if k in forced:
                length, payload_type, stream_id = forced[k]
            elif pattern is not None:
                if not pattern[k]:
                    data[k] = self.idle()
                    continue
                span, payload_type = pattern[k]
                assert span <= available, "pattern packet crosses a slot boundary"
                length = span_length(rng, span)
            elif rng.random() < profile["idle"]:
                data[k] = self.idle()
                continue
            else:
                payload_type = self.payload_type(profile)
                weights = profile["spans"][:available]
                span = rng.choices(range(1, len(weights) + 1), weights)[0]
                if forced_limit > limit and rng.random() < profile["truncate"]:
                    length = span_capacity(available) + rng.randint(1, 400)
                elif rng.random() < profile["exact"]:
                    length = span_capacity(span)
                else:
                    length = span_length(rng, span)
            whole = self.random_bytes(length)
            first = whole[:model.FIRST_PAYLOAD_BYTES]
            payload = whole[model.FIRST_PAYLOAD_BYTES:]
            header = self.headers(length, payload_type, stream_id)
            data[k] = header + first + self.random_bytes(model.FIRST_PAYLOAD_BYTES - len(first))
        return data

    def random_errors(self, profile):
        errors = {}
        for k in range(model.CODEWORDS_PER_FRAME):
            if self.rng.random() < profile["errors"]:
                errors[k] = self.rng.randint(1, model.CORRECTABLE)
        return errors


def encode_frame(rng, data, errors):
    """Codewords with errors; errors maps k to a count (0..8) or to a dict of forced bytes for an uncorrectable word."""
    codewords = []
    for k, message in enumerate(data):
        codeword = model.rs_encode(message)
        spec = errors.get(k, 0)
        if isinstance(spec, dict):
            forced = dict(spec)
            protect = forced.pop("protect", ())
            for position in protect:
                forced[position] = codeword[position]
            codeword = model.make_uncorrectable(codeword, rng, forced, check=_no_empty_packet)
        elif spec:
            codeword = model.make_correctable(codeword, spec, rng)
        codewords.append(codeword)
    return codewords


def add_errors_at(rng, codewords, taken, positions, count):
    """Correctable errors at bytes drawn from positions, in every codeword that has no errors yet."""
    for k in range(model.CODEWORDS_PER_FRAME):
        if k in taken:
            continue
        chosen = rng.sample(positions, count)
        values = [rng.randrange(1, 256) for _ in chosen]
        codewords[k] = model.inject_errors(codewords[k], chosen, values)
    return codewords


def _no_empty_packet(codeword):
    # a damaged header must not announce a packet without payload
    return codeword[0] != model.PACKET_MARK or int.from_bytes(codeword[2:4], "big") != 0


class Lane:
    """Line bits of one lane: filler, frames, gaps of idle edges and PHY lock drops."""

    def __init__(self):
        self.position = 0
        self.frames = []
        self.syncs = []
        self.gaps = []
        self.drops = []

    def filler(self, bits):
        self.position += bits

    def to_offset(self, offset, extra_words=0):
        word = -(-self.position // 64) + extra_words
        self.position = word * 64 + offset

    def frame(self, codewords, status, sync_ok=True):
        sync = model.SYNC_WORD if sync_ok else model.SYNC_WORD ^ (1 << 40)
        frame = model.build_frame(codewords, sync)
        self.frames.append((self.position, frame, status))
        if sync_ok:
            self.syncs.append(self.position)
        self.position += model.FRAME_BITS

    def gap(self, lines):
        self.gaps.append((-(-self.position // 64), lines))

    def lock_drop(self, frame_start, first_word, count):
        self.drops.append((frame_start // 64 + first_word, count))

    def pause(self, frame_start, word, lines):
        self.gaps.append((frame_start // 64 + word, lines))

    def valid_words(self, total_words):
        bits = np.zeros(total_words * 64, dtype=np.uint8)
        status = [1] * total_words
        for start, frame, frame_status in self.frames:
            bits[start:start + model.FRAME_BITS] = np.unpackbits(np.frombuffer(frame, dtype=np.uint8))
            for word in range(start // 64, start // 64 + model.FRAME_WORDS):
                status[word] = frame_status
        for word, count in self.drops:
            for index in range(word, word + count):
                status[index] &= 0xE
        self.check_sync(bits)
        packed = np.packbits(bits).tobytes()
        words = [int.from_bytes(packed[8 * index:8 * index + 8], "big") for index in range(total_words)]
        return list(zip(words, status))

    def check_sync(self, bits):
        windows = np.lib.stride_tricks.sliding_window_view(bits, 64)
        pattern = np.unpackbits(np.frombuffer(model.SYNC_WORD.to_bytes(8, "big"), dtype=np.uint8))
        found = np.nonzero((windows == pattern).all(axis=1))[0].tolist()
        if found != self.syncs:
            raise RuntimeError("sync pattern outside a frame start: %s" % sorted(set(found) ^ set(self.syncs)))

    def natural_words(self):
        return -(-self.position // 64) + 2


def lines_of(words, gaps, total_lines):
    lines = []
    gap_map = dict(gaps)
    for index, (data, status) in enumerate(words):
        lines.extend([(0, 1, 0)] * gap_map.get(index, 0))
        lines.append((1, status, data))
    if len(lines) > total_lines:
        raise RuntimeError("lane longer than its run")
    lines.extend([(0, 1, 0)] * (total_lines - len(lines)))
    return lines


def frame_status(rng):
    return (rng.randrange(8) << 1) | 1


# configuration beats
class Config:
    def __init__(self):
        self.beats = []
        self.tag = 0

    def write(self, address, value):
        self.tag += 1
        self.beats.append((0, (1 << 28) | (address << 16) | self.tag))
        self.beats.append((1, value))


def settings_for(config_writes):
    settings = [{} for _ in range(LINKS)]
    for address, value in config_writes:
        link, register = divmod(address, 16)
        if link >= LINKS:
            continue
        if register == 0:
            settings[link]["cable_delay"] = value
        elif register == 2:
            settings[link]["lock"] = value & 7
            settings[link]["loss"] = (value >> 3) & 7
        elif register == 3:
            settings[link]["uplink_slots"] = value & 3
        elif register == 4:
            settings[link]["filter"] = value & 7
    return settings


# runs
def traffic_run(seed, profile_names, frames, writes, special=None, lead_words=(2, 9), extra_lines=0):
    """Back-to-back frames on every link at a random sync offset of its own."""
    rng = random.Random(seed)
    settings = settings_for(writes)
    lanes = []
    for link in range(LINKS):
        traffic = LinkTraffic(link, random.Random(seed * 16 + link))
        lane = Lane()
        lane.to_offset(rng.randrange(64), rng.randint(*lead_words))
        profile = PROFILES[profile_names[link]]
        uplink_slots = settings[link].get("uplink_slots", 0)
        for index in range(frames):
            if special and special(link, index, lane, traffic, uplink_slots):
                continue
            data = traffic.frame_data(uplink_slots, profile)
            lane.frame(encode_frame(traffic.rng, data, traffic.random_errors(profile)), frame_status(traffic.rng))
        lanes.append(lane)
    return lanes, writes, extra_lines


def run_workload():
    writes = [(16 * 1 + 3, 1), (16 * 3 + 3, 1)]
    placement = random.Random(1010)
    edges = list(range(8)) + list(range(model.DATA_BYTES - 8, model.DATA_BYTES))

    def special(link, index, lane, traffic, uplink_slots):
        restart = link == 3 and index == 0
        if not restart and index % 4 != 2:
            return False
        profile = PROFILES["full"]
        data = traffic.frame_data(uplink_slots, profile)
        errors = traffic.random_errors(profile)
        codewords = encode_frame(traffic.rng, data, errors)

        # errors in the first and last data bytes of the other codewords
        if not restart:
            codewords = add_errors_at(placement, codewords, errors, edges, 3)

        # Link 3's second frame starts at the next line boundary, so the search that follows the
        # missed sync word must take a sync word that fills a whole line.
        if restart and lane.position % 64 == 0:
            lane.filler(40)
        lane.frame(codewords, frame_status(traffic.rng))
        if restart:
            lane.to_offset(0)
        return True

    return traffic_run(101, ["full"] * 4, 20, writes, special)


def run_latency():
    traffic = LinkTraffic(0, random.Random(202))
    rng = traffic.rng
    lane = Lane()
    lane.to_offset(rng.randrange(64), 3)
    profile = PROFILES["moderate"]
    even = [(2, 1), None, (2, 2), None, (2, 7), None, (2, 1), None]
    odd = [(1, 2), (2, 1), None, (2, 2), None, (2, 1), None, (1, 7)]

    # lead frame, found by the sync search and not forwarded
    lane.frame(encode_frame(rng, traffic.frame_data(0, profile), {}), frame_status(rng))
    lane.gap(rng.randint(3, 10))

    # every error count at every codeword index, opening and continuing
    for index in range(9):
        pattern = even if index % 2 == 0 else odd
        data = traffic.frame_data(0, profile, pattern=pattern)
        errors = {k: (index + k) % 9 for k in range(8)}
        lane.frame(encode_frame(rng, data, errors), frame_status(rng))
        lane.gap(rng.randint(3, 10))

    # uncorrectable at every codeword index, headers kept intact
    for index in range(8):
        pattern = [(1, 1 + (k % 2)) for k in range(8)]
        if index % 2 == 1:
            pattern[index - 1] = (2, 1)
            pattern[index] = None
        data = traffic.frame_data(0, profile, pattern=pattern)
        errors = {k: rng.randint(0, 8) for k in range(index)}
        errors[index] = {"protect": range(model.HEADER_BYTES)}
        lane.frame(encode_frame(rng, data, errors), frame_status(rng))
        lane.gap(rng.randint(3, 10))
    return [lane, None, None, None], [], 0


def run_deskew():
    rng = random.Random(303)
    writes = [(16 * 0, 0), (16 * 1, 160), (16 * 2, 803), (16 * 3, 1613)]
    offsets = rng.sample(range(64), LINKS)
    lanes = []
    for link in range(LINKS):
        traffic = LinkTraffic(link, random.Random(3030 + link))
        lane = Lane()
        lane.to_offset(offsets[link], 3)
        profile = PROFILES["light"]
        for index in range(26):
            k = (index - 1) % 8
            forced = {k: (16, 0x02, 0xEE)}
            data = traffic.frame_data(0, profile, forced=forced)
            errors = traffic.random_errors(profile)
            lane.frame(encode_frame(traffic.rng, data, errors), frame_status(traffic.rng))
        lanes.append(lane)
    return lanes, writes, 6800


def run_resets():
    writes = [(16 * 2 + 3, 1)]

    def special(link, index, lane, traffic, uplink_slots):
        if index not in (5, 12):
            return False
        profile = PROFILES["moderate"]
        data = traffic.frame_data(uplink_slots, profile)
        errors = traffic.random_errors(profile)
        errors[traffic.rng.randrange(8)] = {}
        lane.frame(encode_frame(traffic.rng, data, errors), frame_status(traffic.rng))
        return True

    return traffic_run(404, ["moderate", "moderate", "moderate", "long"], 18, writes, special)


def run_config():
    writes = [
        (16 * 0 + 4, 0b110), (16 * 0 + 2, (3 << 3) | 1),
        (16 * 1 + 4, 0b101), (16 * 1 + 3, 2),
        (16 * 2 + 3, 1), (16 * 2 + 4, 0b011), (16 * 2 + 0, 0x123),
        (16 * 3 + 2, (4 << 3) | 1),
    ]
    placement = random.Random(5050)

    def special(link, index, lane, traffic, uplink_slots):
        if index % 3 != 1:
            return False
        profile = PROFILES["moderate"]
        data = traffic.frame_data(uplink_slots, profile)
        start = lane.position
        lane.frame(encode_frame(traffic.rng, data, traffic.random_errors(profile)), frame_status(traffic.rng))

        # edges without valid data in the middle of codewords
        for word in sorted(placement.sample(range(8, 248), 3)):
            lane.pause(start, word, placement.randint(1, 3))
        return True

    return traffic_run(505, ["moderate"] * 4, 18, writes, special)


def run_errors():
    writes = [(16 * 0 + 3, 2)]

    def special(link, index, lane, traffic, uplink_slots):
        rng = traffic.rng
        profile = PROFILES["long" if link == 3 else "moderate"]
        errors = traffic.random_errors(profile)

        # uncorrectable codewords
        if (link, index) in ((0, 3), (0, 6), (0, 9), (3, 7), (3, 13)):
            errors[{3: 1, 6: 5, 9: 6, 7: 2, 13: 0}[index]] = {}

        # missing sync words, one and then two in a row
        sync_ok = not (link == 0 and index in (5, 11, 12))

        # sync offset change after a gap of zero bits, which takes the time of three frames
        if link == 1 and index in (8, 9):
            return True
        if link == 1 and index == 7:
            lane.filler(3 * model.FRAME_BITS + 40 * 64)
            lane.to_offset((lane.position % 64 + 29) % 64)

        data = traffic.frame_data(uplink_slots, profile)
        start = lane.position
        lane.frame(encode_frame(rng, data, errors), frame_status(rng), sync_ok)

        # PHY lock drop in the middle of codeword 3
        if link == 2 and index == 6:
            lane.lock_drop(start, 110, 4)
        return True

    return traffic_run(606, ["moderate"] * 4, 18, writes, special)


def run_review():
    writes = [(16 * link + 3, 1) for link in range(LINKS)]
    cases = ["mark", "length", "type", "continue", "last_downlink", "uplink", "false_mark"]

    def special(link, index, lane, traffic, uplink_slots):
        rng = traffic.rng
        profile = PROFILES["moderate"]

        # an uncorrectable codeword that opens the downlink slot, then packets dropped until the uplink slot
        if index == 1:
            data = traffic.frame_data(uplink_slots, profile, pattern=[(1, 1), (1, 2)] * 4)
            errors = {0: {"protect": range(model.HEADER_BYTES)}}
            lane.frame(encode_frame(rng, data, errors), frame_status(rng))
            return True

        position = index - 2 - link
        if position < 0 or position % 2 or position // 2 >= len(cases):
            return False
        case = cases[position // 2]
        good = [(1, 2)] * 8
        errors = {}
        if case == "mark":
            pattern = [(1, 1), (1, 2), (2, 1), None, (1, 1), (1, 2), (1, 1), (1, 2)]
            errors[2] = {0: 0x5A}
        elif case == "length":
            pattern = [(1, 1), (1, 1), (1, 2), (1, 1), (1, 1), (1, 2), (1, 1), (1, 2)]
            errors[1] = {2: 0x0F, 3: 0x00, "protect": (0, 16)}
        elif case == "type":
            pattern = [(1, 2), (1, 1), (1, 2), (1, 1), (2, 1), None, (1, 1), (1, 2)]
            errors[3] = {16: 0x02, "protect": (0, 2, 3)}
        elif case == "continue":
            pattern = [(1, 1), (1, 2), (1, 1), (3, 1), None, None, (1, 1), (1, 2)]
            errors[4] = {"protect": range(8)}
        elif case == "last_downlink":
            pattern = [(1, 1), (1, 2), (1, 1), (1, 2), (1, 1), (1, 2), (1, 1), (1, 2)]
            errors[6] = {17: 0x00, "protect": (0, 2, 3)}
        elif case == "uplink":
            pattern = good
            errors[7] = {17: 0x11, 1: 0x80, "protect": (0, 2, 3)}
        else:
            pattern = [0, 0, (1, 1), 0, 0, (1, 2), 0, 0]
            errors[1] = {0: model.PACKET_MARK, 2: 0x00, 3: 0x40, 16: 0x01}
        data = traffic.frame_data(uplink_slots, profile, pattern=pattern)
        lane.frame(encode_frame(rng, data, errors), frame_status(rng))
        return True

    return traffic_run(707, ["long", "moderate", "long", "moderate"], 18, writes, special)


def full_load_frames(traffic, frames, payload_type):
    """Frames that each carry one packet over all 8 codewords, so every codeword makes a full record."""
    length = span_capacity(model.CODEWORDS_PER_FRAME)
    for _ in range(frames):
        stream_id = traffic.rng.choice([value for value in range(256) if value != 0xEE])
        data = traffic.frame_data(0, PROFILES["full"], forced={0: (length, payload_type, stream_id)})
        yield encode_frame(traffic.rng, data, {})


def run_cable_skew():
    # Link 3 gets the youngest stamps and the smallest queue, so it is the first to refuse records.
    delays = [65535, 43690, 21845, 0]
    writes = [(16 * link + 2, (3 << 3) | 1) for link in range(LINKS)]
    writes += [(16 * link, delays[link]) for link in range(LINKS)]

    # Codewords of links 0 to 2 finish about 60 core cycles apart, the time a record in the making
    # holds the output at 4 symbols a cycle.
    leads = [3, 13, 24, 8]
    rng = random.Random(808)
    lanes = []
    for link in range(LINKS):
        traffic = LinkTraffic(link, random.Random(8080 + link))
        lane = Lane()
        lane.to_offset(rng.randrange(64), leads[link])
        for codewords in full_load_frames(traffic, 4, 0x01 if link < 2 else 0x02):
            lane.frame(codewords, frame_status(traffic.rng))
        lanes.append(lane)
    return lanes, writes, 0


def run_lane_stop():
    # Lead lines cover the flush and the settings transfer after each lane clock first starts.
    writes = [(16 * link + 2, (3 << 3) | 1) for link in range(LINKS)]
    return traffic_run(909, ["moderate"] * 4, 10, writes, lead_words=(40, 56))


BUILDERS = {
    "workload": run_workload,
    "latency": run_latency,
    "deskew": run_deskew,
    "resets": run_resets,
    "config": run_config,
    "errors": run_errors,
    "review": run_review,
    "cable_skew": run_cable_skew,
    "lane_stop": run_lane_stop,
}


# output files
def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def generate(run, folder):
    lanes, writes, minimum_lines = BUILDERS[run]()
    settings = settings_for(writes)
    config = Config()
    for address, value in writes:
        config.write(address, value)

    # lane lines, every lane as long as the longest
    natural = [lane.natural_words() + sum(count for _, count in lane.gaps) for lane in lanes if lane]
    total_lines = max(natural + [minimum_lines])
    records = []
    lane_lines = []
    for link, lane in enumerate(lanes):
        if lane is None:
            lane_lines.append([(0, 0, 0)] * total_lines)
            continue
        words_count = total_lines - sum(count for _, count in lane.gaps)
        words = lane.valid_words(words_count)
        lane_lines.append(lines_of(words, lane.gaps, total_lines))
        link_records, _, _ = model.link_records(words, link, settings[link])
        records.extend(link_records)

    # files
    os.makedirs(folder, exist_ok=True)
    for link, lines in enumerate(lane_lines):
        write_lines(os.path.join(folder, "lane%d.hex" % link),
                    ["%018x" % ((valid << 68) | (status << 64) | data) for valid, status, data in lines])
    records.sort(key=lambda record: record.stream)
    expect = []
    meta = []
    numbers = [0] * (2 * LINKS)
    for record in records:
        number = numbers[record.stream]
        numbers[record.stream] += 1
        words = record.words
        for index, word in enumerate(words):
            sop = int(index == 0)
            eop = int(index == len(words) - 1)
            flags = (sop << 3) | (eop << 2) | (sop << 1)
            expect.append("%021x" % ((record.stream << 80) | (flags << 76) | ((number & 0xFFF) << 64) | word))
        meta.append("%016x" % ((record.stream << 60) | ((number & 0xFFF) << 48) | record.start_bit))
    write_lines(os.path.join(folder, "expect.hex"), expect)
    write_lines(os.path.join(folder, "meta.hex"), meta)
    write_lines(os.path.join(folder, "config.hex"), ["%09x" % ((last << 33) | data) for last, data in config.beats])
    write_lines(os.path.join(folder, "counts.hex"), ["%016x" % ((len(records) << 48) | (len(expect) << 32) | total_lines)])
    assert len(expect) < 1 << 16 and max(numbers) < 1 << 12
    return total_lines, len(records), len(expect), numbers


def main():
    parser = argparse.ArgumentParser(description="Generate the testbench cases in tests/cases.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--output", default=CASES, help="folder that holds the run folders")
    parser.add_argument("runs", nargs="*", default=RUNS, help="runs to generate")
    arguments = parser.parse_args()

    target = arguments.output
    temporary = None
    if arguments.check:
        temporary = tempfile.TemporaryDirectory()
        target = temporary.name

    # generate
    for run in arguments.runs:
        lines, records, words, numbers = generate(run, os.path.join(target, run))
        print("%-9s %5d lines per lane, %4d records, %5d words, per stream %s" % (run, lines, records, words, numbers),
              flush=True)
    if not arguments.check:
        return 0

    # compare with the committed files
    differences = []
    for run in arguments.runs:
        fresh = os.path.join(target, run)
        committed = os.path.join(arguments.output, run)
        names = set(os.listdir(fresh)) | (set(os.listdir(committed)) if os.path.isdir(committed) else set())
        for name in sorted(names):
            left = os.path.join(fresh, name)
            right = os.path.join(committed, name)
            if not (os.path.isfile(left) and os.path.isfile(right) and filecmp.cmp(left, right, shallow=False)):
                differences.append(os.path.join(run, name))
    temporary.cleanup()
    if differences:
        print("FAIL: files differ from the model: %s" % ", ".join(differences))
        return 1
    print("PASS: %d runs match the model" % len(arguments.runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())
