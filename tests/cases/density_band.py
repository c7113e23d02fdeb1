#!/usr/bin/env python3
"""Writes a copy of a filled GDS with the fill of one layer taken out of a band across the die."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="filled GDS")
    parser.add_argument("out", help="copy with the sparse band")
    parser.add_argument("--layer", default="134/22", help="fill layer to thin out (default TopMetal2 fill)")
    parser.add_argument("--start", type=float, default=1600.0, help="left or lower edge of the band in um")
    parser.add_argument("--width", type=float, default=200.0, help="width of the band in um")
    parser.add_argument("--direction", choices=("horizontal", "vertical"), default="vertical",
                        help="vertical bands span the die from bottom to top")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    number, datatype = (int(value) for value in args.layer.split("/"))
    index = layout.find_layer(number, datatype)
    if index is None:
        print(f"FAIL {args.gds}: no layer {args.layer}")
        return 1

    bounds = top.dbbox()
    if args.direction == "horizontal":
        band = db.DBox(bounds.left, args.start, bounds.right, args.start + args.width)
    else:
        band = db.DBox(args.start, bounds.bottom, args.start + args.width, bounds.top)
    shapes = top.shapes(index)
    doomed = list(shapes.each_overlapping(band.to_itype(layout.dbu)))
    for shape in doomed:
        shapes.erase(shape)
    layout.write(args.out)
    print(f"removed {len(doomed)} shapes of {args.layer} in {band}, wrote {args.out}")
    return 0 if doomed else 1


if __name__ == "__main__":
    sys.exit(main())
