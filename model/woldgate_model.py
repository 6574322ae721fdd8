# Woldgate-TAP reference model

import numpy as np

# line format
SYNC_WORD = 0x5F3AC916E4B20D87
FRAME_BITS = 16384
FRAME_WORDS = 256
FRAME_BYTES = 2048
CODEWORDS_PER_FRAME = 8
CODEWORD_BYTES = 255
DATA_BYTES = 239
PARITY_BYTES = 16
CORRECTABLE = 8
HEADER_BYTES = 24
FIRST_PAYLOAD_BYTES = DATA_BYTES - HEADER_BYTES
PACKET_MARK = 0xA5
WORD_MASK = (1 << 64) - 1

# settings defaults
BIT_TIME_DEFAULT = 6042
LOCK_THRESHOLD_DEFAULT = 2
LOSS_THRESHOLD_DEFAULT = 3
FILTER_DEFAULT = 0b111

# record kinds
KIND_VIDEO = 1
KIND_CONTROL = 2
KIND_UPLINK = 3
KIND_REPLY = 4
KIND_TIME = 5

# periods in ps
CORE_PERIOD_PS = 677.9
LANE_PERIOD_PS = 3998.8

# GF(2^8) tables
PRIMITIVE_POLYNOMIAL = 0x11D
FIRST_ROOT = 0

EXP = np.zeros(512, dtype=np.int64)
LOG = np.zeros(256, dtype=np.int64)
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= PRIMITIVE_POLYNOMIAL
EXP[255:510] = EXP[0:255]
EXP_LIST = [int(value) for value in EXP]
LOG_LIST = [int(value) for value in LOG]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP_LIST[LOG_LIST[a] + LOG_LIST[b]]


def gf_div(a, b):
    if b == 0:
        raise ZeroDivisionError("division by zero in GF(2^8)")
    if a == 0:
        return 0
    return EXP_LIST[(LOG_LIST[a] - LOG_LIST[b]) % 255]


def gf_pow(power):
    return EXP_LIST[power % 255]


