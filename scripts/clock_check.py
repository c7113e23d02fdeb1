#!/usr/bin/env python3
"""Insertion delay and skew of each clock on the final layout, from the clock report of its last ECO round."""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ["clk_core", "clk_fabric"]
CORNERS = ["slow", "fast"]
FANOUT_LIMIT = 8
LATENCY_LINE = re.compile(r"^(clk_\w+)\s+(slow|fast)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$")
FANOUT_LINE = re.compile(r"^Clock nets: (\d+), largest fanout (\d+), (\d+) over (\d+)\s*$")
BRANCH_LINE = re.compile(r"^(\S+(?: \(ungated\))?)\s+(slow|fast)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$")
TREE_LINE = re.compile(r"^Clock tree cells: (clk_\w+) (\d+)\s*$")
SRAM_LINE = re.compile(r"^(\S+u_macro)\s+(slow|fast)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$")
SRAM_COUNT = 12

# Planned early clock of every SRAM against its earliest capture register, at the slow corner: the bank read at
# 7.5 ns leaves 0.09 ns with ideal clocks (Pitlochry-IST Specification, section SRAM read)
SRAM_OFFSET_NS = 0.30

# Aims of the clock tree at the slow corner, reported beside the checks
SKEW_AIM_NS = 0.35
TREE_AIM_CELLS = 2500


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="clock report of the final layout")
    args = parser.parse_args()

    failures = []
    try:
        lines = Path(args.report).read_text().splitlines()
    except OSError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    latency = {}
    sram = {}
    branches = []
    tree = {}
    fanout = None
    section = None
    for line in lines:
        if line.startswith("Clock latency"):
            section = "latency"
            continue
        if line.startswith("Root branches"):
            section = "branches"
            continue
        if line.startswith("Port registers"):
            section = None
            continue
        if line.startswith("SRAM clock pins"):
            section = "sram"
            continue
        match = SRAM_LINE.match(line)
        if section == "sram" and match:
            sram[(match.group(1), match.group(2))] = tuple(float(match.group(index)) for index in range(3, 7))
            continue
        match = BRANCH_LINE.match(line)
        if section == "branches" and match:
            branches.append((match.group(1), match.group(2), int(match.group(3)), *(float(match.group(index)) for index in range(4, 8))))
            continue
        match = TREE_LINE.match(line)
        if match:
            tree[match.group(1)] = int(match.group(2))
            continue
        match = LATENCY_LINE.match(line)
        if section == "latency" and match:
            clock, corner = match.group(1), match.group(2)
            latency[(clock, corner)] = (int(match.group(3)), *(float(match.group(index)) for index in range(4, 8)))
            continue
        match = FANOUT_LINE.match(line)
        if match:
            fanout = tuple(int(match.group(index)) for index in range(1, 5))

    print(f"{'clock':<11}{'corner':<8}{'flops':>7}{'min (ns)':>10}{'mean':>8}{'max':>8}{'skew':>8}")
    for clock in CLOCKS:
        for corner in CORNERS:
            if (clock, corner) not in latency:
                failures.append(f"no latency line for {clock} at the {corner} corner")
                continue
            flops, low, mean, high, skew = latency[(clock, corner)]
            print(f"{clock:<11}{corner:<8}{flops:>7}{low:>10.3f}{mean:>8.3f}{high:>8.3f}{skew:>8.3f}")
            if flops == 0:
                failures.append(f"{clock} at the {corner} corner reaches no flop")
            if abs(high - low - skew) > 0.002:
                failures.append(f"{clock} at the {corner} corner: skew {skew} is not max less min")

    if not branches:
        failures.append("no root branch lines")
    else:
        print(f"\n{'root branch':<40}{'corner':<8}{'flops':>7}{'min (ns)':>10}{'mean':>8}{'max':>8}{'skew':>8}")
        for branch, corner, flops, low, mean, high, skew in sorted(branches, key=lambda item: (item[1] != "slow", item[0])):
            print(f"{branch:<40}{corner:<8}{flops:>7}{low:>10.3f}{mean:>8.3f}{high:>8.3f}{skew:>8.3f}")
        for corner in CORNERS:
            counted = sum(item[2] for item in branches if item[1] == corner)
            total = sum(latency[(clock, corner)][0] for clock in CLOCKS if (clock, corner) in latency)
            if counted != total:
                failures.append(f"root branches hold {counted} flops at the {corner} corner, the clocks {total}")
    print()
    for clock in CLOCKS:
        if clock not in tree:
            failures.append(f"no tree cell count for {clock}")
        else:
            print(f"clock tree cells {clock} {tree[clock]}")

    if ("clk_core", "slow") in latency and "clk_core" in tree:
        skew = latency[("clk_core", "slow")][4]
        print(f"aim: clk_core skew at the slow corner {skew:.3f} ns, at most {SKEW_AIM_NS} ns: {'met' if skew <= SKEW_AIM_NS else 'missed'}")
        cells = tree["clk_core"]
        print(f"aim: clk_core tree {cells} cells, at most {TREE_AIM_CELLS}: {'met' if cells <= TREE_AIM_CELLS else 'missed'}")

    macros = sorted({macro for macro, _ in sram})
    if len(macros) != SRAM_COUNT:
        failures.append(f"{len(macros)} SRAM macros in the report, not {SRAM_COUNT}")
    if macros:
        print(f"\n{'SRAM':<38}{'corner':<8}{'macro':>8}{'reg min':>9}{'offset':>8}")
    for macro in macros:
        for corner in CORNERS:
            if (macro, corner) not in sram:
                failures.append(f"no {corner}-corner line for {macro}")
                continue
            clock, earliest, latest, offset = sram[(macro, corner)]
            print(f"{macro:<38}{corner:<8}{clock:>8.3f}{earliest:>9.3f}{offset:>8.3f}")
            if corner == "slow" and offset < SRAM_OFFSET_NS:
                failures.append(f"{macro} is clocked {offset:.3f} ns before its capture registers at the slow corner, "
                                f"under the planned {SRAM_OFFSET_NS:.2f} ns")

    if fanout is None:
        failures.append("no clock-net fanout line")
    else:
        nets, largest, over, limit = fanout
        print(f"clock nets {nets}, largest fanout {largest}")
        if limit != FANOUT_LIMIT or over != 0 or largest > FANOUT_LIMIT:
            failures.append(f"clock fanout {largest} on {over} nets against the kit's limit of {FANOUT_LIMIT}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("clock report complete, clock fanout within the limit")


if __name__ == "__main__":
    main()
