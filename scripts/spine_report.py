#!/usr/bin/env python3
"""North-south traffic through the spine of ist_top and the vertical tracks that the spine offers."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|s?lgcp|dll)")
UNIT = re.compile(r"^(u_\w+?)\.")
SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CONE_DEPTH = 6


class InputError(Exception):
    pass


# ---------------------------------------------------------------- reading LEF and DEF

def read_lef(paths):
    """Layers of the technology, and the size, class and output pins of every cell."""
    layers, cells = {}, {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        layer = cell = pin = None
        for number, line in enumerate(text.splitlines(), 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "LAYER" and cell is None and pin is None and len(words) == 2:
                layer = words[1]
                layers.setdefault(layer, {})
            elif layer and key == "DIRECTION":
                layers[layer]["direction"] = words[1]
            elif layer and key in ("PITCH", "WIDTH") and key.lower() not in layers[layer]:
                layers[layer][key.lower()] = float(words[1])
            elif layer and key == "SPACING" and len(words) == 2 and "spacing" not in layers[layer]:
                layers[layer]["spacing"] = float(words[1])
            elif layer and key == "END" and words[1:] == [layer]:
                layer = None
            elif key == "MACRO":
                cell = words[1]
                cells[cell] = {"size": None, "block": False, "outputs": set()}
            elif cell and key == "SIZE":
                try:
                    cells[cell]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise InputError(f"{path}:{number}: unreadable SIZE of {cell}")
            elif cell and words[:2] == ["CLASS", "BLOCK"]:
                cells[cell]["block"] = True
            elif cell and key == "PIN":
                pin = words[1]
            elif cell and pin and key == "DIRECTION" and words[1] == "OUTPUT":
                cells[cell]["outputs"].add(pin)
            elif cell and key == "END" and words[1:] == [pin]:
                pin = None
            elif cell and key == "END" and words[1:] == [cell]:
                cell = None
    routing = [name for name, layer in layers.items() if "direction" in layer and "pitch" in layer]
    if not routing:
        raise InputError("no routing layer in the LEF files (the technology LEF must come first)")
    missing = [name for name, cell in cells.items() if cell["size"] is None]
    if missing:
        raise InputError(f"no SIZE for {len(missing)} LEF cells, such as {missing[0]}")
    return layers, cells


def def_section(text, section, path):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return None
    parts = [" ".join(part.split()) for part in match.group(2).split(";")]
    parts = [part for part in parts if part.startswith("-")]
    if len(parts) != int(match.group(1)):
        raise InputError(f"{path}: {section} declares {match.group(1)} entries and holds {len(parts)}")
    return parts


def unescape(name):
    return name.replace("\\", "")


def read_def(path, cells):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError(f"{path}: no UNITS, not a DEF")
    units = float(units.group(1))

    components = {}
    for statement in def_section(text, "COMPONENTS", path) or []:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if words[2] not in cells:
            raise InputError(f"{path}: component {words[1]} is a {words[2]}, which no LEF file describes")
        if not place:
            raise InputError(f"{path}: component {words[1]} is not placed")
        components[unescape(words[1])] = {
            "master": words[2],
            "origin": (int(place.group(2)) / units, int(place.group(3)) / units),
            "orient": place.group(4),
        }
    if not components:
        raise InputError(f"{path}: no placed components")

    pins = {}
    for statement in def_section(text, "PINS", path) or []:
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not place:
            raise InputError(f"{path}: port {words[1]} has no pin placed")
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        pins[unescape(words[1])] = {
            "at": (int(place.group(2)) / units, int(place.group(3)) / units),
            "output": bool(direction and direction.group(1) == "OUTPUT"),
        }

    nets = {}
    for statement in def_section(text, "NETS", path) or []:
        head = statement.split(" + ")[0]
        name = unescape(head.split()[1])
        nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    if not nets:
        raise InputError(f"{path}: no NETS section")

    tracks = defaultdict(list)
    for axis, start, count, step, layers in re.findall(
            r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([\w ]+?) ;", text, re.M):
        for layer in layers.split():
            tracks[(layer, axis)].append((int(start) / units, int(count), int(step) / units))
    if not tracks:
        raise InputError(f"{path}: no TRACKS")

    vias = read_vias(text, units)
    shapes = read_special_shapes(text, units, vias, path)
    for statement in def_section(text, "BLOCKAGES", path) or []:
        layer = re.search(r"- LAYER (\w+)", statement)
        if not layer:
            continue
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            x0, y0, x1, y1 = (int(v) / units for v in box)
            shapes.append((layer.group(1), min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return {"components": components, "pins": pins, "nets": nets, "tracks": tracks, "shapes": shapes}


def read_vias(text, units):
    """Metal shapes of the generated vias, relative to their origin, by via name."""
    vias = {}
    for statement in def_section(text, "VIAS", "VIAS") or []:
        name = statement.split()[1]
        boxes = []
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) \+ LAYERS (\w+) (\w+) (\w+) \+ CUTSPACING (\d+) (\d+) "
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)(?: \+ ROWCOL (\d+) (\d+))?", statement)
        if rule:
            cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
            bottom, top = rule.group(3), rule.group(5)
            space_x, space_y = int(rule.group(6)), int(rule.group(7))
            enclosure = [int(rule.group(i)) for i in range(8, 12)]
            rows, columns = int(rule.group(12) or 1), int(rule.group(13) or 1)
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            for layer, (ex, ey) in ((bottom, enclosure[0:2]), (top, enclosure[2:4])):
                boxes.append((layer, (-width / 2 - ex) / units, (-height / 2 - ey) / units,
                              (width / 2 + ex) / units, (height / 2 + ey) / units))
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            boxes.append((layer, int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
        vias[name] = boxes
    return vias


def read_special_shapes(text, units, vias, path):
    """Every wire and via shape of the supply nets, as (layer, x0, y0, x1, y1)."""
    shapes = []
    supplies = def_section(text, "SPECIALNETS", path)
    if not supplies:
        raise InputError(f"{path}: no SPECIALNETS, so the power grid cannot be taken off the tracks")
    for statement in supplies:
        for part in re.split(r" (?:\+ ROUTED|NEW) ", statement)[1:]:
            words = part.split()
            layer, width = words[0], int(words[1]) / units
            points = []
            via = None
            for x, y in re.findall(r"\( (\S+) (\S+) \)", part):
                px = points[-1][0] if x == "*" else int(x) / units
                py = points[-1][1] if y == "*" else int(y) / units
                points.append((px, py))
            tail = part.rsplit(")", 1)[-1].split()
            if tail and tail[0] in vias:
                via = tail[0]
            if via:
                x, y = points[-1]
                for box in vias[via]:
                    shapes.append((box[0], x + box[1], y + box[2], x + box[3], y + box[4]))
                points = points[:-1]
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                half = width / 2
                if ya == yb:
                    shapes.append((layer, min(xa, xb), ya - half, max(xa, xb), ya + half))
                else:
                    shapes.append((layer, xa - half, min(ya, yb), xa + half, max(ya, yb)))
    return shapes


# ---------------------------------------------------------------- floorplan geometry

def macro_box(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["origin"]
    return (x, y, x + width, y + height)


def spine_geometry(layout, cells):
    """The two macro columns, the spine between them and the strips north and south of them."""
    boxes = [macro_box(comp, cells) for comp in layout["components"].values() if cells[comp["master"]]["block"]]
    if len(boxes) < 2:
        raise InputError(f"{len(boxes)} macros placed; the spine needs two columns of them")
    middle = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
    west = [box for box in boxes if (box[0] + box[2]) / 2 < middle]
    east = [box for box in boxes if (box[0] + box[2]) / 2 >= middle]
    if not west or not east:
        raise InputError("the macros do not form a west and an east column")
    spine = (max(box[2] for box in west), min(box[0] for box in east))
    if spine[0] >= spine[1]:
        raise InputError("the macro columns overlap, so there is no spine")
    return {
        "spine_x": spine,
        "west_x": (min(box[0] for box in west), spine[0]),
        "east_x": (spine[1], max(box[2] for box in east)),
        "bottom": min(box[1] for box in boxes),
        "top": max(box[3] for box in boxes),
        "macros": boxes,
    }


# ---------------------------------------------------------------- tracks after the power grid

def spine_tracks(layout, layers, geometry):
    """For each signal layer, the tracks that run along the spine and those that the grid or a blockage covers."""
    x0, x1 = geometry["spine_x"]
    bottom, top = geometry["bottom"], geometry["top"]
    result = {}
    for name in SIGNAL_LAYERS:
        layer = layers.get(name)
        if not layer:
            raise InputError(f"layer {name} is not in the technology LEF")
        vertical = layer["direction"] == "VERTICAL"
        axis = "X" if vertical else "Y"
        positions = []
        for start, count, step in layout["tracks"].get((name, axis), []):
            positions += [start + i * step for i in range(count)]
        if not positions:
            raise InputError(f"the DEF has no {axis} tracks on {name}")
        if not vertical:
            result[name] = {"direction": "horizontal", "tracks": 0, "blocked": 0, "free": 0}
            continue
        reach = layer.get("width", 0.0) / 2 + layer.get("spacing", 0.0)
        shapes = [s for s in layout["shapes"] if s[0] == name and s[1] < x1 and s[3] > x0 and s[2] < top and s[4] > bottom]
        inside = [x for x in positions if x0 + reach <= x <= x1 - reach]
        blocked = sum(1 for x in inside if any(s[1] - reach < x < s[3] + reach for s in shapes))
        result[name] = {"direction": "vertical", "tracks": len(inside), "blocked": blocked, "free": len(inside) - blocked}
    return result


# ---------------------------------------------------------------- real ends of the nets

class Netlist:
    def __init__(self, layout, cells):
        self.components = layout["components"]
        self.pins = layout["pins"]
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    if pin not in self.pins:
                        continue
                    if self.pins[pin]["output"]:
                        self.loads[net].append(("PIN", pin))
                    else:
                        self.driver[net] = ("PIN", pin)
                    continue
                master = self.components[inst]["master"]
                if PHYSICAL.match(master):
                    continue
                if pin in cells[master]["outputs"]:
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append(net)
        self.unit_cache = {}

    def master(self, inst):
        return self.components[inst]["master"]

    def repeater(self, inst):
        return inst != "PIN" and REPEATER.match(self.master(inst)) is not None

    def position(self, inst, pin):
        if inst == "PIN":
            return self.pins[pin]["at"]
        comp = self.components[inst]
        width, height = self.cells[comp["master"]]["size"]
        return (comp["origin"][0] + width / 2, comp["origin"][1] + height / 2)

    def unit(self, inst, pin=None):
        """The unit of a cell: its first hierarchy level, or for flat logic the unit that most of the named
        cells around it belong to, looked for up to CONE_DEPTH cells away."""
        if inst == "PIN":
            return "port " + re.sub(r"\[\d+\]$", "", pin)
        match = UNIT.match(inst)
        if match:
            return match.group(1)
        if inst in self.unit_cache:
            return self.unit_cache[inst]
        votes = Counter()
        frontier, seen = [inst], {inst}
        for _ in range(CONE_DEPTH):
            following = []
            for cell in frontier:
                neighbours = []
                for net in self.outputs[cell]:
                    neighbours += [load for load, _ in self.loads.get(net, []) if load != "PIN"]
                for net in self.inputs[cell]:
                    if net in self.driver and self.driver[net][0] != "PIN":
                        neighbours.append(self.driver[net][0])
                for other in neighbours:
                    if other in seen:
                        continue
                    seen.add(other)
                    named = UNIT.match(other)
                    if named:
                        votes[named.group(1)] += 1
                    elif not SEQUENTIAL.match(self.master(other)):
                        following.append(other)
            if votes:
                break
            frontier = following
        unit = votes.most_common(1)[0][0] if votes else "unplaced logic"
        self.unit_cache[inst] = unit
        return unit


# ---------------------------------------------------------------- crossings

def corridor(points, geometry):
    """Where a net passes the columns: beside the west column, in the spine or beside the east one. A net with a
    cell in one of them takes that one, and any other the one that needs the least detour from its ends."""
    bottom, top = geometry["bottom"], geometry["top"]
    ways = {"west strip": (float("-inf"), geometry["west_x"][0]), "spine": geometry["spine_x"],
            "east strip": (geometry["east_x"][1], float("inf"))}
    for name, (x0, x1) in ways.items():
        if any(x0 <= x <= x1 and bottom <= y <= top for x, y in points[1:-1] or points):
            return name
    low, high = min(x for x, _ in points), max(x for x, _ in points)
    if low <= geometry["spine_x"][1] and high >= geometry["spine_x"][0]:
        return "spine"
    centres = {"west strip": geometry["west_x"][0], "spine": sum(geometry["spine_x"]) / 2,
               "east strip": geometry["east_x"][1]}
    return min(centres, key=lambda name: max(0.0, low - centres[name]) + max(0.0, centres[name] - high))


def side(y, geometry):
    if y > geometry["top"]:
        return "north"
    if y < geometry["bottom"]:
        return "south"
    return "beside"


def place(point, geometry):
    """The zone of an end: a strip, the spine, or the columns (pair channels and the corners beside short macros)."""
    x, y = point
    if y > geometry["top"]:
        return "north strip"
    if y < geometry["bottom"]:
        return "south strip"
    if geometry["spine_x"][0] <= x <= geometry["spine_x"][1]:
        return "spine"
    if x < geometry["west_x"][0]:
        return "west strip"
    if x > geometry["east_x"][1]:
        return "east strip"
    return "columns"


def cut_lines(geometry):
    """A horizontal cut through the middle of each row in which both columns are full width, so that no wire can
    leave the spine or a side strip sideways there."""
    rows = defaultdict(list)
    for box in geometry["macros"]:
        rows[(round(box[1], 2), round(box[3], 2))].append(box)
    cuts = []
    for (low, high), boxes in sorted(rows.items()):
        west = any(abs(box[0] - geometry["west_x"][0]) < 1 and abs(box[2] - geometry["west_x"][1]) < 1 for box in boxes)
        east = any(abs(box[0] - geometry["east_x"][0]) < 1 and abs(box[2] - geometry["east_x"][1]) < 1 for box in boxes)
        if west and east:
            cuts.append(round((low + high) / 2, 2))
    if not cuts:
        raise InputError("no row of macros spans both columns, so there is no cut to count")
    return cuts


def logical_nets(netlist, layout):
    """Each net driven by a cell or port other than a repeater, with the repeaters and real ends it reaches."""
    for net in layout["nets"]:
        source = netlist.driver.get(net)
        if source is None or netlist.repeater(source[0]):
            continue
        sinks, repeaters, nets, seen = [], [], [net], {net}
        while nets:
            for inst, pin in netlist.loads.get(nets.pop(), []):
                if netlist.repeater(inst):
                    repeaters.append(inst)
                    for out in netlist.outputs[inst]:
                        if out not in seen:
                            seen.add(out)
                            nets.append(out)
                else:
                    sinks.append((inst, pin))
        if sinks:
            yield net, source, repeaters, sinks


def crossings(netlist, layout, geometry):
    """Nets whose real ends lie on both sides of a cut, each with its way past the columns and its units."""
    cuts = cut_lines(geometry)
    found = []
    for net, source, repeaters, sinks in logical_nets(netlist, layout):
        start = netlist.position(*source)
        ends = [netlist.position(*sink) for sink in sinks]
        low = min(y for _, y in ends + [start])
        high = max(y for _, y in ends + [start])
        crossed = [cut for cut in cuts if low < cut < high]
        if not crossed:
            continue
        middle = [netlist.position(inst, None) for inst in repeaters]
        way = corridor([start] + middle + ends, geometry)
        source_side = side(start[1], geometry)
        far = Counter()
        for sink, (x, y) in zip(sinks, ends):
            sink_side = side(y, geometry)
            if any(min(start[1], y) < cut < max(start[1], y) for cut in crossed):
                far[(netlist.unit(*sink), sink_side)] += 1
        (sink_unit, sink_side), _ = far.most_common(1)[0] if far else ((None, None), 0)
        sink_place = next((place(point, geometry) for sink, point in zip(sinks, ends)
                           if netlist.unit(*sink) == sink_unit and side(point[1], geometry) == sink_side), None)
        found.append({"net": net, "corridor": way, "cuts": crossed,
                      "from": netlist.unit(*source), "from_side": source_side, "from_place": place(start, geometry),
                      "to": sink_unit, "to_side": sink_side, "to_place": sink_place})
    return cuts, found


# ---------------------------------------------------------------- global-route overflow

def read_congestion(path, geometry):
    """Overflow of a congestion report in the router's marker format, summed by direction and by zone."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    entries = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+)\s+bbox = "
                         r"\(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if text.strip() and not entries:
        raise InputError(f"{path}: no congestion entry in a file that is not empty")
    if len(entries) != text.count("violation type:"):
        raise InputError(f"{path}: read {len(entries)} of {text.count('violation type:')} entries")
    spine, west, east = geometry["spine_x"], geometry["west_x"], geometry["east_x"]
    overflow = Counter()
    for direction, amount, x0, y0, x1, y1 in entries:
        x, y = (float(x0) + float(x1)) / 2, (float(y0) + float(y1)) / 2
        if y > geometry["top"]:
            zone = "north strip"
        elif y < geometry["bottom"]:
            zone = "south strip"
        elif spine[0] <= x <= spine[1]:
            zone = "spine"
        elif x < west[0]:
            zone = "west strip"
        elif x > east[1]:
            zone = "east strip"
        else:
            zone = "columns"
        overflow[(direction.lower(), zone)] += int(amount)
    return overflow