def poly_eval(coefficients, x):
    """Evaluate a polynomial given lowest power first."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def generator_polynomial(first_root=FIRST_ROOT):
    """Coefficients of prod (x - alpha^i), lowest power first."""
    polynomial = [1]
    for index in range(PARITY_BYTES):
        root = gf_pow(first_root + index)
        product = [0] * (len(polynomial) + 1)
        for power, coefficient in enumerate(polynomial):
            product[power + 1] ^= coefficient
            product[power] ^= gf_mul(coefficient, root)
        polynomial = product
    return polynomial


def _parity_table(first_root):
    # parity of every unit message, so that encoding is a sum of scaled rows
    generator = generator_polynomial(first_root)
    table = np.zeros((DATA_BYTES, PARITY_BYTES), dtype=np.int64)
    for position in range(DATA_BYTES):
        register = [0] * PARITY_BYTES
        for index in range(DATA_BYTES):
            feedback = (1 if index == position else 0) ^ register[0]
            register = register[1:] + [0]
            if feedback:
                for tap in range(PARITY_BYTES):
                    register[tap] ^= gf_mul(feedback, generator[PARITY_BYTES - 1 - tap])
        table[position] = register
    return table


PARITY_TABLE = _parity_table(FIRST_ROOT)
PARITY_LOG = LOG[PARITY_TABLE]
PARITY_ZERO = PARITY_TABLE == 0


def rs_encode(data):
    """Systematic RS(255,239) codeword; byte 0 is the coefficient of x^254."""
    message = np.asarray(bytearray(data), dtype=np.int64)
    if message.size != DATA_BYTES:
        raise ValueError("message must have 239 bytes")
    rows = np.nonzero(message)[0]
    exponents = LOG[message[rows]][:, None] + PARITY_LOG[rows]
    terms = np.where(PARITY_ZERO[rows], 0, EXP[exponents % 255])
    parity = np.bitwise_xor.reduce(terms, axis=0) if rows.size else np.zeros(PARITY_BYTES, dtype=np.int64)
    return bytes(bytearray(data)) + bytes(int(value) for value in parity)


POSITION_POWER = np.array([CODEWORD_BYTES - 1 - index for index in range(CODEWORD_BYTES)], dtype=np.int64)


def syndromes(received, first_root=FIRST_ROOT):
    word = np.asarray(bytearray(received), dtype=np.int64)
    positions = np.nonzero(word)[0]
    if positions.size == 0:
        return [0] * PARITY_BYTES
    logs = LOG[word[positions]]
    powers = POSITION_POWER[positions]
    roots = np.arange(first_root, first_root + PARITY_BYTES, dtype=np.int64)[:, None]
    terms = EXP[(logs[None, :] + roots * powers[None, :]) % 255]
    return [int(value) for value in np.bitwise_xor.reduce(terms, axis=1)]


def berlekamp_massey(syndrome_list):
    """Error locator (lowest power first) and its register length."""
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step, syndrome in enumerate(syndrome_list):
        discrepancy = syndrome
        for index in range(1, length + 1):
            if index < len(locator):
                discrepancy ^= gf_mul(locator[index], syndrome_list[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, previous_discrepancy)
        update = locator + [0] * max(0, len(previous) + shift - len(locator))
        for index, coefficient in enumerate(previous):
            update[index + shift] ^= gf_mul(scale, coefficient)
        if 2 * length <= step:
            previous = locator
            length = step + 1 - length
            previous_discrepancy = discrepancy
            shift = 1
        else:
            shift += 1
        locator = update
    while len(locator) > 1 and locator[-1] == 0:
        locator.pop()
    return locator, length


def chien_roots(locator):
    """Byte positions i (0..254) where locator(alpha^-(254-i)) is zero."""
    coefficients = np.asarray(locator, dtype=np.int64)
    powers = np.nonzero(coefficients)[0]
    inverse = (-POSITION_POWER) % 255
    terms = EXP[(LOG[coefficients[powers]][None, :] + inverse[:, None] * powers[None, :]) % 255]
    values = np.bitwise_xor.reduce(terms, axis=1)
    return [int(position) for position in np.nonzero(values == 0)[0]]


def rs_decode(received):
    """Return (corrected codeword, symbols corrected, uncorrectable, locator)."""
    received = bytes(received)
    syndrome_list = syndromes(received)
    if not any(syndrome_list):
        return received, 0, False, [1]
    locator, length = berlekamp_massey(syndrome_list)
    degree = len(locator) - 1
    roots = chien_roots(locator)
    if length > CORRECTABLE or degree != length or len(roots) != degree:
        return received, 0, True, locator

    # Forney values for first consecutive root 0
    evaluator = [0] * PARITY_BYTES
    for index, syndrome in enumerate(syndrome_list):
        for power, coefficient in enumerate(locator):
            if index + power < PARITY_BYTES:
                evaluator[index + power] ^= gf_mul(syndrome, coefficient)
    derivative = [locator[power] if power % 2 == 1 else 0 for power in range(1, len(locator))]
    corrected = bytearray(received)
    for position in roots:
        locator_value = gf_pow(POSITION_POWER[position])
        inverse = gf_pow(-int(POSITION_POWER[position]))
        numerator = gf_mul(gf_pow((1 - FIRST_ROOT) * int(POSITION_POWER[position])), poly_eval(evaluator, inverse))
        denominator = poly_eval(derivative, inverse)
        if denominator == 0 or locator_value == 0:
            return received, 0, True, locator
        corrected[position] ^= gf_div(numerator, denominator)
    if any(syndromes(corrected)):
        return received, 0, True, locator
    return bytes(corrected), degree, False, locator


def inject_errors(codeword, positions, values):
    damaged = bytearray(codeword)
    for position, value in zip(positions, values):
        damaged[position] ^= value
    return bytes(damaged)


def make_correctable(codeword, count, rng, protect=()):
    """Add exactly count symbol errors at random positions."""
    choices = [position for position in range(CODEWORD_BYTES) if position not in protect]
    positions = rng.sample(choices, count)
    values = [rng.randrange(1, 256) for _ in positions]
    return inject_errors(codeword, positions, values)


def make_uncorrectable(codeword, rng, forced=None, extra=(9, 12), check=None):
    """Damage a codeword beyond correction so that no decoder changes a byte.

    The error locator must have degree 8 or less and no root among the 255
    positions. Then every bounded-distance decoder leaves the word as received
    and reports it uncorrectable, so the expected record is defined.
    forced maps byte positions to the byte value they must take.
    """
    forced = dict(forced or {})
    base = bytearray(codeword)
    for position, value in forced.items():
        base[position] = value
    for _ in range(2000):
        damaged = bytearray(base)
        count = rng.randint(*extra)
        free = [position for position in range(CODEWORD_BYTES) if position not in forced]
        for position in rng.sample(free, count):
            damaged[position] ^= rng.randrange(1, 256)
        syndrome_list = syndromes(damaged)
        locator, length = berlekamp_massey(syndrome_list)
        if length > CORRECTABLE or len(locator) - 1 > CORRECTABLE:
            continue
        if chien_roots(locator):
            continue
        if check is not None and not check(bytes(damaged)):
            continue
        return bytes(damaged)
    raise RuntimeError("no uncorrectable pattern found")


# frame layout
def codeword_start(k):
    """Aligned body word and byte where codeword k starts."""
    bit = 64 + 2040 * k
    return bit // 64, (bit % 64) // 8


def codeword_end(k):
    """Aligned body word and byte of codeword k's last symbol."""
    bit = 64 + 2040 * k + 2039
    return bit // 64, (bit % 64) // 8


