#!/usr/bin/env python3
"""Checks the fill in the small case's L-shaped corridors and that every Metal2 and Metal3 fill shape, as drawn, lies
in the free area."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

from fill_small import CORRIDORS, DIE, ISLANDS, corridor, island

LAYERS = {"Metal2": 10, "Metal3": 30}
FILL_DATATYPE = 22
EDGE = 2.0


def shapes_of(layout, layer):
    """Every shape of a layer as drawn, not merged with its neighbours"""
    index = layout.find_layer(*layer)
    region = db.Region() if index is None else db.Region(layout.top_cell().begin_shapes_rec(index))
    region.merged_semantics = False
    return region


def where(polygon, dbu):
    box = polygon.bbox().to_dtype(dbu)
    return f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="folder with routed.gds")
    parser.add_argument("filled", help="filled GDS, with the closer pass on Metal2 and Metal3")
    parser.add_argument("--gap", type=float, default=0.45, help="least distance of fill to drawn metal (um)")
    args = parser.parse_args()
    failures = []

    routed = db.Layout()
    routed.read(str(Path(args.case) / "routed.gds"))
    filled = db.Layout()
    filled.read(args.filled)
    dbu = filled.dbu
    inner = db.Region(db.DBox(*DIE).enlarged(-EDGE, -EDGE).to_itype(dbu))
    views = db.Region()
    for instance in routed.top_cell().each_inst():
        views.insert(instance.bbox())

    # Free area at the gap, with square corners, so that a shape at exactly the gap passes
    for name, number in LAYERS.items():
        blocked = (shapes_of(routed, (number, 0)) + views).merged().sized(round(args.gap / dbu) - 1)
        fill = shapes_of(filled, (number, FILL_DATATYPE))
        if fill.is_empty():
            failures.append(f"FAIL no {name} fill")
            continue
        outside = fill.not_inside(inner - blocked)
        if not outside.is_empty():
            first = next(iter(outside.each()))
            failures.append(f"FAIL {outside.count()} {name} fill shapes outside the free area at {args.gap:g} um, "
                            f"the first at {where(first, dbu)}")

    # Pieces of each corridor: at least one must be drawn as an L, not as a rectangle
    for name, corner, turn in CORRIDORS:
        hole = corridor(corner, turn, dbu)
        fill = shapes_of(filled, (LAYERS[name], FILL_DATATYPE)).overlapping(hole)
        shaped = [polygon for polygon in fill.each() if not polygon.is_box()]
        place = where(hole.bbox(), dbu)
        if not shaped:
            failures.append(f"FAIL no non-rectangular {name} fill in the corridor at {place}")
            continue
        piece = shaped[0]
        box = piece.bbox().to_dtype(dbu)
        print(f"{name} corridor at {place}: {fill.count()} fill shapes, {len(shaped)} of them non-rectangular, the first "
              f"with {piece.num_points()} corners, {piece.area() * dbu * dbu:.3f} um2 in a box of "
              f"{box.width():.3f} x {box.height():.3f} um")

    # Around each island the piece must be a ring, its hole drawn
    for name, corner in ISLANDS:
        cell, _ = island(corner, dbu)
        fill = shapes_of(filled, (LAYERS[name], FILL_DATATYPE)).interacting(cell).merged()
        rings = [polygon for polygon in fill.each() if polygon.holes() > 0]
        place = where(cell.bbox(), dbu)
        if not rings:
            failures.append(f"FAIL no {name} fill ring around the island in the cell at {place}")
            continue
        print(f"{name} island cell at {place}: a ring of {rings[0].area() * dbu * dbu:.3f} um2 with "
              f"{rings[0].holes()} hole")

    for line in failures:
        print(line)
    if failures:
        return 1
    print(f"Metal2 and Metal3 fill shapes, as drawn, in the free area at {args.gap:g} um, and L-shaped pieces in "
          f"{len(CORRIDORS)} corridors and a ring around {len(ISLANDS)} island")
    return 0


if __name__ == "__main__":
    sys.exit(main())
