#!/usr/bin/env python3
"""Checks where the fill lies and the keep-out markers of a filled GDS, and optionally the fill boxes of its ground net."""

import argparse
import csv
import re
import sys
from pathlib import Path

import klayout.db as db

FILL_DATATYPE = 22
FILL_LAYERS = [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67),
               ("TopMetal1", 126), ("TopMetal2", 134)]
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UNDER_MACROS = ["Metal1", "Metal2", "Metal3", "Metal4"]
TOP_METALS = ["TopMetal1", "TopMetal2"]
NOMETFILLER = (160, 0)
NOFILL = [("Activ.nofill", (1, 23)), ("GatPoly.nofill", (5, 23))]
EDGE = 2.0
GRID = 0.005  # manufacturing grid (um)


def read_keepouts(path):
    entries = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            box = db.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]))
            entries.setdefault(row["kind"], []).append((row["name"], row["layer"], box))
    return entries


def flat(layout, layer, skip=()):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    shapes = layout.top_cell().begin_shapes_rec(index)
    if skip:
        shapes.unselect_cells(list(skip))
    return db.Region(shapes)


def near(fill, target, distance, dbu):
    """Fill shapes closer than distance to the target, with square corners as the fill's own spacing uses"""
    if target.is_empty():
        return db.Region()
    return fill.interacting(target.sized(round(distance / dbu) - 1))


