"""Reference model of the IST stream path, the bench core, the EDF order and the test outcome flags.

Where the specification leaves room, the model reads it as follows:
- Window w < N shifts the stimulus of pattern w, and window N shifts zeros without updating the ring.
- The response of a shift pulse is c_k[L-1] as it was before that shift.
- A capture computes every cell from the values that all cells held before it.
- The ring and the MISR start at 0 at the start of every test.
- A checkpoint follows window w (1..N) where C != 0 and w mod C == 0, and window N, once.
- Bit j of M0 masks channel j and bit j of M1 masks channel 64 + j.
- The masks of window 0 are laid out but never used, because window 0 is not compacted.
- A fault (p, k, i) flips cell i of chain k just after the capture that follows window p.
- The EDF order is taken at the written timebase, and each test end moves its descriptor on by one period.
- The outcome flags change once per clk_core cycle, and a CONTROL write counts in the cycle in which its clear acts.
- The abandoned-test flags of version 3 are outcome flags in every respect but the events that set them.
"""

CHANNELS = 128
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
FEEDBACK = 0x1B
TIME_BITS = 48
TIME_MASK = (1 << TIME_BITS) - 1

# bit k set where (k + i) is odd, for even and odd cell index i
PARITY = (
    sum(1 << k for k in range(CHANNELS) if k % 2 == 1),
    sum(1 << k for k in range(CHANNELS) if k % 2 == 0),
)


# Ring generator

def inject_bit_by_bit(slice_value):
    spread = 0
    for j in range(32):
        spread |= ((slice_value >> j) & 1) << (2 * j)
    return spread


INJECT_TABLE = [inject_bit_by_bit(value) for value in range(256)]


def inject(slice_value):
    spread = 0
    for position in range(4):
        spread |= INJECT_TABLE[(slice_value >> (8 * position)) & 0xFF] << (16 * position)
    return spread


def ring_update(ring, slice_value):
    feedback = FEEDBACK if ring >> 63 else 0
    return ((ring << 1) & MASK64) ^ feedback ^ inject(slice_value)


# Phase shifter

def tap_triples():
    triples = []
    for k in range(CHANNELS):
        h = k // 64
        triples.append((k % 64, (5 * k + 17 + 5 * h) % 64, (21 * k + 37 + 9 * h) % 64))
    return triples


TAPS = tap_triples()


def phase_output(ring, channel):
    first, second, third = TAPS[channel]
    return ((ring >> first) ^ (ring >> second) ^ (ring >> third)) & 1


def phase_tables():
    """The phase shifter is linear, so one table per ring byte gives the vector in eight look-ups."""
    columns = [
        sum(phase_output(1 << bit, k) << k for k in range(CHANNELS))
        for bit in range(64)
    ]
    tables = []
    for position in range(8):
        table = [0] * 256
        for value in range(1, 256):
            lowest = value & -value
            table[value] = table[value ^ lowest] ^ columns[8 * position + lowest.bit_length() - 1]
        tables.append(table)
    return tables


PHASE_TABLES = phase_tables()


def phase_shift(ring):
    vector = 0
    for position, table in enumerate(PHASE_TABLES):
        vector ^= table[(ring >> (8 * position)) & 0xFF]
    return vector


# X-mask, compactor, MISR

def observe(response, mask_low, mask_high):
    return response & ((mask_high << 64) | mask_low)


def compact_bit_by_bit(masked, pairs=64):
    result = 0
    for i in range(pairs):
        result |= (((masked >> (2 * i)) ^ (masked >> (2 * i + 1))) & 1) << i
    return result


COMPACT_TABLE = [compact_bit_by_bit(value, 4) for value in range(256)]


def compact(masked):
    result = 0
    for position in range(16):
        result |= COMPACT_TABLE[(masked >> (8 * position)) & 0xFF] << (4 * position)
    return result


def misr_update(signature, compacted):
    feedback = FEEDBACK if signature >> 63 else 0
    return ((signature << 1) & MASK64) ^ feedback ^ compacted


