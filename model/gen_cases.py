#!/usr/bin/env python3
"""Writes the bench's pattern sets and scheduling scenarios into tests/cases/."""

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


def hex_file(title, lines):
    text = [f"// {title}, written by model/gen_cases.py", f"// rebuild: {COMMAND}"]
    text += [f"{word:016x}" for word in lines]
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
    return files, summary


def main():
    files, summary = case_files()
    CASES.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (CASES / name).write_text(text)
    print("\n".join(summary))


if __name__ == "__main__":
    main()