# ---------------------------------------------------------------- report

def print_groups(title, items, top):
    groups = Counter((item["from"], item["from_place"], item["to"], item["to_place"]) for item in items)
    print(title)
    print(f"  {'nets':>6}  source unit (place) -> sink unit (place)")
    rows = groups.most_common()
    for (source, source_side, sink, sink_side), count in rows[:top]:
        print(f"  {count:>6}  {source} ({source_side}) -> {sink} ({sink_side})")
    if len(rows) > top:
        print(f"  {sum(count for _, count in rows[top:]):>6}  in {len(rows) - top} other groups")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of ist_top")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
    parser.add_argument("--congestion", help="the global router's congestion report, for its overflow by zone")
    parser.add_argument("--json", help="write the figures here as well")
    parser.add_argument("--top", type=int, default=20, help="groups of units to list")
    args = parser.parse_args()

    try:
        layers, cells = read_lef(args.lef)
        layout = read_def(args.def_file, cells)
        geometry = spine_geometry(layout, cells)
        tracks = spine_tracks(layout, layers, geometry)
        netlist = Netlist(layout, cells)
        cuts, found = crossings(netlist, layout, geometry)
        overflow = read_congestion(args.congestion, geometry) if args.congestion else None
    except InputError as error:
        print(f"spine report: {error}", file=sys.stderr)
        return 2
    except (ValueError, IndexError, KeyError) as error:
        print(f"spine report: unreadable input ({type(error).__name__}: {error})", file=sys.stderr)
        return 2

    x0, x1 = geometry["spine_x"]
    print(f"Spine: x {x0:.2f} to {x1:.2f} um ({x1 - x0:.2f} um between the columns), "
          f"columns from y {geometry['bottom']:.2f} to {geometry['top']:.2f} um")
    print()
    print("Tracks along the spine, less those that the grid or a blockage covers")
    print(f"  {'layer':<8} {'direction':<11} {'tracks':>7} {'covered':>8} {'free':>6}")
    for name, row in tracks.items():
        print(f"  {name:<8} {row['direction']:<11} {row['tracks']:>7} {row['blocked']:>8} {row['free']:>6}")
    free = sum(row["free"] for row in tracks.values())
    print(f"  {'all':<8} {'':<11} {sum(r['tracks'] for r in tracks.values()):>7} "
          f"{sum(r['blocked'] for r in tracks.values()):>8} {free:>6}")
    print()

    print("Nets across each cut through a row of macros, by their way past the columns")
    print(f"  {'cut y':>8} {'west strip':>11} {'spine':>6} {'east strip':>11} {'all':>6}")
    demand = {}
    for cut in cuts:
        counts = Counter(item["corridor"] for item in found if cut in item["cuts"])
        demand[cut] = counts["spine"]
        print(f"  {cut:>8.2f} {counts['west strip']:>11} {counts['spine']:>6} {counts['east strip']:>11} "
              f"{sum(counts.values()):>6}")
    worst = max(demand, key=demand.get)
    print(f"  At most {demand[worst]} nets cross the spine (at y {worst:.2f}), on {free} free vertical tracks.")
    print()

    through = [item for item in found if item["corridor"] == "spine"
               and {item["from_side"], item["to_side"]} == {"north", "south"}]
    print_groups(f"Nets through the spine between the north and south strips: {len(through)}", through, args.top)
    busiest = [item for item in found if item["corridor"] == "spine" and worst in item["cuts"]]
    print_groups(f"Nets across the spine at y {worst:.2f}: {len(busiest)}", busiest, args.top)

    if overflow is not None:
        print("Global-route overflow by zone (tracks)")
        zones = ["north strip", "spine", "west strip", "east strip", "columns", "south strip"]
        print(f"  {'direction':<11}" + "".join(f"{zone:>12}" for zone in zones) + f"{'all':>8}")
        for direction in ("vertical", "horizontal"):
            row = [overflow[(direction, zone)] for zone in zones]
            print(f"  {direction:<11}" + "".join(f"{value:>12}" for value in row) + f"{sum(row):>8}")
        print()

    if args.json:
        Path(args.json).write_text(json.dumps({
            "spine_um": [x0, x1],
            "tracks": tracks,
            "spine_nets_by_cut": {f"{cut:.2f}": count for cut, count in demand.items()},
            "north_south_nets": len(through),
            "overflow": {f"{d} {z}": v for (d, z), v in overflow.items()} if overflow is not None else None,
        }, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
