#!/usr/bin/env python3
"""Writes the bench's pattern sets, scheduling scenarios and outcome scenario into tests/cases/.

outcome.hex plays the test outcome and abandoned-test flags of version 3. After the two comment lines it holds one step
per line, a 32-bit word {op[7:0], arg[7:0], expect[15:0]} in 8 hex digits. Bits 1:0 of arg give the core, bit 4 is 1
for a failing test, and the other bits are 0. expect is STATUS[63:48] as the model gives it after the step, and for an
ID read it is the version (ID[15:8]). STATUS may be read after any step and must then match expect.

  op    step
  0x01  one test of the core, run to its end, passing or failing
  0x02  CONTROL write with bit 3 set (the outcome clear)
  0x03  the outcome clear acting in the cycle in which a test of the core ends, passing or failing
  0x04  core-domain reset alone in the middle of a test of the core
  0x05  fabric-domain reset alone in the middle of a test of the core
  0x06  STATUS read, the first request after the step before it, so after 0x04 or 0x05 it is sent in the first cycle
        after the reset ends
  0x07  ID read
  0x08  a test of the core that ends with WAKE_ABORT
  0x09  a test of the core that ends with QUIESCE_TIMEOUT
  0x0a  the outcome clear acting in the cycle in which a wake aborts a test of the core
  0x0b  a test of the core that ends with QUIESCE_TIMEOUT while the event queue is full, so that its event is dropped

The test cut by 0x05 goes on to its end, passing or failing as arg says. Reads do not wait for that end, and every
other step does. The scenario gives the test the outcome that its core's flag already holds, so the read after the
reset does not depend on whether the test ended before it. The tests of 0x08 to 0x0b are not retried within the
scenario.
"""

import pathlib
import random
import sys
from collections import namedtuple

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import ist_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"
OBSERVED = 0.9
SHORT_SET = 3

PatternSet = namedtuple("PatternSet", "name index start length patterns interval base seed faults")

# faults as (pattern, cell), with the chain drawn from the channels that window p + 1 observes
SETS = [
    PatternSet("full", 0, 0x1C0, 128, 24, 6, 0, 1001, [(0, 127), (6, 64), (17, 5), (23, 0)]),
    PatternSet("short", 3, 0x900, 8, 4, 1, 16, 1002, [(1, 7), (3, 0)]),
    PatternSet("bankend", 4, 0x9C2, 16, 6, 3, 24, 1003, [(2, 3), (3, 15), (5, 9)]),
    PatternSet("nondiv", 5, 0xC00, 8, 5, 2, 32, 1004, [(1, 2), (3, 6), (4, 0)]),
    PatternSet("next", 6, 0xD00, 128, 8, 4, 40, 1005, [(0, 33), (7, 127)]),
]

# outcome scenario steps
OP_TEST = 0x01
OP_CLEAR = 0x02
OP_CLEAR_AT_END = 0x03
OP_CORE_RESET = 0x04
OP_FABRIC_RESET = 0x05
OP_STATUS = 0x06
OP_ID = 0x07
OP_WAKE_ABORT = 0x08
OP_QUIESCE_TIMEOUT = 0x09
OP_CLEAR_AT_ABORT = 0x0A
OP_TIMEOUT_DROPPED = 0x0B

# steps as (op, core, failing)
OUTCOME_STEPS = [
    (OP_ID, 0, 0),
    (OP_STATUS, 0, 0),
    (OP_WAKE_ABORT, 1, 0),
    (OP_TEST, 0, 0),
    (OP_TEST, 1, 0),
    (OP_TEST, 2, 1),
    (OP_QUIESCE_TIMEOUT, 3, 0),
    (OP_TEST, 3, 1),
    (OP_TEST, 0, 1),
    (OP_CLEAR, 0, 0),
    (OP_WAKE_ABORT, 0, 0),
    (OP_QUIESCE_TIMEOUT, 2, 0),
    (OP_TEST, 1, 1),
    (OP_TEST, 3, 0),
    (OP_TEST, 2, 0),
    (OP_CLEAR_AT_END, 1, 0),
    (OP_WAKE_ABORT, 2, 0),
    (OP_QUIESCE_TIMEOUT, 0, 0),
    (OP_CLEAR_AT_ABORT, 3, 0),
    (OP_TEST, 3, 1),
    (OP_CLEAR_AT_END, 0, 1),
    (OP_WAKE_ABORT, 3, 0),
    (OP_QUIESCE_TIMEOUT, 1, 0),
    (OP_TIMEOUT_DROPPED, 2, 0),
    (OP_TEST, 2, 1),
    (OP_TEST, 1, 0),
    (OP_FABRIC_RESET, 1, 0),
    (OP_STATUS, 0, 0),
    (OP_CORE_RESET, 3, 0),
    (OP_STATUS, 0, 0),
    (OP_TEST, 3, 0),
    (OP_QUIESCE_TIMEOUT, 2, 0),
]

