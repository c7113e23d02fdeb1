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
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
CLOCK_PINS = ("CLK",)


def read_list(path, marks=None):
    """{instance: (group, master, x, y)} in microns, with the faults of the file itself. Given a dict for the marks,
    each line must also say "spare" or "used FUNCTION", which is kept there."""
    cells, faults = {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if marks is not None:
            if words[5:] == ["spare"]:
                marks[words[1]] = None
            elif len(words) == 7 and words[5] == "used":
                marks[words[1]] = words[6]
            else:
                faults.append(f"line {number} of the list ends in '{' '.join(words[5:])}', not 'spare' or 'used FUNCTION'")
                continue
            words = words[:5]
        if len(words) != 5:
            faults.append(f"line {number} of the list has {len(words)} fields, not 5")
            continue
        group, name, master, x, y = words
        if name in cells:
            faults.append(f"{name} is listed twice")
        cells[name] = (group, master, float(x), float(y))
    return cells, faults


def read_used(path):
    """{instance: (group, master, function)} of the spare cells that a change wired into the logic."""
    used, faults = {}, []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            faults.append(f"line {number} of the used list has {len(words)} fields, not 4")
            continue
        group, name, master, function = words
        if name in used:
            faults.append(f"{name} is twice in the used list")
        used[name] = (group, master, function)
    return used, faults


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


def read_pins(paths):
    """{master: (inputs, outputs)} of the cell LEFs."""
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            inputs, outputs = [], []
            for pin, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", body)
                use = re.search(r"USE\s+(\w+)", body)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                if direction and direction.group(1) == "INPUT":
                    inputs.append(pin)
                elif direction and direction.group(1) in ("OUTPUT", "INOUT"):
                    outputs.append(pin)
            pins[match.group(1)] = (inputs, outputs)
    return pins


def check_used(used, marks, listed, components, nets, members, pins):
    """Faults of a change's used spares: the list marks them, they left their ties and drive logic, the rest stay tied."""
    faults = []
    for name, (group, master, function) in sorted(used.items()):
        if name not in components:
            faults.append(f"{name} of the used list is not a spare cell of the DEF")
        elif components[name][0] != master:
            faults.append(f"{name} is {components[name][0]} in the DEF and {master} in the used list")
        elif not name.startswith(f"spare_{group}_"):
            faults.append(f"{name} is in group {group} in the used list")
    for name in sorted(listed):
        mark = marks.get(name)
        if name in used and mark != used[name][2]:
            faults.append(f"{name} is used as {used[name][2]}, but the list marks it {'spare' if mark is None else 'used ' + mark}")
        elif name not in used and mark is not None:
            faults.append(f"{name} is marked used as {mark} in the list, but the used list leaves it spare")

    # Ties and loads, by the pins of each net
    net_of = {}
    for net, connections in nets.items():
        for connection in connections:
            net_of[connection] = net
    tie_nets = {net for net, connections in nets.items()
                if any(components.get(instance, ("",))[0] in TIES for instance, _ in connections)}
    loose = []
    for name, (master, *_) in sorted(components.items()):
        if master not in pins:
            faults.append(f"{name} is {master}, which the LEFs lack")
            continue
        inputs, outputs = pins[master]
        inputs = [pin for pin in inputs if pin not in CLOCK_PINS]
        if not inputs:
            continue
        tied = [pin for pin in inputs if net_of.get((name, pin)) in tie_nets]
        if name in used:
            if len(tied) == len(inputs):
                faults.append(f"{name} is used, but every input of it is still tied")
            if not any(len(nets.get(net_of.get((name, pin)), ())) > 1 for pin in outputs):
                faults.append(f"{name} is used, but its output drives nothing")
            role = SPARE_NAME.match(name)
            if role and role.group(2) in FLOPS and name not in members:
                faults.append(f"{name} is a used flop on no scan chain")
        else:
            loose += [f"{name}/{pin}" for pin in inputs if pin not in tied]
    if loose:
        faults.append(f"{len(loose)} inputs of unused spares are not tied, such as {', '.join(loose[:3])}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="spare list of the hand-off")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--chains", required=True, help="chain description of the hand-off")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs, for the area and the pins of the used spares")
    parser.add_argument("--groups", type=int, help="number of groups the layout must hold")
    parser.add_argument("--used", help="spare cells that a change wired into the logic, which the list must mark")
    args = parser.parse_args()

    try:
        marks = {} if args.used else None
        listed, faults = read_list(args.list, marks)
        components, nets = read_def(args.layout)
        members = read_chains(args.chains)
        areas = read_areas(args.lef)
        used, used_faults = read_used(args.used) if args.used else ({}, [])
        lef_pins = read_pins(args.lef) if args.used else {}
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
            if name in members and name not in used:
                faults.append(f"{name} is on a scan chain")
            clock = driver.get((name, "CLK"))
            if clock is None:
                faults.append(f"{name} CLK is on no net")
            elif clock != gate:
                faults.append(f"{name} CLK is on {clock}, not on the GCLK net of spare_{group}_gate")
            elif clock != f"spare_{group}_gclk":
                faults.append(f"{name} CLK is on {clock}, not spare_{group}_gclk")

    if args.used:
        faults += used_faults + check_used(used, marks, listed, components, nets, members, lef_pins)

    # Summary
    area = sum(areas.get(master, 0.0) for master, *_ in components.values())
    unknown = sorted({master for master, *_ in components.values() if master not in areas})
    line = f"spares: {len(groups)} groups, {len(components)} cells in the DEF, {len(listed)} in the list"
    if areas and not unknown:
        line += f", {area:.0f} um2"
    print(line)
    if args.used:
        used_area = sum(areas.get(components[name][0], 0.0) for name in used if name in components)
        marked = sum(1 for mark in marks.values() if mark is not None)
        print(f"used: {len(used)} cells in the used list, {used_area:.0f} um2, {marked} marked used in the list, "
              f"{len(components) - len(used)} left as spares")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"spares: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
