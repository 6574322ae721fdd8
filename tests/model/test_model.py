# Reference model tests

import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import woldgate_model as model  # noqa: E402


def horner(codeword, x):
    value = 0
    for byte in codeword:
        value = model.gf_mul(value, x) ^ byte
    return value


def random_message(rng):
    return bytes(rng.randrange(256) for _ in range(model.DATA_BYTES))


# field and code
def test_field_tables():
    assert model.EXP_LIST[8] == 0x1D
    assert model.gf_pow(255) == 1
    assert sorted(model.EXP_LIST[:255]) == list(range(1, 256))
    assert model.gf_mul(0x53, 0xCA) == model.gf_mul(0xCA, 0x53)
    assert model.gf_div(model.gf_mul(0x53, 0xCA), 0xCA) == 0x53


def test_generator_roots():
    rng = random.Random(1)
    for _ in range(20):
        codeword = model.rs_encode(random_message(rng))
        assert codeword[:model.DATA_BYTES] == codeword[:model.DATA_BYTES]
        for power in range(16):
            assert horner(codeword, model.gf_pow(power)) == 0, "root alpha^%d" % power
    assert horner(codeword, model.gf_pow(16)) != 0


def test_round_trip_with_errors():
    rng = random.Random(2)
    for trial in range(90):
        codeword = model.rs_encode(random_message(rng))
        count = trial % 9
        damaged = model.make_correctable(codeword, count, rng)
        corrected, corrected_count, uncorrectable, _ = model.rs_decode(damaged)
        assert not uncorrectable
        assert corrected == codeword
        assert corrected_count == count


def test_uncorrectable_detection():
    rng = random.Random(3)
    for _ in range(40):
        codeword = model.rs_encode(random_message(rng))
        damaged = model.make_uncorrectable(codeword, rng)
        corrected, count, uncorrectable, _ = model.rs_decode(damaged)
        assert uncorrectable and count == 0 and corrected == damaged
    for _ in range(40):
        codeword = model.rs_encode(random_message(rng))
        damaged = model.make_correctable(codeword, rng.randint(9, 20), rng)
        corrected, count, uncorrectable, _ = model.rs_decode(damaged)
        if not uncorrectable:
            distance = sum(left != right for left, right in zip(corrected, damaged))
            assert distance == count <= 8 and not any(model.syndromes(corrected))


# frame layout
def test_frame_layout():
    expected = [(1, 0), (32, 7), (64, 6), (96, 5), (128, 4), (160, 3), (192, 2), (224, 1)]
    for k in range(8):
        assert model.codeword_start(k) == expected[k]
        word, byte = model.codeword_start(k)
        assert word == 1 + (255 * k) // 8
        assert byte == ((8 - k) % 8 if k else 0)
    assert model.codeword_end(7) == (255, 7)
    codewords = [bytes([k]) * model.CODEWORD_BYTES for k in range(8)]
    words = model.frame_words(model.build_frame(codewords))
    assert words[0] == model.SYNC_WORD
    assert words[32] >> 56 == 0 and words[32] & 0xFF == 1
    assert words[255] & 0xFF == 7


def test_front_end_lock_and_offset():
    rng = random.Random(4)
    offset = 37
    bits = [0] * (64 * 3 + offset)
    frames = []
    for _ in range(3):
        codewords = [model.rs_encode(bytes([0x11]) + random_message(rng)[1:]) for _ in range(8)]
        frame = model.build_frame(codewords)
        frames.append(len(bits))
        bits += [int(bit) for bit in bin(int.from_bytes(frame, "big"))[2:].zfill(model.FRAME_BITS)]
    bits += [0] * (128 - len(bits) % 64)
    words = [int("".join(map(str, bits[index:index + 64])), 2) for index in range(0, len(bits), 64)]
    front_end = model.FrontEnd(lock_threshold=2)
    for index, word in enumerate(words):
        front_end.word(index, word, 1)
    starts = [(start, forwarded) for start, forwarded, _ in front_end.frames[:3]]
    assert starts == [(frames[0], False), (frames[1], True), (frames[2], True)]
    codewords = [event for event in model.assemble_codewords(front_end.events) if event[0] == "codeword"]
    assert [event[1] for event in codewords[:16]] == list(range(8)) * 2
    assert codewords[0][4] == frames[1] + 64
    assert codewords[3][4] == frames[1] + 64 + 3 * 2040
    assert (codewords[3][4] % 64) == (offset + 56 * 3) % 64


