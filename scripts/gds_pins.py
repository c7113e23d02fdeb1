#!/usr/bin/env python3
"""Puts the top cell's pin shapes on the metal and pin datatypes that the kit's decks read, and checks the labels."""

import argparse
import sys

import klayout.db as db

# IHP SG13G2 metals by GDS layer, with the datatypes of drawn metal, pin and label
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2
LABEL = 25


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="GDS written by the flow")
    parser.add_argument("target", help="GDS with the pins in place")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    faults = []
    added = 0
    for name, number in METALS.items():
        pins = top.shapes(layout.layer(number, PIN))
        drawing = top.shapes(layout.layer(number, DRAWING))
        labels = [shape.text for shape in top.shapes(layout.layer(number, LABEL)).each() if shape.is_text()]
        pin_boxes = [shape.bbox() for shape in pins.each()]

        # A pin marker needs metal under it, or the extractor finds the label on nothing
        for box in pin_boxes:
            drawing.insert(box)
            added += 1

        # Each label lies on a pin of its own layer
        for text in labels:
            point = db.Point(text.x, text.y)
            if not any(box.contains(point) for box in pin_boxes):
                faults.append(f"label {text.string} on {name} lies on no pin")
        if len(labels) != len(pin_boxes):
            faults.append(f"{name}: {len(pin_boxes)} pins but {len(labels)} labels")

    layout.write(args.target)
    print(f"{added} pin shapes drawn on their metal in {args.target}")
    for fault in faults:
        print(fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
