#!/usr/bin/env python3
"""Compares a hand-off SPEF with sign-off's SPEF of the same corner, net by net: total capacitance and resistance."""

import argparse
import sys
from pathlib import Path

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}


def read(path):
    """{net: (total capacitance in pF, sum of resistances in ohm)}"""
    names = {}
    nets = {}
    scale = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "*C_UNIT":
                scale = float(words[1]) * UNITS[words[2].upper()]
            elif keyword == "*R_UNIT" and (float(words[1]) != 1.0 or words[2].upper() != "OHM"):
                raise SystemExit(f"FAIL {path}: resistance unit {words[1]} {words[2]} is not read")
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                if scale is None:
                    raise SystemExit(f"FAIL {path}: no *C_UNIT before the first net")
                net = names.get(words[1], words[1])
                nets[net] = [float(words[2]) * scale, 0.0]
                section = None
            elif keyword == "*RES":
                section = "res"
            elif keyword.startswith("*") and section == "map" and len(words) == 2 and keyword[1:].isdigit():
                names[keyword] = words[1]
            elif keyword.startswith("*"):
                section = None if section != "map" else section
            elif section == "res":
                nets[net][1] += float(words[-1])
    if not nets:
        raise SystemExit(f"FAIL {path}: no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff")
    parser.add_argument("signoff")
    parser.add_argument("--tolerance", type=float, default=1e-4, help="largest relative difference of a net")
    args = parser.parse_args()
    for path in (args.handoff, args.signoff):
        if not Path(path).is_file():
            print(f"FAIL {path} does not exist")
            return 1

    mine, theirs = read(args.handoff), read(args.signoff)
    faults = []
    missing = sorted(set(theirs) - set(mine))
    extra = sorted(set(mine) - set(theirs))
    if missing:
        faults.append(f"{len(missing)} nets of sign-off's SPEF are missing, {missing[0]} among them")
    if extra:
        faults.append(f"{len(extra)} nets are not in sign-off's SPEF, {extra[0]} among them")
    worst = {"capacitance": (0.0, ""), "resistance": (0.0, "")}
    off = []
    for net in sorted(set(mine) & set(theirs)):
        for index, kind in enumerate(("capacitance", "resistance")):
            a, b = mine[net][index], theirs[net][index]
            difference = abs(a - b) / max(abs(b), 1e-9)
            if abs(a - b) <= 1e-9:
                difference = 0.0
            if difference > worst[kind][0]:
                worst[kind] = (difference, net)
            if difference > args.tolerance:
                off.append(f"{net} {kind} {a:.6g} against {b:.6g}")
    if off:
        faults.append(f"{len(off)} net figures differ by more than {args.tolerance:.0e}: {'; '.join(off[:3])}")
    total_mine = sum(value[0] for value in mine.values())
    total_theirs = sum(value[0] for value in theirs.values())
    print(f"{Path(args.handoff).name}: {len(mine)} nets, {total_mine:.3f} pF; {Path(args.signoff).name}: "
          f"{len(theirs)} nets, {total_theirs:.3f} pF")
    for kind, (difference, net) in worst.items():
        print(f"largest {kind} difference {difference:.2e}{' on ' + net if net else ''}")
    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