def test_front_end_restart_on_whole_line():
    rng = random.Random(6)
    bits = [0] * (64 * 2 + 21)
    frames = []
    for index in range(3):
        if index == 1:
            bits += [0] * (-len(bits) % 64)
        codewords = [model.rs_encode(bytes([0x11]) + random_message(rng)[1:]) for _ in range(8)]
        frames.append(len(bits))
        frame = model.build_frame(codewords)
        bits += [int(bit) for bit in bin(int.from_bytes(frame, "big"))[2:].zfill(model.FRAME_BITS)]
    bits += [0] * (128 - len(bits) % 64)
    words = [int("".join(map(str, bits[index:index + 64])), 2) for index in range(0, len(bits), 64)]
    front_end = model.FrontEnd(lock_threshold=2)
    for index, word in enumerate(words):
        front_end.word(index, word, 1)
    starts = [(start, forwarded) for start, forwarded, _ in front_end.frames[:3]]
    assert frames[1] % 64 == 0
    assert starts == [(frames[0], False), (frames[1], False), (frames[2], True)]


# records
def packet_codewords(length, payload_type=0x01, stream_id=0x42, spans=3):
    rng = random.Random(5)
    payload = bytes(rng.randrange(256) for _ in range(length))
    header = model.packet_headers(length, 0x3C, 0x17, 0x01020304, payload_type, stream_id, rng)
    data = [header + payload[:215] + bytes(max(0, 215 - length))]
    rest = payload[215:]
    for _ in range(spans - 1):
        chunk = rest[:239]
        rest = rest[239:]
        data.append(chunk + bytes(239 - len(chunk)))
    return data, payload


def test_record_building():
    data, payload = packet_codewords(500)
    follower = model.Follower(link=2)
    for k, codeword in enumerate(data):
        follower.codeword(k, codeword, False, k, 0x5, 1000 + k)
    records = follower.records
    assert [len(record.payload) for record in records] == [215, 239, 46]
    assert b"".join(record.payload for record in records) == payload
    first, last = records[0], records[2]
    assert first.header == (1 << 60) | (2 << 58) | (1 << 57) | (0x5 << 52) | (0 << 48) | (0x42 << 40) | (0x3C << 32)
    assert last.header >> 57 & 1 == 0 and last.header >> 48 & 7 == 2 and last.header >> 40 & 0xFF == 0x42
    assert last.trailer == (46 << 56) | (1 << 54) | (2 << 48) | (0x17 << 40) | (0x01020304 << 8)
    assert records[1].trailer >> 54 & 1 == 0
    assert len(last.words) == 1 + 6 + 1 and last.words[6] & 0xFFFF == 0
    assert first.stream == 4 and first.words[1] == int.from_bytes(payload[:8], "big")


def test_slot_truncation_uncorrectable_and_filter():
    data, _ = packet_codewords(700, payload_type=0x02, spans=3)
    opening, _ = packet_codewords(20, payload_type=0x01, spans=1)

    # packet cut at the uplink slot start
    follower = model.Follower(link=1, uplink_slots=2)
    for k, codeword in zip((4, 5, 6), data[:2] + opening):
        follower.codeword(k, codeword, False, 0, 1, k)
    kinds = [(record.kind, record.k, record.header >> 57 & 1) for record in follower.records]
    assert kinds == [(model.KIND_CONTROL, 4, 1), (model.KIND_CONTROL, 5, 0), (model.KIND_UPLINK, 6, 1)]

    # uncorrectable codeword drops the link until the next slot start
    follower = model.Follower(link=0, uplink_slots=1)
    follower.codeword(1, data[0], True, 0, 1, 0)
    follower.codeword(2, opening[0], False, 0, 1, 0)
    follower.codeword(7, opening[0], False, 0, 1, 0)
    assert [record.k for record in follower.records] == [1, 7]
    assert follower.records[0].trailer >> 55 & 1 == 1

    # filtered kinds leave no record
    follower = model.Follower(link=0, filter_bits=0b110)
    follower.codeword(0, opening[0], False, 0, 1, 0)
    follower.codeword(1, data[0], False, 0, 1, 0)
    assert [record.kind for record in follower.records] == [model.KIND_CONTROL]


def test_admission_and_loss_flag():
    data, _ = packet_codewords(600, spans=3)
    opening, _ = packet_codewords(20, spans=1)
    free = iter([100, 10, 100, 100])
    follower = model.Follower(link=3, queue_free=lambda record: next(free))
    for k, codeword in enumerate(data + opening):
        follower.codeword(k, codeword, False, 0, 1, k)
    assert follower.dropped == 2
    assert [(record.k, record.header >> 56 & 1) for record in follower.records] == [(0, 0), (3, 1)]