# Header entry and pattern-set layout

def header_word(start, patterns, length, rate, base, interval):
    widths = ((start, 12), (patterns, 12), (length, 10), (rate, 2), (base, 8), (interval, 12))
    if any(not 0 <= value < 1 << width for value, width in widths):
        raise ValueError("header field out of range")
    return start | patterns << 12 | length << 24 | rate << 34 | base << 36 | interval << 44


def header_fields(word):
    fields = {
        "start": word & 0xFFF,
        "patterns": (word >> 12) & 0xFFF,
        "length": (word >> 24) & 0x3FF,
        "rate": (word >> 34) & 0x3,
        "base": (word >> 36) & 0xFF,
        "interval": (word >> 44) & 0xFFF,
    }
    if fields["patterns"] < 1:
        raise ValueError("pattern count must be 1..4095")
    if fields["length"] % 2 or not 8 <= fields["length"] <= 1022:
        raise ValueError("chain length must be even, 8..1022")
    return fields


def word_count(patterns, length):
    return patterns * (2 + length // 2) + 2


def layout(masks, stimulus):
    """Masks are N + 1 pairs (M0, M1), stimulus is N lists of L/2 words."""
    if len(masks) != len(stimulus) + 1:
        raise ValueError("a set needs one mask pair more than patterns")
    words = []
    for pair, pattern in zip(masks, stimulus):
        words.extend(pair)
        words.extend(pattern)
    words.extend(masks[-1])
    return words


def window_masks(words, window, length):
    offset = window * (2 + length // 2)
    return words[offset], words[offset + 1]


def stimulus_slice(words, pattern, shift, length):
    word = words[pattern * (2 + length // 2) + 2 + shift // 2]
    return word >> 32 if shift % 2 else word & MASK32


def checkpoint_windows(patterns, interval):
    windows = [w for w in range(1, patterns) if interval and w % interval == 0]
    return windows + [patterns]


# Bench core

def rotate_down(vector):
    """Bit k of the result is bit (k + 1) mod 128 of the vector."""
    return (vector >> 1) | ((vector & 1) << (CHANNELS - 1))


class BenchCore:
    """Cell vector i holds cell i of every chain, chain k in bit k."""

    def __init__(self, length, cells=None):
        self.length = length
        self.cells = list(cells) if cells is not None else [0] * length
        if len(self.cells) != length:
            raise ValueError("one cell vector per chain position")

    @classmethod
    def random(cls, length, rng):
        return cls(length, [rng.getrandbits(CHANNELS) for _ in range(length)])

    def output(self):
        return self.cells[-1]

    def shift(self, chain_in):
        self.cells.pop()
        self.cells.insert(0, chain_in)

    def capture(self):
        old = self.cells
        self.cells = [
            old[i] ^ rotate_down(old[(i + 1) % self.length]) ^ PARITY[i % 2]
            for i in range(self.length)
        ]

    def flip(self, chain, cell):
        self.cells[cell] ^= 1 << chain


# Stream

def run_stream(header, words, core, fault=None):
    """Returns the MISR at every checkpoint, checkpoint 0 first."""
    fields = header_fields(header)
    patterns = fields["patterns"]
    length = fields["length"]
    if len(words) != word_count(patterns, length):
        raise ValueError("word count does not match the header")
    if core.length != length:
        raise ValueError("core chain length does not match the header")
    checkpoints = set(checkpoint_windows(patterns, fields["interval"]))

    ring = 0
    signature = 0
    signatures = []
    for window in range(patterns + 1):
        mask_low, mask_high = window_masks(words, window, length)
        for shift in range(length):
            if window < patterns:
                ring = ring_update(ring, stimulus_slice(words, window, shift, length))
                chain_in = phase_shift(ring)
            else:
                chain_in = 0
            if window >= 1:
                masked = observe(core.output(), mask_low, mask_high)
                signature = misr_update(signature, compact(masked))
            core.shift(chain_in)

        if window in checkpoints:
            signatures.append(signature)

        if window < patterns:
            core.capture()
            if fault is not None and fault[0] == window:
                core.flip(fault[1], fault[2])
    return signatures


def fault_bitmap(header, words, fault, cells, golden=None):
    """Bit j is set where checkpoint j fails with the fault injected."""
    length = header_fields(header)["length"]
    if golden is None:
        golden = run_stream(header, words, BenchCore(length, cells))
    faulty = run_stream(header, words, BenchCore(length, cells), fault)
    return sum(1 << j for j, (good, bad) in enumerate(zip(golden, faulty)) if good != bad)


# Time compare and EDF order

def before_or_at(first, second):
    return (second - first) & TIME_MASK < 1 << (TIME_BITS - 1)


def descriptor_words(core, pattern_set, period, deadline, release, enable=1):
    return [
        core | pattern_set << 8 | enable << 16,
        period | deadline << 32,
        release & TIME_MASK,
    ]


def descriptor_fields(words):
    release = words[2] & TIME_MASK
    relative = words[1] >> 32
    return {
        "core": words[0] & 0x3,
        "set": (words[0] >> 8) & 0xFF,
        "enable": (words[0] >> 16) & 1,
        "period": words[1] & MASK32,
        "relative": relative,
        "release": release,
        "deadline": (release + relative) & TIME_MASK,
    }


def edf_order(timebase, descriptors, limit=None):
    """Descriptor indices in start order while the timebase stands still."""
    table = [descriptor_fields(words) for words in descriptors]
    limit = len(table) + 1 if limit is None else limit
    order = []
    while len(order) < limit:
        pending = [
            index for index, entry in enumerate(table)
            if entry["enable"] and before_or_at(entry["release"], timebase)
        ]
        if not pending:
            break
        chosen = pending[0]
        for index in pending[1:]:
            if not before_or_at(table[chosen]["deadline"], table[index]["deadline"]):
                chosen = index
        order.append(chosen)

        entry = table[chosen]
        entry["release"] = (entry["release"] + entry["period"]) & TIME_MASK
        entry["deadline"] = (entry["release"] + entry["relative"]) & TIME_MASK
    return order


# Identity and test outcome flags

ID_CODE = 0x1570
DESCRIPTORS = 12

# ID[15:8] reads 1 in release 1.1, 2 in releases 1.2 and 2.0, and 3 in release 2.1
RELEASES = {1: "1.1", 2: "1.2", 3: "2.1"}
LATEST = 3

TEST_PASS = 1
TEST_FAIL = 2
WAKE_ABORT = 3
QUIESCE_TIMEOUT = 4
DEADLINE_MISS = 5
RELEASE_TIMEOUT = 6
RESET_CORE = 7
RESET_FABRIC = 8


def id_word(version=LATEST, descriptors=DESCRIPTORS):
    return ID_CODE << 16 | version << 8 | descriptors


class OutcomeFlags:
    """STATUS[59:48]: bit c is set by a pass of core c, bit 4 + c by a fail and, from version 3, bit 8 + c by a wake
    abort or a quiesce timeout. Version 1 has no flags."""

    def __init__(self, version=LATEST):
        self.version = version
        self.flags = 0

    def cycle(self, code=None, core=0, clear=False):
        """One clk_core cycle, with the event that the scheduler raises in it and whether a clear acts in it."""
        if self.version < 2:
            return
        if clear:
            self.flags = 0
        if code == TEST_PASS:
            self.flags |= 1 << core
        elif code == TEST_FAIL:
            self.flags |= 1 << (4 + core)
        elif code in (WAKE_ABORT, QUIESCE_TIMEOUT) and self.version >= 3:
            self.flags |= 1 << (8 + core)

    def core_reset(self):
        self.flags = 0

    def fabric_reset(self):
        """A fabric-domain reset alone leaves the flags as they are."""

    def status(self):
        return self.flags << 48
