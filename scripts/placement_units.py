#!/usr/bin/env python3
"""Draws the placement of a DEF with every standard cell coloured by the unit it belongs to."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Units by instance name, in drawing order, with their colours; the SRAM wrappers of the banks count to the fetch.
UNITS = [
    ("channel unit 0", r"u_channel0\.", 0xd62728),
    ("channel unit 1", r"u_channel1\.", 0xff7f0e),
    ("channel unit 2", r"u_channel2\.", 0x9467bd),
    ("channel unit 3", r"u_channel3\.", 0x8c564b),
    ("pattern fetch", r"u_fetch\.", 0x1f77b4),
    ("scheduler", r"u_scheduler\.", 0x2ca02c),
    ("command", r"u_command\.", 0x17becf),
    ("packet port", r"u_packet_port\.", 0xe377c2),
    ("checker", r"u_checker\.", 0xbcbd22),
    ("clock tree and unassigned cells", r"", 0xc7c7c7),
]
MACRO_COLOUR = 0x404040
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)")
CLOCK = re.compile(r"clk|clock")
VOTING_FANOUT = 16
ROUNDS = 6


def sizes(lefs):
    found = {}
    for lef in lefs:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", Path(lef).read_text(), re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            block = re.search(r"CLASS\s+BLOCK", match.group(2))
            if size:
                found[match.group(1)] = (float(size.group(1)), float(size.group(2)), bool(block))
    return found


def components(layout_def):
    text = Path(layout_def).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", re.M | re.S)
    for entry in section.split(";"):
        match = placed.search(entry)
        if match:
            name, master, x, y, orient = match.groups()
            yield die, name.replace("\\", ""), master, float(x) / units, float(y) / units, orient


def nets(layout_def):
    """Instances of each net of low fanout."""
    text = Path(layout_def).read_text()
    section = text[text.index("\nNETS"):text.index("\nEND NETS")]
    for entry in section.split("\n    - ")[1:]:
        head = entry.split("+", 1)[0]
        members = [name.replace("\\", "") for name, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if name != "PIN"]
        if 1 < len(members) <= VOTING_FANOUT:
            yield members


def vote(units, neighbours):
    """Gives each cell without a unit the unit that most of its neighbours have, round by round."""
    # Registers keep their module's name through synthesis and the gates between them do not, so the units spread
    # outward from the registers. Clock tree cells and nets of high fanout take no part.
    for _ in range(ROUNDS):
        found = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            tally = {}
            for other in neighbours.get(name, ()):
                other_unit = units.get(other)
                if other_unit is not None:
                    tally[other_unit] = tally.get(other_unit, 0) + 1
            if tally:
                found[name] = max(sorted(tally), key=tally.get)
        if not found:
            break
        units.update(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    args = parser.parse_args()

    masters = sizes(args.lef)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = [layout.layer(index + 1, 0) for index in range(len(UNITS))]
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    legend_layer = layout.layer(102, 0)
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]

    cells = []
    units = {}
    die = None
    for die, name, master, x, y, orient in components(args.layout):
        if PHYSICAL.match(master):
            continue
        if master not in masters:
            print(f"FAIL no LEF size for {master}")
            return 1
        cells.append((name, master, x, y, orient))
        named = next((index for index, pattern in enumerate(patterns[:-1]) if pattern.match(name)), None)
        units[name] = named if named is not None or CLOCK.search(name) else None
        if CLOCK.search(name) and named is None:
            units[name] = len(UNITS) - 1
    neighbours = {}
    for members in nets(args.layout):
        for member in members:
            neighbours.setdefault(member, set()).update(members)
    vote(units, neighbours)

    counts = [0] * len(UNITS)
    for name, master, x, y, orient in cells:
        width, height, block = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if block:
            top.shapes(macro_layer).insert(box)
            continue
        unit = units.get(name)
        unit = len(UNITS) - 1 if unit is None else unit
        top.shapes(layers[unit]).insert(box)
        counts[unit] += 1
    if die is None:
        print(f"FAIL no placed components in {args.layout}")
        return 1
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                                db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                                db.DPoint(die[0], die[1])], 2.0))

    # Legend to the right of the die
    step = (die[3] - die[1]) / 24
    for index, (label, _, _) in enumerate(UNITS + [("SRAM macros", "", MACRO_COLOUR)]):
        y = die[3] - (index + 1) * step * 1.4
        layer = layers[index] if index < len(UNITS) else macro_layer
        top.shapes(layer).insert(db.DBox(die[2] + 60, y, die[2] + 60 + step, y + step))
        text = db.DText(label, db.DTrans(db.DVector(die[2] + 100 + step, y + step / 2)))
        text.size = step * 0.8
        text.halign = db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        top.shapes(legend_layer).insert(text)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", str(step * 0.8))
    view.show_layout(layout, False)
    view.clear_layers()
    for layer, (_, _, colour) in zip(layers + [macro_layer], UNITS + [("", "", MACRO_COLOUR)]):
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    for layer, colour in ((outline_layer, 0x000000), (legend_layer, 0x000000)):
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    legend_width = 1100.0
    region = db.DBox(die[0] - 20, die[1] - 20, die[2] + legend_width, die[3] + 20)
    view.zoom_box(region)
    height = int(args.width * region.height() / region.width())
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, region, False)

    print(f"{args.output}: " + ", ".join(f"{label} {count}" for (label, _, _), count in zip(UNITS, counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
