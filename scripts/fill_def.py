#!/usr/bin/env python3
"""Copies a routed DEF with the metal fill of a filled GDS added as shapes of the ground net."""

import argparse
import re
import sys
from collections import Counter

import klayout.db as db

FILL_DATATYPE = 22
FILL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}


class FillError(Exception):
    pass


def read_fill(path):
    """{layer name: [(x1, y1, x2, y2) in um]} from the fill datatype of every metal, through the whole hierarchy"""
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for index, number in enumerate(FILL_LAYERS):
        options.layer_map.map(db.LayerInfo(number, FILL_DATATYPE), index)
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(path, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise FillError(f"{path}: {len(tops)} top cells, not 1")

    boxes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = FILL_LAYERS.get(info.layer)
        if info.datatype != FILL_DATATYPE or name is None:
            continue
        found = boxes.setdefault(name, [])
        for polygon in db.Region(tops[0].begin_shapes_rec(index)).each():
            pieces = [polygon] if polygon.is_box() else list(db.Region(polygon).decompose_trapezoids_to_region().each())
            for piece in pieces:
                if not piece.is_box():
                    raise FillError(f"{name} fill polygon at {polygon.bbox().to_dtype(layout.dbu)} is not rectilinear")
                box = piece.bbox().to_dtype(layout.dbu)
                found.append((box.left, box.bottom, box.right, box.top))
    return {name: found for name, found in boxes.items() if found}


def def_units(text):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise FillError("the DEF has no UNITS DISTANCE MICRONS or no rectangular DIEAREA")
    return int(units.group(1)), tuple(int(value) for value in die.groups())


def ground_net(section):
    """(start, end) of the ground net's statement in the SPECIALNETS text, and its name"""
    starts = [match.start() for match in re.finditer(r"^\s*- ", section, re.M)]
    grounds = []
    for number, start in enumerate(starts):
        end = starts[number + 1] if number + 1 < len(starts) else len(section)
        statement = section[start:end]
        if re.search(r"\+\s*USE\s+GROUND\b", statement):
            grounds.append((start, end, statement.split()[1]))
    if len(grounds) != 1:
        raise FillError(f"{len(grounds)} ground nets in SPECIALNETS, not 1")
    return grounds[0]


def to_def(value, units):
    scaled = value * units
    rounded = round(scaled)
    if abs(scaled - rounded) > 1e-6:
        raise FillError(f"fill edge at {value} um is off the DEF grid of 1/{units} um")
    return rounded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="filled GDS")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the same layout")
    parser.add_argument("--output", required=True, help="DEF with the fill on the ground net")
    args = parser.parse_args()

    try:
        with open(args.layout) as handle:
            text = handle.read()
        units, die = def_units(text)
        fill = read_fill(args.gds)
        if not fill:
            raise FillError(f"{args.gds} holds no metal fill (datatype {FILL_DATATYPE} of Metal1 to TopMetal2)")

        # Every box must lie inside the die
        outside = Counter()
        example = {}
        lines = []
        for name in sorted(fill):
            for left, bottom, right, top in fill[name]:
                box = [to_def(value, units) for value in (left, bottom, right, top)]
                if box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]:
                    outside[name] += 1
                    example.setdefault(name, (left, bottom, right, top))
                    continue
                lines.append(f"      + RECT {name} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )\n")
        if outside:
            for name, count in sorted(outside.items()):
                left, bottom, right, top = example[name]
                print(f"FAIL {count} {name} fill boxes outside the die, the first at ({left:.3f} {bottom:.3f}) ({right:.3f} {top:.3f})")
            return 1

        # Ground net statement, closed again after the added boxes
        section = re.search(r"^SPECIALNETS\s+\d+\s*;\s*\n(.*?)^END SPECIALNETS", text, re.M | re.S)
        if not section:
            raise FillError("the DEF has no SPECIALNETS section")
        start, end, net = ground_net(section.group(1))
        statement = section.group(1)[start:end]
        closing = statement.rstrip().rfind(";")
        if closing < 0:
            raise FillError(f"the statement of {net} has no closing semicolon")
        head = statement[:closing].rstrip() + "\n"
        filled = head + "".join(lines) + "      ;\n"
        offset = section.start(1)
        with open(args.output, "w") as handle:
            handle.write(text[:offset + start])
            handle.write(filled)
            handle.write(text[offset + end:])
    except (FillError, OSError, RuntimeError) as error:
        print(f"FAIL {error}")
        return 1

    for name in sorted(fill, key=lambda name: list(FILL_LAYERS.values()).index(name)):
        area = sum((right - left) * (top - bottom) for left, bottom, right, top in fill[name])
        print(f"{name:10s} {len(fill[name]):9d} boxes {area:14.1f} um2")
    print(f"{sum(len(boxes) for boxes in fill.values())} fill boxes added to {net} in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
