#!/usr/bin/env python3
"""Compares a GDS with its base layer by layer: for a metal-only change only signal metal and vias may differ, and for
a filled view only fill and the fill keep-out markers may be added."""

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4")
FILL_PURPOSES = ("filler",)
FILL_MARKERS = ("Activ.nofill", "GatPoly.nofill", "NoMetFiller.drawing")
SHOWN = 20


def kit_layers(path):
    """{(layer, datatype): name} from the kit's layer properties"""
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        name = entry.findtext("name")
        source = (entry.findtext("source") or "").split("@")[0].strip()
        numbers = source.split("/")
        if name and len(numbers) == 2 and all(number.isdigit() for number in numbers):
            names.setdefault((int(numbers[0]), int(numbers[1])), name.strip())
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top, signal_numbers):
    """Named and unnamed placements in the top cell, less the vias and other cells drawn only on signal layers"""
    fixed = [index for index in layout.layer_indexes() if layout.get_info(index).layer not in signal_numbers]
    wiring = {}
    named = {}
    unnamed = collections.Counter()
    wires = 0
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in wiring:
            wiring[cell.cell_index()] = all(cell.bbox(index).empty() for index in fixed)
        if wiring[cell.cell_index()]:
            wires += 1
            continue
        place = str(instance.dcplx_trans)
        if instance.is_regular_array():
            place += f" array {instance.na} x {instance.da}, {instance.nb} x {instance.db}"
        # The flow writes the instance name as GDS property 1, and leaves vias and grid cells unnamed
        name = instance.property(1)
        if name is None:
            unnamed[(cell.name, place)] += 1
        else:
            named[str(name)] = (cell.name, place)
    return named, unnamed, wires


def labels(layout, index):
    # Take the labels from the cell definitions rather than flat, because the flat release holds about 22 million of them
    found = collections.Counter()
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.dtext
            found[(cell.name, text.string, str(text.trans))] += 1
    return found


def listed(faults, kind, lines):
    faults.extend(lines[:SHOWN])
    if len(lines) > SHOWN:
        faults.append(f"FAIL ... and {len(lines) - SHOWN} more {kind}")


def compare_instances(base, change, faults):
    base_named, base_unnamed, base_wiring = base
    change_named, change_unnamed, change_wiring = change

    moved, remastered = [], []
    for name in sorted(base_named.keys() & change_named.keys()):
        (base_cell, base_place), (change_cell, change_place) = base_named[name], change_named[name]
        if base_cell != change_cell:
            remastered.append(f"FAIL instance {name} changed master from {base_cell} to {change_cell}")
        elif base_place != change_place:
            moved.append(f"FAIL instance {name} ({base_cell}) moved from {base_place} to {change_place}")
    removed = [f"FAIL instance {name} ({base_named[name][0]}) removed"
               for name in sorted(base_named.keys() - change_named.keys())]
    added = [f"FAIL instance {name} ({change_named[name][0]}) added"
             for name in sorted(change_named.keys() - base_named.keys())]
    removed += [f"FAIL unnamed instance of {cell} at {place} removed ({count}x)"
                for (cell, place), count in sorted((base_unnamed - change_unnamed).items())]
    added += [f"FAIL unnamed instance of {cell} at {place} added ({count}x)"
              for (cell, place), count in sorted((change_unnamed - base_unnamed).items())]
    for kind, lines in (("moved", moved), ("changed masters", remastered), ("removed", removed), ("added", added)):
        listed(faults, f"instances {kind}", lines)

    summary = (f"instances: {len(base_named)} named and {sum(base_unnamed.values())} unnamed in the base, "
               f"{len(moved)} moved, {len(remastered)} with another master, {len(removed)} removed, {len(added)} added; "
               f"wiring cells placed {base_wiring} times in the base and {change_wiring} in the change, compared as shapes")
    return summary


def micron_area(region, dbu):
    return region.area() * dbu * dbu