def build_frame(codewords, sync_word=SYNC_WORD):
    if len(codewords) != CODEWORDS_PER_FRAME:
        raise ValueError("a frame has 8 codewords")
    frame = sync_word.to_bytes(8, "big") + b"".join(bytes(codeword) for codeword in codewords)
    assert len(frame) == FRAME_BYTES
    return frame


def frame_words(frame):
    return [int.from_bytes(frame[8 * index:8 * index + 8], "big") for index in range(FRAME_WORDS)]


def slot_start(k, uplink_slots):
    return k == 0 or (uplink_slots > 0 and k == 8 - uplink_slots)


def is_uplink(k, uplink_slots):
    return uplink_slots > 0 and k >= 8 - uplink_slots


# packets
def packet_headers(length, flags, key_index, packet_number, payload_type, stream_id, rng):
    header = bytearray(rng.randrange(256) for _ in range(HEADER_BYTES))
    header[0] = PACKET_MARK
    header[1] = flags
    header[2:4] = length.to_bytes(2, "big")
    header[8] = key_index
    header[9:13] = packet_number.to_bytes(4, "big")
    header[16] = payload_type
    header[17] = stream_id
    return bytes(header)


# stamps
def gray(count, width=12):
    value = count & ((1 << width) - 1)
    return value ^ (value >> 1)


def gray_to_binary(code):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value


def wide_gray_low_bits(count, width=12):
    """Low bits of a wider Gray code, which is not itself a Gray sequence."""
    return (count ^ (count >> 1)) & ((1 << width) - 1)


def bit_time_units(bit_period_ps=62.5, core_period_ps=CORE_PERIOD_PS):
    """Bit time in 2^-16 core cycles, the bit_time register value."""
    return round(bit_period_ps / core_period_ps * 65536)


def codeword_first_bit(p, k):
    """Raw word (from the one holding the sync word's first bit) and bit offset of codeword k's first bit."""
    bit = p + 64 + 2040 * k
    return bit // 64, bit % 64


def lane_stamp(count_lane, offset, bit_time=BIT_TIME_DEFAULT):
    """12.4 stamp of a codeword whose first bit is at offset within a raw word captured at count_lane."""
    return ((count_lane << 4) - (((64 - offset) * bit_time) >> 12)) & 0xFFFF


def extend_stamp(stamp16, core_count):
    """32.4 stamp extended against the core count when the word leaves the elastic buffer."""
    difference = ((core_count & 0xFFF) - (stamp16 >> 4)) % 4096
    integer = (core_count - difference) & 0xFFFFFFFF
    return (integer << 4) | (stamp16 & 0xF)


def corrected_stamp(extended, cable_delay):
    """32-bit header stamp after the cable-delay subtraction, rounded once."""
    corrected = (extended - cable_delay) % (1 << 36)
    return ((corrected + 8) >> 4) & 0xFFFFFFFF


def stamp_older(first, second):
    """True when stamp first is older than second by the sign of the 32-bit difference."""
    return ((first - second) & 0xFFFFFFFF) >= 0x80000000


def merge_choice(candidates):
    """Pick the source to send from (index, stamp) pairs: oldest stamp, ties to the lower index."""
    best = None
    for index, stamp in sorted(candidates):
        if best is None or stamp_older(stamp, best[1]):
            best = (index, stamp)
    return best[0] if best else None


