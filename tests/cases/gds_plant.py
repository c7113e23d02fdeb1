#!/usr/bin/env python3
"""Writes copies of a GDS with one planted change each: a moved cell, a TopMetal1 rectangle and a Metal3 rectangle."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

SITE = 0.48
SKIPPED_CELLS = re.compile(r"fill|tap|decap|antenna", re.IGNORECASE)


def kit_layer(path, wanted):
    for entry in ElementTree.parse(path).iter("properties"):
        if (entry.findtext("name") or "").strip() == wanted:
            number, datatype = entry.findtext("source").split("@")[0].strip().split("/")
            return int(number), int(datatype)
    raise SystemExit(f"{wanted} is not in {path}")


def free_box(layout, top, index, size):
    """First square on a 50 um grid inside the top cell that touches nothing on the layer, even with 1 um around it"""
    bounds = top.dbbox()
    step = 50.0
    y = bounds.bottom + step
    while y + size < bounds.top - step:
        x = bounds.left + step
        while x + size < bounds.right - step:
            box = db.DBox(x, y, x + size, y + size)
            if top.begin_shapes_rec_touching(index, box.enlarged(1.0, 1.0)).at_end():
                return box
            x += step
        y += step
    raise SystemExit("no free spot found")


def main():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the release")
    parser.add_argument("folder", help="where the copies go")
    parser.add_argument("--layers", default=str(kit), help="the kit's KLayout layer properties")
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    layout = db.Layout()
    layout.read(args.base)
    top = layout.top_cell()

    # Standard cell moved by one site
    candidates = sorted((str(instance.property(1)), instance) for instance in top.each_inst()
                        if instance.property(1) is not None and re.fullmatch(r"\w+", str(instance.property(1)))
                        and instance.cell.name.startswith("sg13g2_") and not SKIPPED_CELLS.search(instance.cell.name))
    name, instance = candidates[0]
    original = instance.dcplx_trans
    instance.dcplx_trans = db.DCplxTrans(SITE, 0) * original
    layout.write(str(folder / "moved.gds"))
    instance.dcplx_trans = original
    (folder / "moved_instance.txt").write_text(name + "\n")
    print(f"moved.gds: instance {name} ({instance.cell.name}) moved by {SITE} um in x")

    # Rectangles on free spots of TopMetal1 and Metal3
    for file_name, layer_name, size in (("topmetal1.gds", "TopMetal1.drawing", 5.0), ("metal3.gds", "Metal3.drawing", 1.0)):
        index = layout.layer(*kit_layer(args.layers, layer_name))
        box = free_box(layout, top, index, size)
        shape = top.shapes(index).insert(box)
        layout.write(str(folder / file_name))
        top.shapes(index).erase(shape)
        print(f"{file_name}: {layer_name} rectangle {box} um added to {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