def main():
    started = time.time()
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("change", help="GDS of the metal-only change or of the filled view")
    parser.add_argument("--fill", action="store_true",
                        help="a filled view: only fill shapes and keep-out markers may be added, and nothing removed")
    parser.add_argument("--report", required=True, help="file for the table")
    parser.add_argument("--layers", default=str(kit), help="the kit's KLayout layer properties")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"base   {args.base}", f"change {args.change}"]
    faults = []

    def finish():
        lines.extend(faults)
        lines.append(f"{'FAIL' if faults else 'PASS'} in {time.time() - started:.0f} s")
        print("\n".join(lines))
        report.write_text("\n".join(lines) + "\n")
        return 1 if faults else 0

    # Kit layer names
    try:
        names = kit_layers(args.layers)
    except (OSError, ElementTree.ParseError) as error:
        faults.append(f"FAIL cannot read the layer names in {args.layers}: {error}")
        return finish()
    signal_numbers = {number for (number, _), name in names.items() if name.split(".")[0] in SIGNAL_LAYERS}
    found = {name.split(".")[0] for (number, _), name in names.items() if number in signal_numbers}
    if found != set(SIGNAL_LAYERS):
        faults.append(f"FAIL {args.layers} lacks {', '.join(sorted(set(SIGNAL_LAYERS) - found))}")
        return finish()

    # Both layouts
    layouts = []
    for path in (args.base, args.change):
        try:
            layouts.append(read(path))
        except RuntimeError as error:
            faults.append(f"FAIL cannot read {path}: {error}")
    if faults:
        return finish()
    (base, base_top), (change, change_top) = layouts
    print(f"read both files in {time.time() - started:.0f} s")

    if base.dbu != change.dbu:
        faults.append(f"FAIL database unit {base.dbu} um in the base, {change.dbu} um in the change")
        return finish()
    dbu = base.dbu
    if base_top.name != change_top.name:
        faults.append(f"FAIL top cell {base_top.name} in the base, {change_top.name} in the change")
    if base_top.bbox() != change_top.bbox():
        faults.append(f"FAIL top cell bounds {base_top.dbbox()} in the base, {change_top.dbbox()} in the change")
    lines.append(f"top cell {base_top.name}, bounds {base_top.dbbox()} um")

    # Placed instances
    lines.append(compare_instances(placements(base, base_top, signal_numbers),
                                   placements(change, change_top, signal_numbers), faults))

    # Layer by layer
    pairs = sorted({(info.layer, info.datatype) for layout in (base, change)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    for layout in (base, change):
        for number, datatype in pairs:
            layout.layer(number, datatype)
    store = db.DeepShapeStore()
    store.threads = args.threads

    header = ("layer", "gds", "base only", "um2", "change only", "um2", "labels", "result")
    rows = [header]
    differ = []
    skipped = []
    for number, datatype in pairs:
        name = names.get((number, datatype), "unknown")
        gds = f"{number}/{datatype}"
        if args.fill:
            allowed = name.split(".")[-1] in FILL_PURPOSES or name in FILL_MARKERS
        else:
            allowed = number in signal_numbers
        try:
            base_region = db.Region(base_top.begin_shapes_rec(base.layer(number, datatype)), store)
            change_region = db.Region(change_top.begin_shapes_rec(change.layer(number, datatype)), store)
            difference = base_region ^ change_region
            if difference.is_empty():
                only_base = only_change = db.Region()
            else:
                only_base = difference & base_region
                only_change = difference & change_region
            base_labels = labels(base, base.layer(number, datatype))
            change_labels = labels(change, change.layer(number, datatype))
        except RuntimeError as error:
            faults.append(f"FAIL {name} {gds} could not be compared: {error}")
            rows.append((name, gds, "-", "-", "-", "-", "-", "not compared"))
            skipped.append(f"{name} {gds}")
            continue
        label_base = sum((base_labels - change_labels).values())
        label_change = sum((change_labels - base_labels).values())

        same = difference.is_empty() and label_base == 0 and label_change == 0
        # Fill only adds, so a polygon or label that the filled view lost is a fault on any layer
        removed = args.fill and (not only_base.is_empty() or label_base)
        if same:
            result = "same"
        elif allowed and removed:
            result = "LOST SHAPES"
            differ.append(f"{name} {gds}")
            faults.append(f"FAIL {name} {gds} lost {only_base.count()} polygons ({micron_area(only_base, dbu):.3f} um2) "
                          f"and {label_base} labels of the base")
        elif allowed:
            result = "differs, allowed"
            differ.append(f"{name} {gds}")
        else:
            result = "DIFFERS"
            differ.append(f"{name} {gds}")
            faults.append(f"FAIL {name} {gds} differs: {only_base.count()} polygons ({micron_area(only_base, dbu):.3f} um2) "
                          f"only in the base, {only_change.count()} ({micron_area(only_change, dbu):.3f} um2) "
                          f"only in the change, {label_base + label_change} labels")
        rows.append((name, gds, str(only_base.count()), f"{micron_area(only_base, dbu):.3f}",
                     str(only_change.count()), f"{micron_area(only_change, dbu):.3f}",
                     f"{label_base}/{label_change}", result))

    # Table
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("Polygons are compared flat from the top cell. Labels (text, position and orientation) are compared in each "
                 "cell definition, and the column gives those only in the base / only in the change.")
    lines.append(f"layers that differ: {', '.join(differ)}" if differ else "no layer differs")
    if skipped:
        lines.append(f"layers not compared: {', '.join(skipped)}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