# lane front end
HUNT, CHECK, LOCK = "hunt", "check", "lock"


class FrontEnd:
    """Word-level model of the sync search, thresholds and forwarding."""

    def __init__(self, lock_threshold=LOCK_THRESHOLD_DEFAULT, loss_threshold=LOSS_THRESHOLD_DEFAULT):
        self.lock_threshold = max(1, lock_threshold)
        self.loss_threshold = max(1, loss_threshold)
        self.state = HUNT
        self.previous = None
        self.offset = 0
        self.index = 0
        self.good = 0
        self.missed = 0
        self.forwarding = False
        self.frame_start = 0
        self.events = []
        self.frames = []

    def _aligned(self, window):
        return (window >> (64 - self.offset)) & WORD_MASK

    def _start_frame(self, raw_index, forward):
        self.index = 0
        self.frame_start = (raw_index - 1) * 64 + self.offset
        self.forwarding = forward
        self.frames.append((self.frame_start, forward, self.state))

    def word(self, raw_index, data, status):
        if not status & 1:
            if self.state == LOCK and self.forwarding and 1 <= self.index < FRAME_WORDS - 1:
                self.events.append(("cut", status))
            self.state = HUNT
            self.forwarding = False
            self.previous = data
            return
        if self.previous is None:
            self.previous = data
            return
        window = (self.previous << 64) | data
        self.previous = data

        # search every offset, lowest first
        if self.state == HUNT:
            for offset in range(64):
                if (window >> (64 - offset)) & WORD_MASK == SYNC_WORD:
                    self.offset = offset
                    self.good = 1
                    self.missed = 0
                    self.state = LOCK if self.good >= self.lock_threshold else CHECK
                    self._start_frame(raw_index, self.state == LOCK)
                    break
            return

        # count aligned words and check each sync word
        self.index = (self.index + 1) % FRAME_WORDS
        aligned = self._aligned(window)
        if self.index == 0:
            if aligned == SYNC_WORD:
                self.missed = 0
                if self.state == CHECK:
                    self.good += 1
                    if self.good >= self.lock_threshold:
                        self.state = LOCK
                self._start_frame(raw_index, self.state == LOCK)
            elif self.state == CHECK:
                self.state = HUNT
                self.forwarding = False
            else:
                self.missed += 1
                if self.missed >= self.loss_threshold:
                    self.state = HUNT
                    self.forwarding = False
                else:
                    self._start_frame(raw_index, True)
            return
        if self.forwarding:
            self.events.append(("word", self.frame_start, self.index, aligned, status))


def assemble_codewords(events):
    """Turn forwarded body words into codeword and break events, as the decoder input stage sees them."""
    output = []
    body = bytearray()
    frame_start = None
    statuses = {}
    for event in events:
        if event[0] == "cut":
            if frame_start is not None and len(body) > 0:
                output.append(("break",))
            body = bytearray()
            frame_start = None
            continue
        _, start, index, data, status = event
        if index == 1:
            if frame_start is not None and 0 < len(body) < FRAME_BYTES - 8:
                output.append(("break",))
            body = bytearray()
            frame_start = start
            statuses = {}
        if start != frame_start:
            continue
        statuses[index] = status
        body += data.to_bytes(8, "big")
        for k in range(CODEWORDS_PER_FRAME):
            end_word, _ = codeword_end(k)
            if end_word == index:
                first = 255 * k
                start_word, _ = codeword_start(k)
                output.append(("codeword", k, bytes(body[first:first + CODEWORD_BYTES]), statuses[start_word],
                               start + 64 + 2040 * k))
    return output


# records
def header_word(kind, link, opens, loss, status, k, stream_id, flags, stamp=0):
    return ((kind << 60) | (link << 58) | (opens << 57) | (loss << 56) | (status << 52) | (k << 48)
            | (stream_id << 40) | (flags << 32) | (stamp & 0xFFFFFFFF))


def trailer_word(byte_count, uncorrectable, ends, corrected, key_index, packet_number):
    return ((byte_count << 56) | (uncorrectable << 55) | (ends << 54) | (corrected << 48) | (key_index << 40)
            | ((packet_number & 0xFFFFFFFF) << 8))


def payload_words(payload):
    padded = bytes(payload) + bytes(-len(payload) % 8)
    return [int.from_bytes(padded[index:index + 8], "big") for index in range(0, len(padded), 8)]


