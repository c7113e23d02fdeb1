#!/usr/bin/env python3
"""Draws the used spare cells of the change over release 2.0's placement: release 2.0's cells in grey, its unused
spare groups outlined, the used spares in colour by role, the version 2 flags and the output word flops that the
change joins marked, and the SRAM macros dark."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from placement_units import components, sizes  # noqa: E402

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)")
SPARE = re.compile(r"^spare_(\d+)_")
ANCHOR = re.compile(r"^u_command\.(outcome\[\d\]|outcome_clear|out_data\[(5[6-9]|8)\])\$")
KINDS = [
    ("used flops and gates", lambda master, function: master.startswith(("sg13g2_sdf", "sg13g2_slgcp")), 0xd62728),
    ("event decode", lambda master, function: "code" in function or "event" in function or "valid" in function,
     0xff7f0e),
    ("next values, sets and enable", lambda master, function: "next" in function or "set" in function
     or "cores" in function or "flag" in function or "enable" in function or "clear" in function, 0x2ca02c),
    ("read data and ID bit 8", lambda master, function: True, 0x1f77b4),
]
BASE_COLOUR = 0xd8d8d8
SPARE_COLOUR = 0x909090
ANCHOR_COLOUR = 0x9467bd
MACRO_COLOUR = 0x404040


def read_used(path):
    used = {}
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        group, name, master, function = line.split()[:4]
        used[name] = (master, function)
    if not used:
        raise SystemExit(f"FAIL no used spares in {path}")
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="release 2.0's final DEF")
    parser.add_argument("--used", required=True, help="used spare list of the change")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
    args = parser.parse_args()

    masters = sizes(args.lef)
    used = read_used(args.used)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    base_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    spare_layer = layout.layer(3, 0)
    anchor_layer = layout.layer(4, 0)
    kind_layers = [layout.layer(10 + index, 0) for index in range(len(KINDS))]
    outline_layer = layout.layer(100, 0)

    counts = [0] * len(KINDS)
    groups = {}
    found = set()
    die = None
    for die, name, master, x, y, orient in components(args.layout):
        if PHYSICAL.match(master):
            continue
        if master not in masters:
            print(f"FAIL no LEF size for {master}")
            return 1
        width, height, block = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        spare = SPARE.match(name)
        if block:
            top.shapes(macro_layer).insert(box)
        elif name in used:
            found.add(name)
            kind = next(index for index, (_, test, _) in enumerate(KINDS) if test(master, used[name][1]))
            # Used spares are drawn 5 um larger on each side, so that a single cell shows at this scale.
            top.shapes(kind_layers[kind]).insert(box.enlarged(5.0, 5.0))
            counts[kind] += 1
        elif ANCHOR.match(name):
            top.shapes(anchor_layer).insert(box.enlarged(5.0, 5.0))
        else:
            top.shapes(base_layer).insert(box)
        if spare:
            groups[spare.group(1)] = groups.get(spare.group(1), db.DBox()) + box
    missing = sorted(set(used) - found)
    if die is None or missing:
        print(f"FAIL used spares not placed in {args.layout}: {', '.join(missing[:5])}")
        return 1
    for box in groups.values():
        top.shapes(spare_layer).insert(db.DPath([box.p1, db.DPoint(box.right, box.bottom), box.p2,
                                                 db.DPoint(box.left, box.top), box.p1], 3.0).polygon())
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                                db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                                db.DPoint(die[0], die[1])], 2.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    layers = [(base_layer, BASE_COLOUR), (macro_layer, MACRO_COLOUR), (spare_layer, SPARE_COLOUR),
              (anchor_layer, ANCHOR_COLOUR), (outline_layer, 0x000000)]
    layers += [(layer, colour) for layer, (_, _, colour) in zip(kind_layers, KINDS)]
    for layer, colour in layers:
        properties = lay.LayerProperties()
        properties.source = f"{layout.get_info(layer).layer}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    region = db.DBox(die[0] - 10, die[1] - 10, die[2] + 10, die[3] + 10)
    view.zoom_box(region)
    height = int(args.width * region.height() / region.width())
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, region, False)
    colours = {0xd62728: "red", 0xff7f0e: "orange", 0x2ca02c: "green", 0x1f77b4: "blue"}
    print(f"{args.output}: {len(groups)} spare groups outlined, version 2 flags and output word bits in violet; " +
          ", ".join(f"{label} {count} ({colours[colour]})" for (label, _, colour), count in zip(KINDS, counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
