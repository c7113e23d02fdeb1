#!/usr/bin/env python3
"""Draws the placement around an ECO: the cells of the start layout in grey, the ECO's new cells in colour by kind,
the SRAM macros dark, over the strip of the die that holds the new cells."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from placement_units import components, sizes  # noqa: E402

PHYSICAL = re.compile(r"sg13g2_(fill|decap|antennanp)")
KINDS = [
    ("new flops", lambda master: master.startswith("sg13g2_sdf"), 0xd62728),
    ("new clock gate and leaf buffer", lambda master: False, 0xff7f0e),
    ("new buffers (drivers, splits, repair, scan enable)", lambda master: master.startswith("sg13g2_buf") or
     master.startswith("sg13g2_dlygate"), 0x1f77b4),
    ("new logic", lambda master: True, 0x2ca02c),
]
START_COLOUR = 0xd0d0d0
MACRO_COLOUR = 0x404040
MARGIN = 120.0


def kind_of(name, master):
    if name.startswith("eco_outcome_gate"):
        return 1
    return next(index for index, (_, test, _) in enumerate(KINDS) if test(master))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--def", dest="layout", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()

    masters = sizes(args.lef)
    start = {name for _, name, _, _, _, _ in components(args.start)}
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    start_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    kind_layers = [layout.layer(10 + index, 0) for index in range(len(KINDS))]
    outline_layer = layout.layer(100, 0)

    counts = [0] * len(KINDS)
    new_boxes = []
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
        if block:
            top.shapes(macro_layer).insert(box)
        elif name in start:
            top.shapes(start_layer).insert(box)
        else:
            kind = kind_of(name, master)
            # New cells are drawn 4 um larger on each side, so that a single cell shows at this scale.
            top.shapes(kind_layers[kind]).insert(box.enlarged(4.0, 4.0))
            counts[kind] += 1
            new_boxes.append(box)
    if die is None or not new_boxes:
        print(f"FAIL no placed components, or no new ones, in {args.layout}")
        return 1
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                                db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                                db.DPoint(die[0], die[1])], 2.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    layers = [(start_layer, START_COLOUR), (macro_layer, MACRO_COLOUR), (outline_layer, 0x000000)]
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
    low = max(die[1], min(box.bottom for box in new_boxes) - MARGIN)
    high = min(die[3], max(box.top for box in new_boxes) + MARGIN)
    region = db.DBox(die[0] - 10, low, die[2] + 10, high)
    view.zoom_box(region)
    height = int(args.width * region.height() / region.width())
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, region, False)
    colours = {0xd62728: "red", 0xff7f0e: "orange", 0x1f77b4: "blue", 0x2ca02c: "green"}
    print(f"{args.output}: strip y {low:.0f} to {high:.0f} um; " +
          ", ".join(f"{label} {count} ({colours[colour]})" for (label, _, colour), count in zip(KINDS, counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
