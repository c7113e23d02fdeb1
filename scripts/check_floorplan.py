#!/usr/bin/env python3
"""Holds the placed ist_top and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

UTILIZATION_LIMIT = 56.0
CORE_CHAINS = 15
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_EDGES = {
    "west": [r"ch0_.*", r"core0_.*"],
    "north": [r"ch1_.*", r"core1_.*", r"pkt_.*", r"clk_fabric", r"rst_fabric_n"],
    "east": [r"ch2_.*", r"core2_.*"],
    "south": [r"ch3_.*", r"core3_.*", r"clk_core", r"rst_core_n", r"timebase_tick", r"test_mode",
              r"scan_enable", r"scan_in\[\d+\]", r"scan_out\[\d+\]"],
}
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_dfrbp")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
SPARE = re.compile(r"^spare_\d+_")


# ---------------------------------------------------------------- reading LEF, DEF and settings

def read_lef(paths):
    """Cell sizes and pin directions of the LEF files."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "outputs": set(), "block": False}
            elif name and words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                cells[name]["block"] = True
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                cells[name]["outputs"].add(pin)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return cells


def statements(text, section):
    """The statements of one DEF section, each joined into one line."""
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "origin": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    pins = {}
    for statement in statements(text, "PINS"):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        pins[unescape(words[1])] = {
            "layer": layer.group(1) if layer else None,
            "at": (float(place.group(2)) / units, float(place.group(3)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    nets = {}
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        connections = statement.split(" + ", 1)[0]
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_settings(config):
    settings = {}
    for match in re.finditer(r"^export (\w+) *[:?]?= *(.*)$", Path(config).read_text(), re.M):
        settings[match.group(1)] = match.group(2).strip()
    return settings


def read_used(path):
    """Spare cells that a metal-only change took into the logic: {instance: (group, master, function)}."""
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
            faults.append(f"{name} is listed twice in the used list")
        used[name] = (group, master, function)
    return used, faults


def read_limits(path):
    text = Path(path).read_text()
    match = re.search(r'^\[routing\](.*?)^\[', text, re.S | re.M)
    layers = dict(re.findall(r'^(\w+) *= *"(\S+)"', match.group(1), re.M)) if match else {}
    return layers


# ---------------------------------------------------------------- geometry

def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return [x, y, x + width, y + height]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(box, limit):
    return [max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3])]


def union_area(boxes):
    """Area of a union of rectangles, by sweeping the distinct x coordinates."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, top = 0.0, -math.inf
        for low, high in spans:
            if high > top:
                covered += high - max(low, top)
                top = high
        area += covered * (right - left)
    return area


# ---------------------------------------------------------------- scan chains from the netlist

class Netlist:
    def __init__(self, layout, cells):
        self.components = layout["components"]
        self.cells = cells
        self.pin_net = {}
        self.driver = {}
        self.loads = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    continue
                self.pin_net[(inst, pin)] = net
                master = self.components[inst]["master"]
                if pin in cells.get(master, {}).get("outputs", ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.port_net = {}
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.port_net[pin] = net
        self.roots = {}

    def master(self, inst):
        return self.components[inst]["master"]

    def clock_root(self, net):
        """The clock port behind a net, through clock gates and repeaters."""
        if net in self.roots:
            return self.roots[net]
        self.roots[net] = None
        root = next((port for port, port_net in self.port_net.items() if port_net == net), None)
        if root is None and net in self.driver:
            inst, _ = self.driver[net]
            master = self.master(inst)
            if CLOCK_GATE.match(master):
                root = self.clock_root(self.pin_net.get((inst, "CLK")))
            elif REPEATER.match(master):
                root = self.clock_root(self.pin_net.get((inst, "A")))
        self.roots[net] = root
        return root

    def source(self, net):
        """The cell that drives a net, behind repeaters."""
        while net in self.driver:
            inst, _ = self.driver[net]
            if not REPEATER.match(self.master(inst)):
                return inst
            net = self.pin_net.get((inst, "A"))
        return None

    def next_scan_flops(self, net):
        """Flops whose SCD the net reaches, through repeaters."""
        found, nets = [], [net]
        while nets:
            for inst, pin in self.loads.get(nets.pop(), []):
                master = self.master(inst)
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(inst)
                elif REPEATER.match(master):
                    nets.append(self.pin_net.get((inst, "X"), self.pin_net.get((inst, "Y"))))
        return found

    def reaches_port(self, net, port):
        nets = [net]
        while nets:
            net = nets.pop()
            if self.port_net.get(port) == net:
                return True
            for inst, _ in self.loads.get(net, []):
                if REPEATER.match(self.master(inst)):
                    nets.append(self.pin_net.get((inst, "X"), self.pin_net.get((inst, "Y"))))
        return False

    def first_stage(self, inst, root):
        """A synchronizer's first stage: its data comes from a flop of the other clock, or from a tie while ports clear it."""
        source = self.source(self.pin_net.get((inst, "D")))
        if source is None:
            return False
        master = self.master(source)
        if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
            return self.clock_root(self.pin_net.get((source, "CLK"))) != root
        if master == "sg13g2_tiehi":
            clear = self.source(self.pin_net.get((inst, "RESET_B")))
            return clear is None or not (SCAN_FLOP.match(self.master(clear)) or PLAIN_FLOP.match(self.master(clear)))
        return False


def trace_chains(netlist, ports, used=None):
    """Chains from scan_in to scan_out and the flop counts. Given the used spares, they count as scan flops, and the
    used flops that are on no chain are returned as well."""
    flops = [name for name, comp in netlist.components.items()
             if SCAN_FLOP.match(comp["master"]) and (not SPARE.match(name) or name in (used or ()))]
    plain = [name for name, comp in netlist.components.items() if PLAIN_FLOP.match(comp["master"])]
    inputs = sorted(int(m.group(1)) for m in (re.fullmatch(r"scan_in\[(\d+)\]", p) for p in ports) if m)
    chains, seen = [], set()
    for index in inputs:
        net = netlist.port_net.get(f"scan_in[{index}]")
        members = []
        while net is not None:
            following = netlist.next_scan_flops(net)
            if len(following) != 1 or following[0] in seen:
                break
            seen.add(following[0])
            members.append(following[0])
            net = netlist.pin_net.get((following[0], "Q"))
        clocks = sorted({netlist.clock_root(netlist.pin_net.get((flop, "CLK"))) or "none" for flop in members})
        chains.append({
            "index": index,
            "length": len(members),
            "clocks": clocks,
            "ends_at_scan_out": bool(members) and netlist.reaches_port(net, f"scan_out[{index}]"),
            "ends_on_first_stage": bool(members) and netlist.first_stage(members[-1], clocks[0]),
        })
        if used is not None:
            chains[-1]["used"] = sum(1 for name in members if name in used)
    spares_on_chains = sum(1 for name in seen if SPARE.match(name) and name not in (used or ()))
    off_chain = len(flops) - (len(seen) - spares_on_chains)
    if used is not None:
        return chains, len(flops), off_chain, len(plain), spares_on_chains, sorted(set(flops) & set(used) - seen)
    return chains, len(flops), off_chain, len(plain), spares_on_chains


# ---------------------------------------------------------------- summary of the layout

def edge_of(at, die):
    distances = {"west": at[0] - die[0], "east": die[2] - at[0], "south": at[1] - die[1], "north": die[3] - at[1]}
    return min(distances, key=distances.get)


def summarize(args):
    lefs = args.lef
    cells = read_lef(lefs)
    layout = read_def(args.placed)
    settings = read_settings(args.config)
    limits = read_limits(args.limits)
    rows = layout["rows"]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78]
    die = layout["die"]
    halo = float(settings.get("MACRO_HALO", "0"))

    used, used_faults = read_used(args.used) if args.used else ({}, [])
    for name, (group, master, _) in sorted(used.items()):
        component = layout["components"].get(name)
        if not SPARE.match(name):
            used_faults.append(f"{name} of the used list is not a spare cell")
        elif component is None:
            used_faults.append(f"{name} of the used list is not in the layout")
        elif component["master"] != master:
            used_faults.append(f"{name} is {component['master']} in the layout and {master} in the used list")
        elif not name.startswith(f"spare_{group}_"):
            used_faults.append(f"{name} is listed in group {group}")
    used = {name: entry for name, entry in used.items() if name in layout["components"] and SPARE.match(name)}

    macros, cell_boxes, placed_area, spare_area, spare_cells, used_area = [], [], 0.0, 0.0, 0, 0.0
    for name, comp in layout["components"].items():
        cell = cells[comp["master"]]
        if cell["block"]:
            macros.append({"name": name, "master": comp["master"], "orient": comp["orient"],
                           "status": comp["status"], "box": box_of(comp, cells) if comp["origin"] else None})
        elif not PHYSICAL.match(comp["master"]):
            if SPARE.match(name) and name not in used:
                spare_area += cell["size"][0] * cell["size"][1]
                spare_cells += 1
            else:
                placed_area += cell["size"][0] * cell["size"][1]
                if name in used:
                    used_area += cell["size"][0] * cell["size"][1]
            if comp["origin"]:
                cell_boxes.append((name, box_of(comp, cells)))
    keepouts = [grow(m["box"], halo) for m in macros if m["box"]]
    intruders = [name for name, box in cell_boxes if any(overlap(box, k) for k in keepouts)]

    scan_area = None
    if args.floorplan:
        swapped = read_def(args.floorplan)
        scan_area = sum(cells[c["master"]]["size"][0] * cells[c["master"]]["size"][1]
                        for name, c in swapped["components"].items()
                        if not cells[c["master"]]["block"] and not PHYSICAL.match(c["master"])
                        and not SPARE.match(name))
        # The floorplan holds no spares, so the cells a change took into the logic are added from the layout.
        scan_area += used_area

    pins = {}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        edge = edge_of(pin["at"], die)
        pins[name] = {"edge": edge, "along": pin["at"][1] if edge in ("west", "east") else pin["at"][0],
                      "layer": pin["layer"]}

    netlist = Netlist(layout, cells)
    if args.used:
        chains, scan_flops, off_chain, plain_flops, spares_on_chains, used_off_chain = \
            trace_chains(netlist, layout["pins"], used)
    else:
        chains, scan_flops, off_chain, plain_flops, spares_on_chains = trace_chains(netlist, layout["pins"])

    summary = {
        "die": die,
        "core": core,
        "halo": halo,
        "free_area": (core[2] - core[0]) * (core[3] - core[1]) - union_area([clip(k, core) for k in keepouts]),
        "scan_cell_area": scan_area,
        "placed_cell_area": placed_area,
        "spare_cells": spare_cells,
        "spare_cell_area": spare_area,
        "macros": macros,
        "cells_in_keepouts": intruders[:20],
        "cells_in_keepouts_count": len(intruders),
        "pins": pins,
        "chains": chains,
        "scan_flops": scan_flops,
        "scan_flops_off_chain": off_chain,
        "plain_flops": plain_flops,
        "spare_flops_on_chains": spares_on_chains,
        "routing": {
            "min_layer": settings.get("MIN_ROUTING_LAYER"),
            "max_layer": settings.get("MAX_ROUTING_LAYER"),
            "top_layer_limit": limits.get("top_layer"),
        },
    }
    if args.used:
        summary.update({
            "used_spare_cells": len(used),
            "used_spare_area": used_area,
            "used_spare_flops": sum(1 for name in used if SCAN_FLOP.match(layout["components"][name]["master"])),
            "used_spare_flops_off_chain": used_off_chain,
            "used_list_faults": used_faults,
        })
    return summary