def ground_boxes(path):
    """{layer: RECT count} of the ground net's statement in SPECIALNETS, and the net's name"""
    text = Path(path).read_text()
    section = re.search(r"^SPECIALNETS\s+\d+\s*;\s*\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        return None, {}
    for statement in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        if re.search(r"\+\s*USE\s+GROUND\b", statement):
            counts = {}
            for layer in re.findall(r"\+\s*RECT\s+(\S+)", statement):
                counts[layer] = counts.get(layer, 0) + 1
            return statement.split()[0], counts
    return None, {}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="folder with routed.gds and keepouts.tsv, unless given below")
    parser.add_argument("filled", help="filled GDS")
    parser.add_argument("--gap", type=float, default=1.5, help="least distance of fill to drawn metal and macro views (um)")
    parser.add_argument("--close-gap", type=float, default=0.45, help="the same for layers that took the closer pass (um)")
    parser.add_argument("--log", help="fill log, whose lines give the layers that took the closer pass")
    parser.add_argument("--clock-gap", type=float, default=1.5, help="least distance to clock, bank read and setup path wiring (um)")
    parser.add_argument("--top-gap", type=float, default=3.5, help="least distance of top metal fill to drawn top metal")
    parser.add_argument("--strap-gap", type=float, default=5.0, help="least distance of top metal fill to supply taps and straps")
    parser.add_argument("--def", dest="layout", help="DEF written from the filled GDS, whose ground net is counted")
    parser.add_argument("--routed", help="GDS without fill, in place of the case's routed.gds")
    parser.add_argument("--keepouts", help="keep-out query, in place of the case's keepouts.tsv")
    args = parser.parse_args()
    case = Path(args.case)
    failures = []

    keepouts = read_keepouts(args.keepouts or case / "keepouts.tsv")
    routed = db.Layout()
    routed.read(str(args.routed or case / "routed.gds"))
    filled = db.Layout()
    filled.read(str(args.filled))
    dbu = filled.dbu
    grid = round(GRID / dbu)
    die = keepouts["die"][0][2]
    inner = db.Region(die.enlarged(-EDGE, -EDGE).to_itype(dbu))

    # Macro views as placed, which reach past their abstract's box
    masters = {layer for _, layer, _ in keepouts["macro"]}
    macro_cells = [cell.cell_index() for cell in routed.each_cell() if cell.name in masters]
    views = db.Region()
    for instance in routed.top_cell().each_inst():
        if instance.cell_index in macro_cells:
            views.insert(instance.bbox())
    if views.count() != len(keepouts["macro"]):
        failures.append(f"FAIL {views.count()} macro views for {len(keepouts['macro'])} macros")

    critical = {}
    for kind in ("clock", "read", "setup"):
        for _, layer, box in keepouts.get(kind, []):
            critical.setdefault(layer, db.Region()).insert(box.to_itype(dbu))

    # Layers where the first pass left the density short are filled again at the closer gap
    closer = set()
    if args.log:
        for line in Path(args.log).read_text().splitlines():
            match = re.match(r"(\w+)\s+\d+ shapes .* passes (\d+)", line)
            if match and int(match.group(2)) > 1:
                closer.add(match.group(1))

    supply = {}
    for kind in ("strap", "tap"):
        for _, layer, box in keepouts.get(kind, []):
            supply.setdefault(layer, db.Region()).insert(box.to_itype(dbu))

    counts = {}
    for name, number in FILL_LAYERS:
        fill = flat(filled, (number, FILL_DATATYPE))
        counts[name] = fill.count()
        if fill.is_empty():
            failures.append(f"FAIL no {name} fill")
            continue

        # Every vertex on the kit's 5 nm grid, holes included
        stray = 0
        for polygon in fill.each():
            points = list(polygon.each_point_hull())
            for hole in range(polygon.holes()):
                points += list(polygon.each_point_hole(hole))
            stray += any(point.x % grid or point.y % grid for point in points)
        if stray:
            failures.append(f"FAIL {stray} {name} fill shapes off the {GRID * 1000:g} nm grid")

        edge = fill.overlapping(db.Region(die.to_itype(dbu)) - inner) + fill.outside(db.Region(die.to_itype(dbu)))
        if not edge.is_empty():
            failures.append(f"FAIL {edge.count()} {name} fill shapes in the {EDGE:g} um edge strip")
        if name not in METALS:
            continue

        gap = args.top_gap if name in TOP_METALS else args.close_gap if name in closer else args.gap
        drawn = flat(routed, (number, 0), macro_cells if name in UNDER_MACROS else ())
        close = near(fill, drawn, gap, dbu)
        if not close.is_empty():
            failures.append(f"FAIL {close.count()} {name} fill shapes within {gap:g} um of drawn {name}")
        if name in UNDER_MACROS:
            over = near(fill, views, gap, dbu)
            if not over.is_empty():
                failures.append(f"FAIL {over.count()} {name} fill shapes over the macro or within {gap:g} um of it")
        if name in TOP_METALS:
            close = near(fill, supply.get(name, db.Region()), args.strap_gap, dbu)
            if not close.is_empty():
                failures.append(f"FAIL {close.count()} {name} fill shapes within {args.strap_gap:g} um of supply taps and straps")
        close = near(fill, critical.get(name, db.Region()), args.clock_gap, dbu)
        if not close.is_empty():
            failures.append(f"FAIL {close.count()} {name} fill shapes within {args.clock_gap:g} um of clock, bank read or "
                            f"setup path wiring")

    # Keep-out markers
    marker = flat(filled, NOMETFILLER)
    if marker.is_empty() or not (marker ^ db.Region(die.to_itype(dbu))).is_empty():
        failures.append(f"FAIL NoMetFiller.drawing {NOMETFILLER[0]}/{NOMETFILLER[1]} does not cover exactly the die")
    for name, layer in NOFILL:
        marker = flat(filled, layer)
        if marker.is_empty() or not marker.outside(db.Region(die.to_itype(dbu))).is_empty():
            failures.append(f"FAIL {name} {layer[0]}/{layer[1]} missing or outside the die")

    print("  ".join(f"{name} {count}" for name, count in counts.items()) + " fill shapes")

    # Ground net of the DEF against the GDS's metal fill
    if args.layout:
        net, boxes = ground_boxes(args.layout)
        expected = {name: counts[name] for name in METALS if counts[name]}
        if net is None:
            failures.append(f"FAIL {args.layout} has no ground net")
        elif boxes != expected:
            failures.append(f"FAIL {net} of {args.layout} holds {boxes} fill boxes, the GDS {expected}")
        else:
            print(f"{sum(boxes.values())} fill boxes on {net} of {args.layout}, as many on each metal as the GDS holds")

    for line in failures:
        print(line)
    if failures:
        return 1
    closer = ", ".join(name for name in METALS if name in closer) or "none"
    print(f"fill on {len(counts)} layers, clear of the edge strip, the macro and drawn metal ({args.gap:g} um, "
          f"{args.close_gap:g} um after the closer pass on {closer}), and {args.clock_gap:g} um from clock, bank read "
          f"and setup path wiring; top metal fill {args.strap_gap:g} um from supply straps; NoMetFiller and no-fill markers present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
