#!/usr/bin/env python3
"""Free area of Metal2 and Metal3 in the logic area of a routed GDS at the fill stage's closer gaps, opened so that
nothing under 1 um wide is left, and cut into pieces of at most 5 um; with the share of the free area by width and
what a filled GDS puts into it."""

import argparse
import importlib.util
import sys
import time
from pathlib import Path

import klayout.db as db

spec = importlib.util.spec_from_file_location("fill", Path(__file__).resolve().parent.parent / "flow" / "fill.py")
fill = importlib.util.module_from_spec(spec)
spec.loader.exec_module(fill)

LAYERS = {"Metal2": ((10, 0), (10, 22)), "Metal3": ((30, 0), (30, 22))}
WIDTHS = (1.0, 2.0, 5.0)


def mm2(area):
    return area * 1e-12


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="routed GDS without fill")
    parser.add_argument("keepouts", help="keep-out table of the fill query")
    parser.add_argument("--filled", action="append", default=[], metavar="NAME=GDS",
                        help="a filled GDS whose fill is measured inside the free area")
    parser.add_argument("--gap", type=float, default=1.5)
    parser.add_argument("--close-gap", type=float, default=0.45)
    parser.add_argument("--top", default="ist_top")
    args = parser.parse_args()
    started = time.time()
    design = fill.Design(argparse.Namespace(gds=args.gds, keepouts=args.keepouts, top=args.top))
    die_area = design.die.area()
    logic = design.inner - design.macro_views
    print(f"die {mm2(die_area):.4f} mm2, macro views {mm2(design.macro_views.area()):.4f} mm2, "
          f"logic area inside the edge strip {mm2(logic.area()):.4f} mm2")
    filled = []
    for entry in args.filled:
        name, _, path = entry.partition("=")
        layout = db.Layout()
        layout.read(path)
        filled.append((name, layout, layout.top_cell()))

    for name, (drawn_layer, filler_layer) in LAYERS.items():
        metal = design.drawn(drawn_layer, skip=design.macro_cells)
        everything = design.drawn(drawn_layer).merged()
        logic_metal = (metal & logic).area()
        free = design.inner - metal.sized(fill.um(args.close_gap) + fill.GRID)
        free -= design.critical.get(name, db.Region()).sized(fill.um(args.gap) + fill.GRID)
        free -= design.macro_views.sized(fill.um(args.close_gap) + fill.GRID)
        free.merge()
        opened = fill.opened(free, fill.FREE_WIDTH)
        lattice = fill.lattice(design.die, fill.FREE_PIECE + fill.METAL_SPACE, fill.METAL_SPACE)
        cut = fill.opened(opened - lattice, fill.FREE_WIDTH)
        print(f"{name}: drawn {mm2(everything.area()):.4f} mm2 ({100 * everything.area() / die_area:.2f}% of the die), "
              f"in the logic area {mm2(logic_metal):.4f} mm2 ({100 * logic_metal / logic.area():.2f}%)")
        needed = 0.35 * die_area - everything.area()
        print(f"{name}: fill needed for 35% global {mm2(needed):.4f} mm2")
        for label, region in (("free at the gaps", free), ("opened by 0.5 um", opened), ("cut at 5 um and opened", cut)):
            reach = (everything.area() + region.area()) / die_area
            print(f"{name}: {label:24s} {mm2(region.area()):.4f} mm2, global if all filled {100 * reach:.2f}%")
        # Share of the free area by width: what an opening by each width keeps
        kept = [free.area()] + [fill.opened(free, width).area() for width in WIDTHS]
        bands = ["under 1 um"] + [f"{low:g} to {high:g} um" for low, high in zip(WIDTHS, WIDTHS[1:])] + \
            [f"over {WIDTHS[-1]:g} um"]
        shares = [kept[index] - kept[index + 1] for index in range(len(WIDTHS))] + [kept[-1]]
        for band, area in zip(bands, shares):
            print(f"{name}: free area in parts {band:12s} {mm2(area):.4f} mm2 ({100 * area / free.area():5.1f}%)")
        for label, layout, top in filled:
            index = layout.find_layer(*filler_layer)
            region = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
            inside = (region & free).area()
            print(f"{name}: {label} fill {mm2(region.area()):.4f} mm2, inside the free area {mm2(inside):.4f} mm2 "
                  f"({100 * inside / free.area():.1f}% of it), global {100 * (everything.area() + region.area()) / die_area:.2f}%")
    print(f"measured in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
