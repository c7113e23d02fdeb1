#!/usr/bin/env python3
"""Draws one window of a filled GDS: drawn metal in grey, the fill of each layer in its own colour."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# (layer, datatype, colour, label)
SHOWN = [
    (30, 0, 0xb4b4b4, "Metal3 drawn"),
    (67, 22, 0xffbb78, "Metal5 fill"),
    (30, 22, 0x1f77b4, "Metal3 fill"),
    (1, 22, 0x2ca02c, "Activ fill"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"), help="um")
    parser.add_argument("--width", type=int, default=1000, help="pixels")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    window = db.DBox(*args.window)
    if not top.dbbox().contains(window.p1) or not top.dbbox().contains(window.p2):
        print(f"FAIL window {window} is not inside {top.name} {top.dbbox()}")
        return 1

    # Count what the window holds, so that an empty picture fails
    counts = {}
    for number, datatype, _, label in SHOWN:
        index = layout.find_layer(number, datatype)
        if index is None:
            counts[label] = 0
            continue
        shapes = top.begin_shapes_rec_overlapping(index, window)
        count = 0
        while not shapes.at_end() and count < 100000:
            count += 1
            shapes.next()
        counts[label] = count
    empty = [label for label, count in counts.items() if "fill" in label and count == 0]
    if empty:
        print(f"FAIL no {', '.join(empty)} in the window")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, datatype, colour, _ in SHOWN:
        properties = lay.LayerProperties()
        properties.source = f"{number}/{datatype}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(window)
    height = int(args.width * window.height() / window.width())
    view.save_image_with_options(args.output, args.width, height, 0, 0, 0, window, False)
    print(f"{args.output}: window {window} um; " +
          ", ".join(f"{label} {'100000+' if count >= 100000 else count}" for label, count in counts.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
