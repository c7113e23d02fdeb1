#!/usr/bin/env python3
"""Reads the spare list of the hand-off back and compares it with the final DEF and the chain description."""

import argparse
import re
import sys
from pathlib import Path

ROLES = {
    "flop0": "sg13g2_sdfrbpq_1", "flop1": "sg13g2_sdfrbpq_1", "gate": "sg13g2_slgcp_1", "mux2": "sg13g2_mux2_1",
    "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1",
    "inv0": "sg13g2_inv_1", "inv1": "sg13g2_inv_1", "buf": "sg13g2_buf_1", "tielo0": "sg13g2_tielo",
    "tielo1": "sg13g2_tielo", "tielo2": "sg13g2_tielo", "tiehi": "sg13g2_tiehi",
}
FLOPS = ("flop0", "flop1")
SPARE_NAME = re.compile(r"spare_(\d+)_(\w+)$")
TOLERANCE = 0.001


def read_list(path):
    """{instance: (group, master, x, y)} in microns, with the faults of the file itself."""
    cells, faults = {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5:
            faults.append(f"line {number} of the list has {len(words)} fields, not 5")
            continue
        group, name, master, x, y = words
        if name in cells:
            faults.append(f"{name} is listed twice")
        cells[name] = (group, master, float(x), float(y))
    return cells, faults


def read_def(path):
    """Spare components {name: (master, x, y, status)} in microns, and the pins of the spare nets {net: {(instance, pin)}}."""
    components, nets = {}, {}
    units = None
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif section == "components":
                entry.append(stripped)
                if stripped.endswith(";"):
                    words = " ".join(entry).split()
                    entry = []
                    if len(words) > 2 and words[1].startswith("spare_"):
                        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", " ".join(words))
                        if placed:
                            components[words[1]] = (words[2], int(placed.group(2)) / units,
                                                    int(placed.group(3)) / units, placed.group(1))
                        else:
                            components[words[1]] = (words[2], None, None, "UNPLACED")
            elif section == "nets":
                # Only the head of a net (name and pins, before its first + or ;) is of interest
                if stripped.startswith("- "):
                    entry = [stripped]
                elif entry and stripped.startswith("("):
                    entry.append(stripped)
                else:
                    if entry:
                        add_net(nets, " ".join(entry))
                    entry = []
    if units is None:
        raise ValueError(f"no UNITS DISTANCE MICRONS in {path}")
    return components, nets


def add_net(nets, head):
    name = head.split()[1]
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0].split(";")[0])
    if name.startswith("spare_") or any(instance.startswith("spare_") for instance, _ in pins):
        nets[name] = set(pins)


def read_chains(path):
    members = set()
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0].isdigit() and words[1] in ("0", "1"):
            members.add(words[2].replace("\\", ""))
    return members


def read_areas(paths):
    areas = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                areas[match.group(1)] = float(size.group(1)) * float(size.group(2))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="spare list of the hand-off")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--chains", required=True, help="chain description of the hand-off")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for the area")
    parser.add_argument("--groups", type=int, help="number of groups the layout must hold")
    args = parser.parse_args()

    try:
        listed, faults = read_list(args.list)
        components, nets = read_def(args.layout)
        members = read_chains(args.chains)
        areas = read_areas(args.lef)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the views: {error}")
        return 1

    # Each listed cell in the DEF, as listed
    for name, (group, master, x, y) in sorted(listed.items()):
        match = SPARE_NAME.match(name)
        if not match or match.group(1) != group:
            faults.append(f"{name} is listed in group {group}")
        placed = components.get(name)
        if placed is None:
            faults.append(f"{name} is listed but not in the DEF")
            continue
        if placed[0] != master:
            faults.append(f"{name} is {placed[0]} in the DEF and {master} in the list")
        if placed[1] is None:
            faults.append(f"{name} is not placed in the DEF")
        elif abs(placed[1] - x) > TOLERANCE or abs(placed[2] - y) > TOLERANCE:
            faults.append(f"{name} is at ({placed[1]:.3f}, {placed[2]:.3f}) in the DEF and ({x:.3f}, {y:.3f}) in the list")
    for name in sorted(set(components) - set(listed)):
        faults.append(f"{name} is in the DEF but not in the list")

    # Roles of each group, from the DEF
    groups = {}
    for name, (master, *_) in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"{name} is not named spare_NN_role")
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = master
    for group, roles in sorted(groups.items()):
        missing = [role for role in ROLES if role not in roles]
        if missing:
            faults.append(f"group {group} has no {', '.join(missing)}")
        for role in sorted(set(roles) - set(ROLES)):
            faults.append(f"group {group} has a cell spare_{group}_{role} of no known role")
        for role, master in sorted(roles.items()):
            if role in ROLES and master != ROLES[role]:
                faults.append(f"spare_{group}_{role} is {master}, not {ROLES[role]}")
    if args.groups is not None and len(groups) != args.groups:
        faults.append(f"{len(groups)} groups in the DEF, not {args.groups}")

    # Flops off the chains, each clocked by its own group's gate
    driver = {}
    for net, pins in nets.items():
        for pin in pins:
            driver[pin] = net
    for group in sorted(groups):
        gate = driver.get((f"spare_{group}_gate", "GCLK"))
        if gate is None:
            faults.append(f"spare_{group}_gate GCLK drives no net")
        for flop in FLOPS:
            name = f"spare_{group}_{flop}"
            if name not in components:
                continue
            if name in members:
                faults.append(f"{name} is on a scan chain")
            clock = driver.get((name, "CLK"))
            if clock is None:
                faults.append(f"{name} CLK is on no net")
            elif clock != gate:
                faults.append(f"{name} CLK is on {clock}, not on the GCLK net of spare_{group}_gate")
            elif clock != f"spare_{group}_gclk":
                faults.append(f"{name} CLK is on {clock}, not spare_{group}_gclk")

    # Summary
    area = sum(areas.get(master, 0.0) for master, *_ in components.values())
    unknown = sorted({master for master, *_ in components.values() if master not in areas})
    line = f"spares: {len(groups)} groups, {len(components)} cells in the DEF, {len(listed)} in the list"
    if areas and not unknown:
        line += f", {area:.0f} um2"
    print(line)
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"spares: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