class Record:
    def __init__(self, link, kind, header, payload, trailer, start_bit, k):
        self.link = link
        self.kind = kind
        self.header = header
        self.payload = payload
        self.trailer = trailer
        self.start_bit = start_bit
        self.k = k

    @property
    def stream(self):
        return 2 * self.link + (0 if self.kind == KIND_VIDEO else 1)

    @property
    def words(self):
        return [self.header] + payload_words(self.payload) + [self.trailer]


class Follower:
    """Link-layer follower: one record per codeword that carries headers or payload of a packet."""

    def __init__(self, link, uplink_slots=0, filter_bits=FILTER_DEFAULT, queue_free=None):
        self.link = link
        self.uplink_slots = uplink_slots
        self.filter_bits = filter_bits
        self.queue_free = queue_free
        self.packet = None
        self.dropping = False
        self.dropping_packet = False
        self.loss = 0
        self.records = []
        self.dropped = 0

    def breaks(self):
        self.packet = None

    def codeword(self, k, data, uncorrectable, corrected, status, start_bit):
        if slot_start(k, self.uplink_slots):
            self.packet = None
            self.dropping = False
        if self.dropping:
            return None

        # open or continue
        record = None
        if self.packet is None:
            if data[0] == PACKET_MARK:
                length = int.from_bytes(data[2:4], "big")
                if is_uplink(k, self.uplink_slots):
                    kind = KIND_UPLINK
                elif data[16] == 0x01:
                    kind = KIND_VIDEO
                else:
                    kind = KIND_CONTROL
                self.packet = {
                    "kind": kind, "flags": data[1], "key": data[8], "number": int.from_bytes(data[9:13], "big"),
                    "stream": data[17], "remaining": length,
                }
                self.dropping_packet = False
                count = min(length, FIRST_PAYLOAD_BYTES)
                payload = data[HEADER_BYTES:HEADER_BYTES + count]
                opens = 1
        else:
            count = min(self.packet["remaining"], DATA_BYTES)
            payload = data[:count]
            opens = 0
        if self.packet is not None:
            packet = self.packet
            packet["remaining"] -= count
            ends = int(packet["remaining"] == 0)
            header = header_word(packet["kind"], self.link, opens, 0, status, k, packet["stream"], packet["flags"])
            trailer = trailer_word(count, int(uncorrectable), ends, 0 if uncorrectable else corrected,
                                   packet["key"], packet["number"])
            record = Record(self.link, packet["kind"], header, bytes(payload), trailer, start_bit, k)
            if ends:
                self.packet = None
            self._write(record, packet)
        if uncorrectable:
            self.packet = None
            self.dropping = True
        return record

    def _write(self, record, packet):
        filter_bit = {KIND_VIDEO: 0, KIND_CONTROL: 1, KIND_UPLINK: 2}[record.kind]
        if not (self.filter_bits >> filter_bit) & 1:
            return

        # admission, only when a queue model is given
        if self.queue_free is not None:
            if not self.dropping_packet and self.queue_free(record) < 32:
                self.dropping_packet = True
            if self.dropping_packet or packet.get("dropped"):
                packet["dropped"] = True
                self.dropped += 1
                self.loss = 1
                return
        if self.loss:
            record.header |= 1 << 56
            self.loss = 0
        self.records.append(record)


def link_records(raw_words, link, settings):
    """Expected records of one link from its valid raw words [(data, status)]."""
    front_end = FrontEnd(settings.get("lock", LOCK_THRESHOLD_DEFAULT), settings.get("loss", LOSS_THRESHOLD_DEFAULT))
    for raw_index, (data, status) in enumerate(raw_words):
        front_end.word(raw_index, data, status)
    follower = Follower(link, settings.get("uplink_slots", 0), settings.get("filter", FILTER_DEFAULT))
    decoded = []
    for event in assemble_codewords(front_end.events):
        if event[0] == "break":
            follower.breaks()
            decoded.append(event)
            continue
        _, k, received, status, start_bit = event
        corrected, count, uncorrectable, _ = rs_decode(received)
        follower.codeword(k, corrected[:DATA_BYTES], uncorrectable, count, status, start_bit)
        decoded.append(("codeword", k, count, uncorrectable, start_bit))
    return follower.records, front_end, decoded