# stamps
def test_stamp_arithmetic():
    assert model.bit_time_units() == 6042
    assert model.lane_stamp(0x123, 10) == 0x11E1
    assert model.lane_stamp(100, 0) == 1600 - 94
    extended = model.extend_stamp(0x11E1, 0x00012130)
    assert extended == 0x1211E1
    assert model.corrected_stamp(extended, 0x123) == 0x1210C
    assert model.extend_stamp(0xFFF8, 0x1003) == 0xFFF8
    assert model.extend_stamp(0xFFE8, 2) == 0xFFFFFFFE8
    assert model.corrected_stamp(0xFFFFFFFE8, 0) == 0xFFFFFFFF
    assert model.corrected_stamp(0x17, 0) == 0x1 and model.corrected_stamp(0x18, 0) == 0x2
    for p in range(64):
        for k in range(8):
            word, offset = model.codeword_first_bit(p, k)
            assert offset == (p + 56 * k) % 64
            assert word * 64 + offset == p + 64 + 2040 * k


def test_gray_low_bits():
    counts = range(4094, 4099)
    wide = [model.wide_gray_low_bits(count) for count in counts]
    assert wide == [0x801, 0x800, 0x800, 0x801, 0x803]
    assert [model.gray_to_binary(code) for code in wide] == [4094, 4095, 4095, 4094, 4093]
    low = [model.gray(count) for count in counts]
    assert [model.gray_to_binary(code) for code in low] == [count % 4096 for count in counts]
    for count in range(8192):
        change = model.gray(count) ^ model.gray(count + 1)
        assert bin(change).count("1") == 1


def test_merge_order_at_wrap():
    assert model.stamp_older(0xFFFFFF80, 0x00000010)
    assert not model.stamp_older(0x00000010, 0xFFFFFF80)
    assert model.merge_choice([(3, 0x00000010), (5, 0xFFFFFF80)]) == 5
    assert model.merge_choice([(7, 0x1234), (2, 0x1234), (4, 0x1235)]) == 2
    assert model.merge_choice([(0, 0x00000005), (2, 0xFFFFFF9C)]) == 2


# generated cases
def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def test_case_files_decode():
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import make_cases
    for run in make_cases.RUNS:
        folder = os.path.join(ROOT, "tests", "cases", run)
        counts = read_hex(os.path.join(folder, "counts.hex"))[0]
        expect = read_hex(os.path.join(folder, "expect.hex"))
        meta = read_hex(os.path.join(folder, "meta.hex"))
        beats = read_hex(os.path.join(folder, "config.hex"))
        assert (counts >> 48, counts >> 32 & 0xFFFF) == (len(meta), len(expect)), run

        # settings from the write packets
        writes = []
        for first, second in zip(beats[0::2], beats[1::2]):
            assert first >> 28 == 1 and not first >> 33 & 1 and second >> 33 & 1
            writes.append((first >> 16 & 0xFF, second & 0xFFFFFFFF))
        settings = make_cases.settings_for(writes)

        # records of every lane, from its lines
        streams = {}
        for link in range(4):
            lines = read_hex(os.path.join(folder, "lane%d.hex" % link))
            assert len(lines) == counts & 0xFFFFFFFF and all(line >> 69 == 0 for line in lines), run
            words = [(line & model.WORD_MASK, line >> 64 & 0xF) for line in lines if line >> 68 & 1]
            records, _, _ = model.link_records(words, link, settings[link])
            for record in records:
                streams.setdefault(record.stream, []).append(record)

        # expected words and start bits
        position = 0
        for index, line in enumerate(meta):
            stream, number, start_bit = line >> 60, line >> 48 & 0xFFF, line & 0xFFFFFFFF
            record = streams[stream][number]
            assert record.start_bit == start_bit, run
            for offset, word in enumerate(record.words):
                entry = expect[position]
                position += 1
                last = offset == len(record.words) - 1
                assert entry >> 80 == stream and entry >> 64 & 0xFFF == number, run
                assert entry >> 76 & 0xF == (0b1010 if offset == 0 else 0b0100 if last else 0), run
                assert entry & model.WORD_MASK == word, run
        assert position == len(expect) and len(meta) == sum(len(value) for value in streams.values()), run
        print("%s: %d records decoded from the files" % (run, len(meta)), flush=True)


def test_cases_match_model():
    script = os.path.join(ROOT, "model", "make_cases.py")
    result = subprocess.run([sys.executable, script, "--check"], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr


if __name__ == "__main__":
    passed = failed = 0
    for name, function in sorted((name, value) for name, value in globals().items() if name.startswith("test_")):
        try:
            function()
            passed += 1
            print("PASS %s" % name, flush=True)
        except Exception as error:
            failed += 1
            print("FAIL %s: %r" % (name, error), flush=True)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
