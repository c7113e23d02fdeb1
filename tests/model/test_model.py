import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import gen_cases
import ist_model as model

CASES = ROOT / "tests" / "cases"
MASK128 = (1 << 128) - 1

# name: header index, S, L, N, C, B
SETS = {
    "full": (0, 0x1C0, 128, 24, 6, 0),
    "short": (3, 0x900, 8, 4, 1, 16),
    "bankend": (4, 0x9C2, 16, 6, 3, 24),
    "nondiv": (5, 0xC00, 8, 5, 2, 32),
    "next": (6, 0xD00, 128, 8, 4, 40),
}


def read_hex(name):
    words = []
    for line in (CASES / name).read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        assert len(line) == 16, f"{name}: {line!r} is not 16 hex digits"
        words.append(int(line, 16))
    return words


def read_set(name):
    words = read_hex(f"set_{name}.hex")
    header, count, checkpoints, faults = words[:4]
    pattern = words[4:4 + count]
    golden = words[4 + count:4 + count + checkpoints]
    fault_words = words[4 + count + checkpoints:]
    assert len(fault_words) == 2 * faults
    fault_list = []
    for index in range(faults):
        word, bitmap = fault_words[2 * index:2 * index + 2]
        fault_list.append(((word >> 48) & 0xFFFF, (word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF, bitmap))
    return header, pattern, golden, fault_list


def vector(*channels):
    return sum(1 << k for k in channels)


# Ring generator and phase shifter

def test_injection_by_hand():
    assert model.inject(0xFFFFFFFF) == 0x5555555555555555
    assert model.inject(0x80000001) == 0x4000000000000001
    assert model.inject(0x0000000A) == 0x44


def test_ring_update_by_hand():
    assert model.ring_update(0x8000000000000001, 0x3) == 0x1C
    assert model.ring_update(0x4000000000000000, 0x0) == 0x8000000000000000
    assert model.ring_update(0x8000000000000000, 0x0) == 0x1B
    assert model.ring_update(0, 0x80000000) == 1 << 62


def test_phase_shift_of_single_ring_bits():
    assert model.phase_shift(1) == vector(0, 35, 47, 64, 74, 98)
    assert model.phase_shift(1 << 22) == vector(1, 22, 45, 64, 72, 86)
    assert model.phase_shift(0) == 0


def test_phase_shift_matches_the_tap_formula():
    rng = random.Random(7)
    for _ in range(200):
        ring = rng.getrandbits(64)
        expected = 0
        for k in range(128):
            h = k // 64
            bit = (ring >> (k % 64)) ^ (ring >> ((5 * k + 17 + 5 * h) % 64)) ^ (ring >> ((21 * k + 37 + 9 * h) % 64))
            expected |= (bit & 1) << k
        assert model.phase_shift(ring) == expected


def test_tap_triples_are_distinct():
    triples = model.tap_triples()
    assert len(triples) == 128
    assert all(len(set(triple)) == 3 for triple in triples)
    assert len({frozenset(triple) for triple in triples}) == 128


# X-mask, compactor, MISR

def test_mask_and_compactor_by_hand():
    assert model.observe(vector(0, 64, 127), 0x1, 0x1) == vector(0, 64)
    assert model.compact(0b0110) == 0b11
    assert model.compact(0b0011) == 0
    assert model.compact(1 << 127) == 1 << 63
    assert model.compact(vector(126, 127)) == 0
    rng = random.Random(8)
    for _ in range(200):
        masked = rng.getrandbits(128)
        assert model.compact(masked) == model.compact_bit_by_bit(masked)


def test_misr_of_known_sequence():
    signature = 0
    for value in [1] + [0] * 63:
        signature = model.misr_update(signature, value)
    assert signature == 1 << 63
    assert model.misr_update(signature, 0) == 0x1B
    assert model.misr_update(signature, 0x4) == 0x1F
    assert model.misr_update(0x1A, model.MASK64) == 0xFFFFFFFFFFFFFFCB


# Bench core

def test_shift_moves_cells_towards_the_output():
    core = model.BenchCore(8)
    core.shift(0xABC)
    for _ in range(6):
        assert core.output() == 0
        core.shift(0)
    assert core.output() == 0
    core.shift(0)
    assert core.output() == 0xABC


def test_capture_by_hand():
    odd = sum(1 << k for k in range(1, 128, 2))
    even = odd >> 1
    core = model.BenchCore(4)
    core.capture()
    assert core.cells == [odd, even, odd, even]

    core = model.BenchCore(4)
    core.flip(5, 2)
    core.capture()
    assert core.cells == [odd, even ^ (1 << 4), odd ^ (1 << 5), even]

    core = model.BenchCore(4)
    core.flip(0, 0)
    core.capture()
    assert core.cells == [odd ^ 1, even, odd, even ^ (1 << 127)]


def test_bench_core_matches_cell_by_cell_model():
    rng = random.Random(9)
    length = 10
    cells = [[rng.getrandbits(1) for _ in range(length)] for _ in range(128)]
    core = model.BenchCore(length, [sum(cells[k][i] << k for k in range(128)) for i in range(length)])
    for step in range(60):
        if step % 7 == 6:
            cells = [
                [cells[k][i] ^ cells[(k + 1) % 128][(i + 1) % length] ^ ((k + i) % 2) for i in range(length)]
                for k in range(128)
            ]
            core.capture()
        else:
            chain_in = rng.getrandbits(128)
            cells = [[(chain_in >> k) & 1] + cells[k][:-1] for k in range(128)]
            core.shift(chain_in)
        assert core.output() == sum(cells[k][length - 1] << k for k in range(128))
        assert core.cells == [sum(cells[k][i] << k for k in range(128)) for i in range(length)]


# Header and layout

def test_header_packing_by_hand():
    word = model.header_word(0x1C0, 24, 128, 0, 0, 6)
    assert word == 0x00006000800181C0
    assert model.header_word(0x9C2, 6, 16, 2, 24, 3) == 0x00003188100069C2
    fields = model.header_fields(0x000028240800ED00)
    assert fields == {"start": 0xD00, "patterns": 0x00E, "length": 8, "rate": 1, "base": 0x82, "interval": 2}
    with pytest.raises(ValueError):
        model.header_fields(model.header_word(0, 4, 9, 0, 0, 1))
    with pytest.raises(ValueError):
        model.header_word(0, 4096, 8, 0, 0, 1)


def test_word_count_and_layout():
    assert model.word_count(24, 128) == 1586
    assert model.word_count(6, 16) == 62
    masks = [(10 * w, 10 * w + 1) for w in range(4)]
    stimulus = [[100 * (p + 1) + j for j in range(4)] for p in range(3)]
    words = model.layout(masks, stimulus)
    assert len(words) == model.word_count(3, 8)
    assert words[:8] == [0, 1, 100, 101, 102, 103, 10, 11]
    assert words[-2:] == [30, 31]
    assert model.window_masks(words, 2, 8) == (20, 21)
    assert model.stimulus_slice(words, 1, 5, 8) == 0
    words[6 + 2 + 2] = 0x89ABCDEF_01234567
    assert model.stimulus_slice(words, 1, 4, 8) == 0x01234567
    assert model.stimulus_slice(words, 1, 5, 8) == 0x89ABCDEF


def test_checkpoint_windows():
    assert model.checkpoint_windows(5, 2) == [2, 4, 5]
    assert model.checkpoint_windows(24, 6) == [6, 12, 18, 24]
    assert model.checkpoint_windows(4, 1) == [1, 2, 3, 4]
    assert model.checkpoint_windows(4, 0) == [4]


# Stream

def test_stream_of_zero_stimulus_by_hand():
    words = model.layout([(model.MASK64, model.MASK64)] * 2, [[0] * 4])
    header = model.header_word(0, 1, 8, 0, 0, 0)
    assert model.run_stream(header, words, model.BenchCore(8)) == [0x752]
    core = model.BenchCore.random(8, random.Random(3))
    assert model.run_stream(header, words, core) == [0x752]


def literal_stream(header, words, cells, fault=None):
    """The stream and the bench core written out cell by cell, without the vector tricks of the model."""
    fields = model.header_fields(header)
    patterns, length, interval = fields["patterns"], fields["length"], fields["interval"]
    stride = 2 + length // 2
    chains = [[(cells[i] >> k) & 1 for i in range(length)] for k in range(128)]
    ring = signature = 0
    signatures = []
    for window in range(patterns + 1):
        mask = words[window * stride + 1] << 64 | words[window * stride]
        for shift in range(length):
            chain_in = [0] * 128
            if window < patterns:
                word = words[window * stride + 2 + shift // 2]
                piece = (word >> (32 * (shift % 2))) & 0xFFFFFFFF
                injected = sum(((piece >> j) & 1) << (2 * j) for j in range(32))
                ring = ((ring << 1) & model.MASK64) ^ (0x1B if ring >> 63 else 0) ^ injected
                for k in range(128):
                    h = k // 64
                    taps = (k % 64, (5 * k + 17 + 5 * h) % 64, (21 * k + 37 + 9 * h) % 64)
                    chain_in[k] = sum((ring >> tap) & 1 for tap in taps) % 2
            if window >= 1:
                observed = [chains[k][length - 1] & (mask >> k) & 1 for k in range(128)]
                compacted = sum((observed[2 * i] ^ observed[2 * i + 1]) << i for i in range(64))
                signature = ((signature << 1) & model.MASK64) ^ (0x1B if signature >> 63 else 0) ^ compacted
            chains = [[chain_in[k]] + chains[k][:-1] for k in range(128)]
        if window >= 1 and ((interval and window % interval == 0) or window == patterns):
            signatures.append(signature)
        if window < patterns:
            chains = [
                [chains[k][i] ^ chains[(k + 1) % 128][(i + 1) % length] ^ ((k + i) % 2) for i in range(length)]
                for k in range(128)
            ]
            if fault and fault[0] == window:
                chains[fault[1]][fault[2]] ^= 1
    return signatures


@pytest.mark.parametrize("name", ["short", "nondiv", "bankend"])
def test_stream_matches_cell_by_cell_model(name):
    header, words, golden, faults = read_set(name)
    length = model.header_fields(header)["length"]
    cells = model.BenchCore.random(length, random.Random(11)).cells
    assert literal_stream(header, words, cells) == golden
    pattern, chain, cell, _ = faults[0]
    faulty = literal_stream(header, words, cells, (pattern, chain, cell))
    assert faulty == model.run_stream(header, words, model.BenchCore(length, cells), (pattern, chain, cell))


# Case files

@pytest.mark.parametrize("name", SETS)
def test_pattern_set_file(name):
    index, start, length, patterns, interval, base = SETS[name]
    header, words, golden, faults = read_set(name)
    fields = model.header_fields(header)
    assert fields == {"start": start, "patterns": patterns, "length": length, "rate": 0, "base": base, "interval": interval}
    assert len(words) == model.word_count(patterns, length)
    windows = model.checkpoint_windows(patterns, interval)
    assert len(golden) == len(windows)

    rng = random.Random(index)
    for _ in range(2):
        core = model.BenchCore.random(length, rng)
        assert model.run_stream(header, words, core) == golden

    observed = 0
    for window in range(1, patterns + 1):
        low, high = model.window_masks(words, window, length)
        observed += bin(high << 64 | low).count("1")
    assert 0.85 < observed / (128 * patterns) < 0.95


@pytest.mark.parametrize("name", SETS)
def test_fault_cases(name):
    header, words, golden, faults = read_set(name)
    fields = model.header_fields(header)
    patterns, length = fields["patterns"], fields["length"]
    windows = model.checkpoint_windows(patterns, fields["interval"])
    assert len(faults) >= 2
    assert any(pattern == patterns - 1 for pattern, _, _, _ in faults)

    cells = model.BenchCore.random(length, random.Random(5)).cells
    for pattern, chain, cell, bitmap in faults:
        assert pattern < patterns and chain < 128 and cell < length
        low, high = model.window_masks(words, pattern + 1, length)
        assert (high << 64 | low) >> chain & 1, "fault on a masked channel"
        expected = sum(1 << j for j, window in enumerate(windows) if window > pattern)
        assert bitmap == expected
        assert model.fault_bitmap(header, words, (pattern, chain, cell), cells, golden) == bitmap


def test_set_placement():
    _, start, length, patterns, _, _ = SETS["bankend"]
    assert start + model.word_count(patterns, length) - 1 == 0x9FF
    _, start, length, patterns, _, _ = SETS["full"]
    end = start + model.word_count(patterns, length) - 1
    assert end // 512 - start // 512 == 3
    spans = sorted((entry[1], entry[1] + model.word_count(entry[3], entry[2])) for entry in SETS.values())
    assert all(first[1] <= second[0] for first, second in zip(spans, spans[1:]))
    assert spans[-1][1] <= 4096


# Time compare and EDF

def test_modulo_compare_across_the_wrap():
    top = 1 << 48
    assert model.before_or_at(top - 10, 5)
    assert not model.before_or_at(5, top - 10)
    assert model.before_or_at(123, 123)
    assert model.before_or_at(0, (1 << 47) - 1)
    assert not model.before_or_at(0, 1 << 47)
    assert model.before_or_at(top - 1, 0)


def test_edf_order_by_hand():
    top = 1 << 48
    timebase = top - 100
    descriptors = [
        model.descriptor_words(0, 3, 1_000_000, 150, timebase - 100),
        model.descriptor_words(1, 3, 1_000_000, 100, timebase - 150),
        model.descriptor_words(2, 3, 1_000_000, 250, timebase - 200),
        model.descriptor_words(3, 3, 1_000_000, 10, timebase + 1),
        model.descriptor_words(0, 3, 1_000_000, 5, timebase - 90, enable=0),
    ]
    assert model.edf_order(timebase, descriptors) == [1, 0, 2]


@pytest.mark.parametrize("name", ["basic", "wrap"])
def test_scheduling_file(name):
    words = read_hex(f"edf_{name}.hex")
    timebase, count = words[:2]
    descriptors = [words[2 + 3 * index:5 + 3 * index] for index in range(count)]
    starts = words[2 + 3 * count]
    order = words[3 + 3 * count:]
    assert len(order) == starts == count
    assert model.edf_order(timebase, descriptors) == order

    fields = [model.descriptor_fields(entry) for entry in descriptors]
    for entry in fields:
        assert entry["set"] == 3 and entry["enable"] == 1
        assert model.before_or_at(entry["release"], timebase)
        assert entry["relative"] >= 20_000 and entry["period"] >= 1_000_000
        assert model.before_or_at(timebase + 1000, entry["deadline"])
        assert not model.before_or_at(entry["release"] + entry["period"], timebase + 100_000)

    deadlines = [entry["deadline"] for entry in fields]
    plain = sorted(range(count), key=lambda index: (deadlines[index], index))
    if name == "basic":
        assert timebase == 1000 and count == 8
        assert len(deadlines) - len(set(deadlines)) >= 2
        assert {entry["core"] for entry in fields} == {0, 1, 2, 3}
        assert all(deadline - timebase >= 20_000 for deadline in deadlines)
    else:
        assert timebase == (1 << 48) - 3000 and count == 6
        assert any(deadline < timebase for deadline in deadlines)
        assert any(deadline > timebase for deadline in deadlines)
        assert plain != order


def test_generator_reproduces_the_files():
    files, _ = gen_cases.case_files()
    assert sorted(files) == sorted(path.name for path in CASES.glob("*.hex"))
    for name, text in files.items():
        assert (CASES / name).read_text() == text, f"{name} is stale"


# Identity and outcome flags

def test_id_word_of_each_version():
    assert model.id_word(1) == 0x000000001570010C
    assert model.id_word(2) == 0x000000001570020C
    assert model.id_word(3) == 0x000000001570030C
    assert model.id_word() == model.id_word(3)
    assert model.RELEASES == {1: "1.1", 2: "1.2", 3: "2.1"}


def test_outcome_bits_of_each_core():
    for core in range(4):
        flags = model.OutcomeFlags()
        flags.cycle(model.TEST_PASS, core)
        assert flags.status() == 1 << (48 + core)
        flags.cycle(model.TEST_FAIL, core)
        assert flags.status() == 1 << (48 + core) | 1 << (52 + core)
    flags = model.OutcomeFlags()
    for core in range(4):
        flags.cycle(model.TEST_PASS, core)
        flags.cycle(model.TEST_FAIL, core)
    assert flags.status() == 0xFF << 48
    assert flags.flags == 0xFF


def test_other_events_set_nothing():
    others = [model.DEADLINE_MISS, model.RELEASE_TIMEOUT, model.RESET_CORE, model.RESET_FABRIC]
    aborts = [model.WAKE_ABORT, model.QUIESCE_TIMEOUT]
    for version, codes in ((2, others + aborts), (3, others)):
        for code in codes:
            for core in range(4):
                flags = model.OutcomeFlags(version)
                flags.cycle(code, core)
                flags.cycle()
                assert flags.flags == 0, f"event {code} on core {core} in version {version}"


def test_outcome_flags_are_sticky_until_cleared():
    flags = model.OutcomeFlags()
    flags.cycle(model.TEST_FAIL, 2)
    for _ in range(5):
        flags.cycle()
    flags.cycle(model.TEST_PASS, 2)
    flags.cycle(model.TEST_PASS, 0)
    assert flags.flags == 0x45
    flags.cycle(clear=True)
    assert flags.flags == 0
    flags.cycle(clear=True)
    assert flags.flags == 0


def test_test_end_in_the_cycle_of_the_clear_keeps_its_bit():
    flags = model.OutcomeFlags()
    flags.cycle(model.TEST_PASS, 1)
    flags.cycle(model.TEST_FAIL, 3)
    flags.cycle(model.TEST_PASS, 3, clear=True)
    assert flags.flags == 0x08
    flags.cycle(model.TEST_FAIL, 0)
    flags.cycle(model.TEST_FAIL, 0, clear=True)
    assert flags.flags == 0x10
    flags.cycle(model.DEADLINE_MISS, 0, clear=True)
    assert flags.flags == 0


def test_core_reset_clears_and_fabric_reset_keeps():
    flags = model.OutcomeFlags()
    flags.cycle(model.TEST_PASS, 1)
    flags.cycle(model.TEST_FAIL, 2)
    flags.fabric_reset()
    assert flags.flags == 0x42
    flags.cycle(model.TEST_PASS, 0)
    assert flags.flags == 0x43
    flags.core_reset()
    assert flags.flags == 0
    flags.cycle(model.TEST_FAIL, 3)
    assert flags.flags == 0x80


def test_version_one_has_no_outcome_flags():
    flags = model.OutcomeFlags(1)
    for core in range(4):
        flags.cycle(model.TEST_PASS, core)
        flags.cycle(model.TEST_FAIL, core, clear=True)
    assert flags.flags == 0 and flags.status() == 0


# Abandoned-test flags

def test_abandoned_bits_of_each_core():
    for core in range(4):
        for code in (model.WAKE_ABORT, model.QUIESCE_TIMEOUT):
            flags = model.OutcomeFlags()
            flags.cycle(code, core)
            assert flags.status() == 1 << (56 + core)
    flags = model.OutcomeFlags()
    for core in range(4):
        flags.cycle(model.WAKE_ABORT if core % 2 else model.QUIESCE_TIMEOUT, core)
    assert flags.status() == 0xF << 56
    assert flags.status() >> 60 == 0


def test_abandoned_example_of_the_interface():
    flags = model.OutcomeFlags()
    flags.cycle(model.WAKE_ABORT, 1)
    flags.cycle(model.QUIESCE_TIMEOUT, 3)
    assert (flags.status() >> 56) & 0xF == 0xA
    flags.cycle(model.TEST_PASS, 1)
    assert flags.status() == 1 << 49 | 1 << 57 | 1 << 59


def test_abort_in_the_cycle_of_the_clear_keeps_its_bit():
    flags = model.OutcomeFlags()
    flags.cycle(model.TEST_PASS, 0)
    flags.cycle(model.QUIESCE_TIMEOUT, 2)
    flags.cycle(model.WAKE_ABORT, 3, clear=True)
    assert flags.flags == 0x800
    flags.cycle(model.WAKE_ABORT, 1)
    flags.cycle(model.TEST_FAIL, 1, clear=True)
    assert flags.flags == 0x20
    flags.cycle(model.QUIESCE_TIMEOUT, 0, clear=True)
    assert flags.flags == 0x100
    flags.cycle(clear=True)
    assert flags.flags == 0


def test_abandoned_flags_through_resets():
    flags = model.OutcomeFlags()
    flags.cycle(model.WAKE_ABORT, 0)
    flags.cycle(model.QUIESCE_TIMEOUT, 2)
    flags.fabric_reset()
    assert flags.flags == 0x500
    flags.cycle(model.QUIESCE_TIMEOUT, 1)
    assert flags.flags == 0x700
    flags.core_reset()
    assert flags.flags == 0


def test_version_two_has_no_abandoned_flags():
    flags = model.OutcomeFlags(2)
    for core in range(4):
        flags.cycle(model.WAKE_ABORT, core)
        flags.cycle(model.QUIESCE_TIMEOUT, core)
    flags.cycle(model.TEST_PASS, 2)
    assert flags.flags == 0x04 and flags.status() == 1 << 50


def read_words(name):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0].startswith("// ") and lines[0].endswith(", written by model/gen_cases.py")
    assert lines[1] == "// rebuild: python3 model/gen_cases.py"
    words = []
    for line in lines[2:]:
        assert len(line) == 8, f"{name}: {line!r} is not 8 hex digits"
        words.append(int(line, 16))
    return words


def test_outcome_file():
    passed, failed, abandoned = 48, 52, 56
    status = 0
    kinds = set()
    aborts = set()
    seen = []
    steps = [(word >> 24, (word >> 16) & 0xFF, word & 0xFFFF) for word in read_words("outcome.hex")]
    assert len(steps) <= 40
    for number, (op, arg, expect) in enumerate(steps):
        assert 1 <= op <= 0x0B and arg & ~0x13 == 0
        core, failing = arg & 3, arg >> 4
        own = 1 << ((failed if failing else passed) + core)
        abandon_bit = 1 << (abandoned + core)
        before = (status >> 48) & 0xFFFF
        if op == 1:
            status |= own
            kinds.add((core, failing))
        elif op in (2, 4):
            assert before != 0, f"step {number} clears nothing"
            status = 0
        elif op == 3:
            assert before & ~(own >> 48) and not before & own >> 48, f"step {number} shows no meeting"
            status = own
        elif op == 0x0A:
            assert before & ~(abandon_bit >> 48) and not before & abandon_bit >> 48, f"step {number} shows no meeting"
            status = abandon_bit
            aborts.add((core, 8))
        elif op == 5:
            assert before != 0 and status & own, f"step {number}: the cut test would change the flags"
        elif op in (8, 9, 0x0B):
            assert before & (0x111 << core) == 0, f"step {number} would not show a wrong flag"
            status |= abandon_bit
            aborts.add((core, 9 if op == 0x0B else op))
        if op in (4, 5):
            assert before >> 8, f"step {number} finds no abandoned-test flag"
            assert steps[number + 1][0] == 6, f"step {number} is not followed by a STATUS read"
        if op == 7:
            assert expect == 3
        else:
            assert expect == (status >> 48) & 0xFFFF, f"step {number}"
        seen.append((op, failing))
    assert kinds == {(core, failing) for core in range(4) for failing in (0, 1)}
    assert aborts == {(core, op) for core in range(4) for op in (8, 9)}
    assert any(expect & (expect >> 4) & 0xF for _, _, expect in steps), "no core holds both kinds"
    assert any(expect & (expect >> 8) & 0xF for _, _, expect in steps), "no core has passed and been abandoned"
    for op in (2, 4, 5, 7, 8, 9, 0x0A, 0x0B):
        assert any(entry[0] == op for entry in seen), f"op {op} missing"
    assert (3, 0) in seen and (3, 1) in seen
