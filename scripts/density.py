#!/usr/bin/env python3
"""Density table of a GDS per layer as the kit's density rules count it, with its 800 um windows."""

import argparse
import bisect
import json
import os
import sys
import time
from pathlib import Path

import klayout.db as db

# name, drawn layers, slit layer, global rule keys, window rule keys, finer scan
# The kit sets no window rule for GatPoly, and its fill is held to the halos, so it is left out of the finer scan.
LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], None, ("AFil_g", "AFil_g1"), ("AFil_g2", "AFil_g3", "AFil_g_w"), True),
    ("GatPoly", [(5, 0), (5, 22)], None, ("GFil_g", None), None, False),
    ("Metal1", [(8, 0), (8, 22)], (8, 24), ("M1_j", "M1_k"), ("MFil_h", "MFil_k", "MFil_h_w"), True),
    ("Metal2", [(10, 0), (10, 22)], (10, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w"), True),
    ("Metal3", [(30, 0), (30, 22)], (30, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w"), True),
    ("Metal4", [(50, 0), (50, 22)], (50, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w"), True),
    ("Metal5", [(67, 0), (67, 22)], (67, 24), ("Mn_j", "Mn_k"), ("MFil_h", "MFil_k", "MFil_h_w"), True),
    ("TopMetal1", [(126, 0), (126, 22)], (126, 24), ("TM1_c", "TM1_d"), None, True),
    ("TopMetal2", [(134, 0), (134, 22)], (134, 24), ("TM2_c", "TM2_d"), None, True),
]
PR_BOUNDARY = (189, 0)
EDGE_SEAL = (39, 4)
TILE = 100.0


def rule_values(path):
    with open(path) as handle:
        return json.load(handle)["drc_rules"]


def chip_box(layout, top):
    for number, datatype in (PR_BOUNDARY, EDGE_SEAL):
        index = layout.find_layer(number, datatype)
        if index is not None:
            region = db.Region(top.begin_shapes_rec(index))
            if not region.is_empty():
                return region.bbox().to_dtype(layout.dbu), region.area() * layout.dbu ** 2
    box = top.dbbox()
    return box, box.area()


def placements(low, high, size, step):
    """Window origins from low stepped by step, with one more that ends on high if the last falls short"""
    count = max(1 + int((high - low - size) // step + 1e-9), 1)
    origins = [low + index * step for index in range(count)]
    if high > origins[-1] + size + 1e-6:
        origins.append(max(high - size, low))
    return origins


def measure(layout, top, chip, sources, slit, threads):
    """Area of the merged layer inside every cell of the grid that the window edges cut the chip into"""
    dbu = layout.dbu
    xcuts = sorted({round(chip.left + index * TILE, 3) for index in range(int(chip.width() // TILE) + 1)}
                   | {round(max(chip.right - 800.0, chip.left), 3)})
    ycuts = sorted({round(chip.bottom + index * TILE, 3) for index in range(int(chip.height() // TILE) + 1)}
                   | {round(max(chip.top - 800.0, chip.bottom), 3)})
    xcuts = [x for x in xcuts if x < chip.right]
    ycuts = [y for y in ycuts if y < chip.top]
    xedges = [round(x / dbu) for x in xcuts] + [round(chip.right / dbu)]
    yedges = [round(y / dbu) for y in ycuts] + [round(chip.top / dbu)]

    store = db.DeepShapeStore()
    store.threads = threads
    region = None
    for layer, datatype in sources:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            part = db.Region(top.begin_shapes_rec(index), store)
            region = part if region is None else region + part
    if region is None:
        region = db.Region()
    if slit is not None and layout.find_layer(*slit) is not None:
        region -= db.Region(top.begin_shapes_rec(layout.find_layer(*slit)), store)
    region = region.merged() & db.Region(chip.to_itype(dbu))
    region.flatten()
    region.merged_semantics = False

    # Polygons are merged, so each one counts once. Only those that cross a cut line are clipped.
    areas = {(x, y): 0.0 for x in xcuts for y in ycuts}
    for polygon in region.each():
        box = polygon.bbox()
        first_x = bisect.bisect_right(xedges, box.left) - 1
        last_x = bisect.bisect_left(xedges, box.right) - 1
        first_y = bisect.bisect_right(yedges, box.bottom) - 1
        last_y = bisect.bisect_left(yedges, box.top) - 1
        if first_x == last_x and first_y == last_y:
            areas[(xcuts[first_x], ycuts[first_y])] += polygon.area() * dbu * dbu
            continue
        piece = db.Region(polygon)
        for column in range(max(first_x, 0), min(last_x, len(xcuts) - 1) + 1):
            for row in range(max(first_y, 0), min(last_y, len(ycuts) - 1) + 1):
                cell = db.Box(xedges[column], yedges[row], xedges[column + 1], yedges[row + 1])
                areas[(xcuts[column], ycuts[row])] += (piece & db.Region(cell)).area() * dbu * dbu
    return areas, xcuts, ycuts


def window_figures(areas, xcuts, ycuts, chip, size, step):
    figures = []
    for left in placements(chip.left, chip.right, size, step):
        right = min(left + size, chip.right)
        for bottom in placements(chip.bottom, chip.top, size, step):
            top = min(bottom + size, chip.top)
            total = 0.0
            for (x, y), area in areas.items():
                if left - 1e-6 <= x < right - 1e-6 and bottom - 1e-6 <= y < top - 1e-6:
                    total += area
            window = db.DBox(left, bottom, right, top)
            figures.append((total / window.area(), window))
    return figures


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the only top cell)")
    parser.add_argument("--rules", default=str(kit / "sg13g2_tech_default.json"), help="the kit's rule values")
    parser.add_argument("--step", type=float, default=100.0, help="step of the finer window scan in um")
    parser.add_argument("--step-min", type=float, default=0.27, help="lowest density of a finer-scan window")
    parser.add_argument("--layers", help="comma-separated subset of the layers (default: all)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tsv", help="write the table here as TSV")
    parser.add_argument("--rst", help="write the table here as a reStructuredText table")
    args = parser.parse_args()
    started = time.time()

    try:
        rules = rule_values(args.rules)
        layout = db.Layout()
        layout.read(args.gds)
        if args.top:
            top = layout.cell(args.top)
            if top is None:
                raise RuntimeError(f"no cell {args.top}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise RuntimeError(f"{len(tops)} top cells, name one with --top")
            top = tops[0]
        chip, chip_area = chip_box(layout, top)
        if chip_area <= 0.0:
            raise RuntimeError("empty layout")
    except Exception as error:
        print(f"FAIL {args.gds}: {error}")
        return 1

    selected = LAYERS
    if args.layers:
        wanted = args.layers.split(",")
        selected = [entry for entry in LAYERS if entry[0] in wanted]
        if len(selected) != len(wanted):
            print(f"FAIL unknown layer in {args.layers}")
            return 1

    rows = []
    failures = []
    for name, sources, slit, (low_key, high_key), window_keys, scanned in selected:
        try:
            low = rules[low_key]
            high = rules[high_key] if high_key else None
            areas, xcuts, ycuts = measure(layout, top, chip, sources, slit, args.threads)
            total = sum(areas.values())
            deck = window_figures(areas, xcuts, ycuts, chip, 800.0, 400.0)
            fine = window_figures(areas, xcuts, ycuts, chip, 800.0, args.step)
        except Exception as error:
            failures.append(f"FAIL {name}: not measured ({str(error).splitlines()[0]})")
            continue

        density = total / chip_area
        row = {"layer": name, "area": total * 1e-6, "global": density, "low": low, "high": high}
        if density < low or (high is not None and density > high):
            failures.append(f"FAIL {name} global density {100 * density:.2f}% outside "
                            f"{100 * low:.0f}..{100 * high if high else 100:.0f}%")

        window_low = window_high = None
        if window_keys:
            window_low, window_high = rules[window_keys[0]], rules[window_keys[1]]
            if abs(rules[window_keys[2]] - 800.0) > 1e-6:
                failures.append(f"FAIL {name}: window of {rules[window_keys[2]]} um is not measured")
            for figure, window in deck:
                if figure < window_low or figure > window_high:
                    failures.append(f"FAIL {name} window {window} density {100 * figure:.2f}% outside "
                                    f"{100 * window_low:.0f}..{100 * window_high:.0f}%")
        step_high = window_high if window_high is not None else high
        for figure, window in fine if scanned else []:
            if figure < args.step_min or (step_high is not None and figure > step_high):
                failures.append(f"FAIL {name} {args.step:g} um step window {window} density {100 * figure:.2f}% "
                                f"outside {100 * args.step_min:.0f}..{100 * step_high if step_high else 100:.0f}%")

        row["deck_min"], row["deck_min_at"] = min(deck, key=lambda entry: entry[0])
        row["deck_max"], row["deck_max_at"] = max(deck, key=lambda entry: entry[0])
        row["step_min"], row["step_min_at"] = min(fine, key=lambda entry: entry[0])
        row["step_max"], row["step_max_at"] = max(fine, key=lambda entry: entry[0])
        row["windows"] = (window_low, window_high)
        rows.append(row)

    def percent(value):
        return "-" if value is None else f"{100 * value:.2f}"

    header = ["layer", "area_mm2", "global_%", "global_rule_%", "window_min_%", "window_max_%", "window_rule_%",
              f"step{args.step:g}_min_%", f"step{args.step:g}_max_%"]
    table = []
    for row in rows:
        low, high = row["windows"]
        table.append([
            row["layer"], f"{row['area']:.4f}", percent(row["global"]),
            f"{percent(row['low'])}..{percent(row['high']) if row['high'] else '100'}",
            percent(row["deck_min"]), percent(row["deck_max"]),
            f"{percent(low)}..{percent(high)}" if low is not None else "-",
            percent(row["step_min"]), percent(row["step_max"]),
        ])

    print(f"{args.gds}: top cell {top.name}, chip {chip} ({chip_area * 1e-6:.4f} mm2)")
    widths = [max(len(str(line[column])) for line in [header] + table) for column in range(len(header))]
    for line in [header] + table:
        print("  ".join(str(value).ljust(width) for value, width in zip(line, widths)))
    for row in rows:
        print(f"{row['layer']}: lowest window {row['deck_min_at']}, lowest {args.step:g} um step window "
              f"{row['step_min_at']}")

    if args.tsv:
        with open(args.tsv, "w") as handle:
            for line in [header] + table:
                handle.write("\t".join(line) + "\n")
    if args.rst:
        rule = "  ".join("=" * width for width in widths)
        with open(args.rst, "w") as handle:
            handle.write(rule + "\n")
            handle.write("  ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip() + "\n")
            handle.write(rule + "\n")
            for line in table:
                handle.write("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() + "\n")
            handle.write(rule + "\n")

    # Long lists are cut to the first lines of each layer.
    shown = {}
    for line in failures:
        layer = line.split()[1]
        shown[layer] = shown.get(layer, 0) + 1
        if shown[layer] <= 10:
            print(line)
    for layer, count in shown.items():
        if count > 10:
            print(f"FAIL {layer} and {count - 10} more")
    print(f"{len(rows)} of {len(selected)} layers measured, {len(failures)} failures, {time.time() - started:.1f} s")
    return 1 if failures or len(rows) != len(selected) else 0


if __name__ == "__main__":
    sys.exit(main())