# ---------------------------------------------------------------- checks

def macro_role(name):
    match = re.search(r"u_(bank\d+|header|signature|log_low|log_high)", name)
    return match.group(1) if match else None


def check(summary):
    faults = []
    fail = faults.append
    die, core, halo = summary["die"], summary["core"], summary["halo"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline and utilization
    aspect = max(width, height) / min(width, height)
    print(f"die {width:.2f} x {height:.2f} um, aspect ratio {aspect:.3f}")
    if aspect > 1.3:
        fail(f"aspect ratio {aspect:.3f} is over 1.3")
    free = summary["free_area"]
    print(f"core area free of macros and halos {free:.0f} um2")
    if summary["scan_cell_area"] is not None:
        # The limit is given to a tenth of a point, so the figure is rounded alike before the comparison.
        utilization = round(100 * summary["scan_cell_area"] / free, 1)
        if "used_spare_cells" in summary:
            print(f"utilization {utilization:.1f}% (scan-inserted cell area {summary['scan_cell_area']:.0f} um2, "
                  f"of which used spares {summary['used_spare_area']:.0f} um2)")
        else:
            print(f"utilization {utilization:.1f}% (scan-inserted cell area {summary['scan_cell_area']:.0f} um2)")
        if utilization > UTILIZATION_LIMIT:
            fail(f"utilization {utilization:.1f}% is over {UTILIZATION_LIMIT:.1f}%")
    else:
        fail("no scan-inserted netlist given, so the utilization is unknown")
    print(f"placed cell area {summary['placed_cell_area']:.0f} um2, "
          f"{100 * summary['placed_cell_area'] / free:.1f}% of the free area")
    print(f"spare cells {summary.get('spare_cells', 0)}, {summary.get('spare_cell_area', 0.0):.0f} um2, "
          f"{100 * summary.get('spare_cell_area', 0.0) / free:.1f}% of the free area, not in the figures above")
    if "used_spare_cells" in summary:
        print(f"used spares {summary['used_spare_cells']} ({summary['used_spare_flops']} flops), "
              f"{summary['used_spare_area']:.0f} um2, counted as logic in the figures above")
        for fault in summary["used_list_faults"]:
            fail(fault)

    # Macros: placed and fixed in the core, apart by their halos, pins facing the logic
    macros = summary["macros"]
    roles = {}
    for macro in macros:
        role = macro_role(macro["name"])
        if role is None:
            fail(f"macro {macro['name']} has no role in the floorplan")
            continue
        roles[role] = macro
        box = macro["box"]
        if box is None or macro["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"macro {macro['name']} is not fixed in place")
            continue
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            fail(f"macro {macro['name']} leaves the core")
    expected = [f"bank{i}" for i in range(8)] + ["header", "signature", "log_low", "log_high"]
    for role in expected:
        if role not in roles:
            fail(f"no {role} macro")
    placed = [m for m in macros if m["box"]]
    for i, first in enumerate(placed):
        for second in placed[i + 1:]:
            a, b = first["box"], second["box"]
            gap = max(b[0] - a[2], a[0] - b[2], b[1] - a[3], a[1] - b[3])
            if gap < 0:
                fail(f"macros {first['name']} and {second['name']} overlap")
            elif gap < 2 * halo - 0.01:
                fail(f"macros {first['name']} and {second['name']} stand {gap:.2f} um apart, closer than two halos")
    if summary["cells_in_keepouts_count"]:
        fail(f"{summary['cells_in_keepouts_count']} cells lie in macro keep-outs, such as "
             f"{', '.join(summary['cells_in_keepouts'][:3])}")

    # R0 puts the pins on the bottom edge, MX on the top edge
    for role, facing in (("header", "R0"), ("signature", "R0"), ("log_low", "MX"), ("log_high", "MX")):
        if role in roles and roles[role]["orient"] != {"R0": "N", "MX": "FS"}[facing]:
            fail(f"{role} is {roles[role]['orient']}, so its pins do not face its unit")
    for lower in (0, 2, 4, 6):
        pair = [roles.get(f"bank{lower}"), roles.get(f"bank{lower + 1}")]
        if None in pair or None in (m["box"] for m in pair):
            continue
        below, above = sorted(pair, key=lambda m: m["box"][1])
        if below["orient"] != "FS" or above["orient"] != "N":
            fail(f"banks {lower} and {lower + 1} do not face each other across their channel")
            continue
        channel = above["box"][1] - below["box"][3]
        if abs(channel - 60.0) > 4.0 or abs(above["box"][0] - below["box"][0]) > 1.0:
            fail(f"the channel between banks {lower} and {lower + 1} is {channel:.1f} um, not 60 um")

    # Pins: each on its edge, channel pins in chain order with chain_in[k] beside chain_out[k]
    pins = summary["pins"]
    for edge, patterns in PIN_EDGES.items():
        for name, pin in pins.items():
            if any(re.fullmatch(p, name) for p in patterns) and pin["edge"] != edge:
                fail(f"pin {name} is on the {pin['edge']} edge, not the {edge} edge")
    for core_index in range(4):
        order = sorted((pin["along"], name) for name, pin in pins.items() if name.startswith(f"ch{core_index}_chain_"))
        names = [name for _, name in order]
        if len(names) != 256:
            fail(f"core {core_index} has {len(names)} channel pins, not 256")
            continue
        wanted = [f"ch{core_index}_chain_{kind}[{k}]" for k in range(128) for kind in ("in", "out")]
        if names != wanted:
            position = next(i for i, (a, b) in enumerate(zip(names, wanted)) if a != b)
            fail(f"core {core_index} channel pins leave chain order at {names[position]} (expected {wanted[position]})")

    # Scan: 16 chains, 15 balanced ones on clk_core and one on clk_fabric, every scan flop on a chain
    chains = summary["chains"]
    print(f"{summary['scan_flops']} scan flops in {len(chains)} chains: "
          + ", ".join(str(c["length"]) for c in chains))
    if len(chains) != CORE_CHAINS + 1:
        fail(f"{len(chains)} scan chains, not {CORE_CHAINS + 1}")
    if summary["plain_flops"]:
        fail(f"{summary['plain_flops']} flops have no scan twin")
    if summary["scan_flops_off_chain"]:
        fail(f"{summary['scan_flops_off_chain']} scan flops are on no chain")
    if summary.get("spare_flops_on_chains"):
        fail(f"{summary['spare_flops_on_chains']} spare flops are on a scan chain")
    for name in summary.get("used_spare_flops_off_chain", []):
        fail(f"used spare flop {name} is on no scan chain")
    core_lengths, shift_length = [], None
    for chain in chains:
        clock = "clk_fabric" if chain["index"] == CORE_CHAINS else "clk_core"
        if chain["clocks"] != [clock]:
            fail(f"chain {chain['index']} runs on {chain['clocks'] or 'no clock'}, not {clock} alone")
        if not chain["ends_at_scan_out"]:
            fail(f"chain {chain['index']} does not end at scan_out[{chain['index']}]")
        if chain["ends_on_first_stage"]:
            fail(f"chain {chain['index']} ends on a synchronizer's first stage")
        if clock == "clk_core":
            core_lengths.append(chain["length"] - chain.get("used", 0))
        else:
            shift_length = chain["length"]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        fail(f"clk_core chains are {min(core_lengths)} to {max(core_lengths)} flops long, not balanced")

    # A change may add its used spare flops to a chain, which must then stay within the shift length of the
    # clk_fabric chain. Balance is judged without them.
    grown = [chain for chain in chains if chain.get("used")]
    if grown:
        print(f"used spare flops on chain {', '.join(str(c['index']) for c in grown)}, balance judged without them: "
              f"clk_core chains {min(core_lengths)} to {max(core_lengths)} flops")
    for chain in grown:
        if shift_length is not None and chain["length"] > shift_length and chain["index"] != CORE_CHAINS:
            fail(f"chain {chain['index']} is {chain['length']} flops long with the used spare flops, "
                 f"longer than the {shift_length} of the clk_fabric chain")

    # Signals on Metal1 to Metal5
    routing = summary["routing"]
    for key in ("min_layer", "max_layer"):
        if routing[key] not in SIGNAL_LAYERS:
            fail(f"the flow routes signals up to {routing[key]}, outside Metal1 to Metal5")
    if routing["top_layer_limit"] and routing["max_layer"] != routing["top_layer_limit"]:
        fail(f"the flow's top signal layer {routing['max_layer']} is not the specification's {routing['top_layer_limit']}")
    for name, pin in pins.items():
        if pin["layer"] not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {pin['layer']}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(faults)} faults" if faults else "floorplan and scan targets met")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF after the scan swap, for the scan-inserted cell area")
    parser.add_argument("--lef", nargs="*", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--limits", default="signoff/ist_top.limits.toml")
    parser.add_argument("--summary", help="JSON summary to write, or to check alone without --placed")
    parser.add_argument("--used", help="spare cells that a change wired into the logic (group instance master function)")
    args = parser.parse_args()
    if args.placed:
        summary = summarize(args)
        if args.summary:
            Path(args.summary).write_text(json.dumps(summary, indent=1))
    elif args.summary:
        summary = json.loads(Path(args.summary).read_text())
    else:
        parser.error("give --placed, or --summary alone")
    sys.exit(0 if check(summary) else 1)


if __name__ == "__main__":
    main()