# descriptors as (core, period, relative deadline, release)
WRAP_TIME = (1 << 48) - 3000
SCENARIOS = {
    "basic": (1000, [
        (0, 1_000_000, 60_000, 1000),
        (1, 1_500_000, 45_000, 0),
        (2, 2_000_000, 44_500, 500),
        (3, 1_250_000, 30_001, 999),
        (0, 3_000_000, 80_000, 200),
        (1, 1_000_000, 30_000, 1000),
        (2, 4_000_000, 25_000, 1000),
        (3, 1_750_000, 99_250, 750),
    ]),
    # deadlines of 0 and 2 lie before 2^48, the others past it
    "wrap": (WRAP_TIME, [
        (0, 1_000_000, 32_500, WRAP_TIME - 30_000),
        (1, 1_200_000, 40_000, WRAP_TIME),
        (2, 1_000_000, 102_800, WRAP_TIME - 100_000),
        (3, 2_000_000, 30_000, WRAP_TIME - 5000),
        (0, 1_000_000, 25_001, WRAP_TIME - 1),
        (1, 3_000_000, 2_060_000, WRAP_TIME - 2_000_000),
    ]),
}


def random_mask(rng):
    return sum(1 << j for j in range(64) if rng.random() < OBSERVED)


def pattern_set_words(entry):
    rng = random.Random(entry.seed)
    masks = [(random_mask(rng), random_mask(rng)) for _ in range(entry.patterns + 1)]
    stimulus = [
        [rng.getrandbits(64) for _ in range(entry.length // 2)]
        for _ in range(entry.patterns)
    ]
    words = model.layout(masks, stimulus)
    header = model.header_word(entry.start, entry.patterns, entry.length, 0, entry.base, entry.interval)
    cells = model.BenchCore.random(entry.length, rng).cells
    golden = model.run_stream(header, words, model.BenchCore(entry.length, cells))

    faults = []
    for pattern, cell in entry.faults:
        low, high = masks[pattern + 1]
        observed = [k for k in range(model.CHANNELS) if ((high << 64 | low) >> k) & 1]
        chain = rng.choice(observed)
        bitmap = model.fault_bitmap(header, words, (pattern, chain, cell), cells, golden)
        if bitmap == 0:
            raise RuntimeError(f"fault {pattern}/{chain}/{cell} of {entry.name} fails no checkpoint")
        faults.append((pattern << 48 | chain << 32 | cell << 16, bitmap))

    lines = [header, len(words), len(golden), len(faults), *words, *golden]
    for word, bitmap in faults:
        lines += [word, bitmap]
    return lines, golden, faults


def scenario_words(timebase, table):
    descriptors = [
        model.descriptor_words(core, SHORT_SET, period, relative, release)
        for core, period, relative, release in table
    ]
    order = model.edf_order(timebase, descriptors)
    if sorted(order) != list(range(len(table))):
        raise RuntimeError("every descriptor must run exactly once")
    lines = [timebase, len(descriptors)]
    for words in descriptors:
        lines += words
    lines += [len(order), *order]
    return lines, order


def outcome_words(steps):
    flags = model.OutcomeFlags()
    lines = []
    for op, core, failing in steps:
        code = model.TEST_FAIL if failing else model.TEST_PASS
        if op == OP_TEST:
            flags.cycle(code, core)
        elif op == OP_CLEAR:
            flags.cycle(clear=True)
        elif op == OP_CLEAR_AT_END:
            flags.cycle(code, core, clear=True)
        elif op == OP_CORE_RESET:
            flags.core_reset()
        elif op == OP_FABRIC_RESET:
            before = flags.flags
            flags.fabric_reset()
            flags.cycle(code, core)
            if flags.flags != before:
                raise RuntimeError(f"the test that the fabric reset cuts on core {core} would change the flags")
        elif op == OP_WAKE_ABORT:
            flags.cycle(model.WAKE_ABORT, core)
        elif op in (OP_QUIESCE_TIMEOUT, OP_TIMEOUT_DROPPED):
            flags.cycle(model.QUIESCE_TIMEOUT, core)
        elif op == OP_CLEAR_AT_ABORT:
            flags.cycle(model.WAKE_ABORT, core, clear=True)
        expect = (model.id_word(flags.version) >> 8) & 0xFF if op == OP_ID else flags.status() >> 48
        lines.append(op << 24 | (failing << 4 | core) << 16 | expect)
    return lines


def hex_file(title, lines, digits=16):
    text = [f"// {title}, written by model/gen_cases.py", f"// rebuild: {COMMAND}"]
    text += [f"{word:0{digits}x}" for word in lines]
    return "\n".join(text) + "\n"


def case_files():
    files = {}
    summary = []
    for entry in SETS:
        lines, golden, faults = pattern_set_words(entry)
        title = (
            f"Pattern set {entry.name} (header index {entry.index}, S 0x{entry.start:03x}, "
            f"L {entry.length}, N {entry.patterns}, C {entry.interval}, B {entry.base})"
        )
        files[f"set_{entry.name}.hex"] = hex_file(title, lines)
        bitmaps = " ".join(f"{bitmap:x}" for _, bitmap in faults)
        summary.append(f"set_{entry.name}: {lines[1]} words, {len(golden)} checkpoints, fault bitmaps {bitmaps}")
    for name, (timebase, table) in SCENARIOS.items():
        lines, order = scenario_words(timebase, table)
        files[f"edf_{name}.hex"] = hex_file(f"Scheduling scenario {name}", lines)
        summary.append(f"edf_{name}: order {' '.join(map(str, order))}")
    lines = outcome_words(OUTCOME_STEPS)
    files["outcome.hex"] = hex_file("Outcome and abandoned-test flag scenario of version 3", lines, 8)
    summary.append(f"outcome: {len(lines)} steps, expect {' '.join(f'{word & 0xFFFF:03x}' for word in lines)}")
    return files, summary


def main():
    files, summary = case_files()
    CASES.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (CASES / name).write_text(text)
    print("\n".join(summary))


if __name__ == "__main__":
    main()
