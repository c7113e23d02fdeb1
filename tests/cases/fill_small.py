#!/usr/bin/env python3
"""Writes a small routed layout for the fill stage's checks, with its keep-out table and DEF, and faulty copies of its
filled GDS."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# Layout in um
DIE = (0.0, 0.0, 400.0, 300.0)
CORE = (10.08, 11.34, 389.28, 288.66)
ROW_HEIGHT = 3.78
SITE = 0.48
MACRO_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MACRO_NAME = "u_checker.u_log_high.u_macro"
MACRO = (250.08, 170.1, 370.08, 270.1)
HALO = 10.0
VIEW_OVERHANG = 0.225

LAYERS = {
    "Metal1": (8, 0), "Metal2": (10, 0), "Metal3": (30, 0), "Metal4": (50, 0), "Metal5": (67, 0),
    "TopMetal1": (126, 0), "TopMetal2": (134, 0), "Via1": (19, 0), "Via2": (29, 0), "prBoundary": (189, 0),
}
RAIL = 0.44

# Signal routing on a 10 um pitch, half a pitch off the named wires below: name, vertical, clear of the macro's halo
TRACKS = [("Metal2", True, True), ("Metal3", False, True), ("Metal4", True, True), ("Metal5", False, False)]
TRACK_PITCH = 10.0
TRACK_WIDTH = 0.2

# name, layer, box: signal wires, the clock tree and one bank read net
WIRES = [
    ("n_scan_in", "Metal2", (60.0, 20.0, 60.2, 250.0)),
    ("n_scan_in", "Metal3", (20.0, 99.9, 230.0, 100.1)),
    ("n_unit_enable", "Metal2", (140.0, 30.0, 140.2, 160.0)),
    ("n_unit_enable", "Metal4", (100.0, 40.0, 100.2, 260.0)),
    ("n_unit_enable", "Metal5", (30.0, 230.0, 220.0, 231.6)),
]
CLOCK = [
    ("clk", "Metal3", (15.0, 149.85, 385.0, 150.15)),
    ("clk", "Metal2", (299.85, 20.0, 300.15, 150.15)),
    ("clk", "Metal4", (200.0, 150.0, 200.3, 280.0)),
]
CLOCK_CUTS = [("clk", "Via2", (299.905, 149.905, 300.095, 150.095))]
READS = [("u_checker.u_log_high.read_data[0]", "Metal3", (150.0, 219.9, 250.08, 220.1))]
SETUPS = [("u_command.out_data[53]", "Metal2", (180.0, 30.0, 180.2, 140.0))]

# Supply: TopMetal1 stripes to the die's lower and upper edges, TopMetal2 stripes to the left and right edges
STRAPS = [
    ("VDD", "TopMetal1", (95.0, 0.0, 105.0, 300.0)),
    ("VSS", "TopMetal1", (295.0, 0.0, 305.0, 300.0)),
    ("VDD", "TopMetal2", (0.0, 95.0, 400.0, 105.0)),
    ("VSS", "TopMetal2", (0.0, 195.0, 400.0, 205.0)),
]
TAPS = [("VDD", "TopMetal2", (0.0, 95.0, 5.0, 105.0)), ("VSS", "TopMetal2", (395.0, 195.0, 400.0, 205.0))]

# L-shaped corridors walled in by a wire, between two routing tracks: layer, lower left corner, corner of the L. Each
# starts on a cell of the closer pass's 5.45 um lattice, so that no cut crosses its fill piece.
CORRIDORS = [("Metal2", (87.2, 87.2), "lower left"), ("Metal3", (109.0, 87.2), "upper right")]
CORRIDOR_SIZE = 5.0
CORRIDOR_WIDTH = 3.0
CORRIDOR_WALL = 1.0

# A walled lattice cell on Metal2 with a small island of drawn metal in its middle, so that the closer pass's piece
# there is a ring whose hole must be kept
ISLANDS = [("Metal2", (87.2, 163.5))]
ISLAND_SIZE = 0.5


def box(coordinates):
    return db.DBox(*coordinates)


def corridor(corner, turn, dbu=0.001):
    """The corridor's L as a region in database units"""
    x, y = corner
    size, width = CORRIDOR_SIZE, CORRIDOR_WIDTH
    if turn == "lower left":
        arms = [(x, y, x + width, y + size), (x, y, x + size, y + width)]
    else:
        arms = [(x + size - width, y, x + size, y + size), (x, y + size - width, x + size, y + size)]
    region = db.Region()
    for arm in arms:
        region.insert(db.DBox(*arm).to_itype(dbu))
    return region.merged()


def island(corner, dbu=0.001):
    """The walled cell and the island in its middle, as regions in database units"""
    x, y = corner
    cell = db.Region(db.DBox(x, y, x + CORRIDOR_SIZE, y + CORRIDOR_SIZE).to_itype(dbu))
    middle = CORRIDOR_SIZE / 2
    core = db.Region(db.DBox(x + middle - ISLAND_SIZE / 2, y + middle - ISLAND_SIZE / 2,
                             x + middle + ISLAND_SIZE / 2, y + middle + ISLAND_SIZE / 2).to_itype(dbu))
    return cell, core


def rows():
    """Rows across the core below the macro's halo, and to its left beside it"""
    found = []
    y = CORE[1]
    number = 0
    while y + ROW_HEIGHT <= CORE[3] + 1e-6:
        right = CORE[2] if y + ROW_HEIGHT <= MACRO[1] - HALO else MACRO[0] - HALO
        sites = int((right - CORE[0]) / SITE + 1e-6)
        found.append((f"ROW_{number}", (CORE[0], round(y, 3), round(CORE[0] + sites * SITE, 3), round(y + ROW_HEIGHT, 3))))
        y += ROW_HEIGHT
        number += 1
    return found


def write_layout(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ist_top")

    def shapes(cell, name):
        return cell.shapes(layout.layer(*LAYERS[name]))

    shapes(top, "prBoundary").insert(box(DIE))

    # Macro view, drawn on Metal1 to Metal4 and reaching past its abstract's box as the SRAM views do
    macro = layout.create_cell(MACRO_MASTER)
    width, height = MACRO[2] - MACRO[0], MACRO[3] - MACRO[1]
    for offset in range(0, int(height) - 2, 4):
        shapes(macro, "Metal1").insert(db.DBox(-VIEW_OVERHANG, offset + 1.0, width + VIEW_OVERHANG, offset + 3.0))
        shapes(macro, "Metal3").insert(db.DBox(1.0, offset + 1.5, width - 1.0, offset + 2.5))
    for offset in range(0, int(width) - 2, 4):
        shapes(macro, "Metal2").insert(db.DBox(offset + 1.0, -VIEW_OVERHANG, offset + 2.0, height + VIEW_OVERHANG))
        shapes(macro, "Metal4").insert(db.DBox(offset + 1.5, 1.0, offset + 3.0, height - 1.0))
    top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(MACRO[0], MACRO[1])))

    # Supply rails on every row edge
    edges = sorted({row[1] for _, row in rows()} | {row[3] for _, row in rows()})
    for y in edges:
        right = max(row[2] for _, row in rows() if abs(row[1] - y) < 1e-6 or abs(row[3] - y) < 1e-6)
        shapes(top, "Metal1").insert(db.DBox(CORE[0], y - RAIL / 2, right, y + RAIL / 2))

    # Metal5 stripes of the grid, and the top metal stripes
    for y in range(40, 280, 40):
        shapes(top, "Metal5").insert(db.DBox(CORE[0], y - 1.0, CORE[2], y + 1.0))
    for _, name, coordinates in STRAPS:
        shapes(top, name).insert(box(coordinates))

    # Routing tracks, cut where they would cross the macro's halo
    halo = db.Region(db.DBox(MACRO[0] - HALO, MACRO[1] - HALO, MACRO[2] + HALO, MACRO[3] + HALO).to_itype(layout.dbu))
    for name, vertical, clear in TRACKS:
        tracks = db.Region()
        if vertical:
            positions = range(int(CORE[0] // TRACK_PITCH) + 1, int(CORE[2] // TRACK_PITCH))
            for position in positions:
                x = position * TRACK_PITCH + TRACK_PITCH / 2
                tracks.insert(db.DBox(x - TRACK_WIDTH / 2, CORE[1], x + TRACK_WIDTH / 2, CORE[3]).to_itype(layout.dbu))
        else:
            positions = range(int(CORE[1] // TRACK_PITCH) + 1, int(CORE[3] // TRACK_PITCH))
            for position in positions:
                y = position * TRACK_PITCH + TRACK_PITCH / 2
                tracks.insert(db.DBox(CORE[0], y - TRACK_WIDTH / 2, CORE[2], y + TRACK_WIDTH / 2).to_itype(layout.dbu))
        if clear:
            tracks -= halo
        shapes(top, name).insert(tracks)

    for _, name, coordinates in WIRES + CLOCK + CLOCK_CUTS + READS + SETUPS:
        shapes(top, name).insert(box(coordinates))

    # Walls of the L-shaped corridors
    for name, corner, turn in CORRIDORS:
        hole = corridor(corner, turn, layout.dbu)
        shapes(top, name).insert(hole.sized(round(CORRIDOR_WALL / layout.dbu)) - hole)

    # Walled cells with an island
    for name, corner in ISLANDS:
        cell, core = island(corner, layout.dbu)
        shapes(top, name).insert(cell.sized(round(CORRIDOR_WALL / layout.dbu)) - cell + core)
    layout.write(str(path))


def write_keepouts(path):
    """The columns and kinds of the routed database's keep-out query"""
    def line(kind, name, layer, coordinates):
        return "\t".join([kind, name, layer] + [f"{value:.3f}" for value in coordinates]) + "\n"

    text = "kind\tname\tlayer\tx0\ty0\tx1\ty1\n"
    text += line("die", "-", "-", DIE)
    text += line("core", "-", "-", CORE)
    text += "".join(line("row", name, "-", coordinates) for name, coordinates in rows())
    text += line("macro", MACRO_NAME, MACRO_MASTER, MACRO)
    text += line("halo", MACRO_NAME, "-", (MACRO[0] - HALO, MACRO[1] - HALO, MACRO[2] + HALO, MACRO[3] + HALO))
    text += "".join(line("clock", name, layer, coordinates) for name, layer, coordinates in CLOCK + CLOCK_CUTS)
    text += "".join(line("read", name, layer, coordinates) for name, layer, coordinates in READS)
    text += "".join(line("setup", name, layer, coordinates) for name, layer, coordinates in SETUPS)
    text += "".join(line("strap", name, layer, coordinates) for name, layer, coordinates in STRAPS)
    text += "".join(line("tap", name, layer, coordinates) for name, layer, coordinates in TAPS)
    path.write_text(text)


def write_def(path):
    def units(value):
        return int(round(value * 1000))

    def wire(layer, coordinates):
        """Centre line of a horizontal or vertical wire"""
        left, bottom, right, top = (units(value) for value in coordinates)
        if right - left >= top - bottom:
            middle = (bottom + top) // 2
            return f"{layer} {top - bottom} + SHAPE STRIPE ( {left} {middle} ) ( {right} {middle} )"
        middle = (left + right) // 2
        return f"{layer} {right - left} + SHAPE STRIPE ( {middle} {bottom} ) ( {middle} {top} )"

    def path_of(layer, coordinates):
        left, bottom, right, top = (units(value) for value in coordinates)
        if right - left >= top - bottom:
            return f"{layer} ( {left} {(bottom + top) // 2} ) ( {right} * )"
        return f"{layer} ( {(left + right) // 2} {bottom} ) ( * {top} )"

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ist_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( {units(DIE[0])} {units(DIE[1])} ) ( {units(DIE[2])} {units(DIE[3])} ) ;"]
    for number, (name, coordinates) in enumerate(rows()):
        sites = round((coordinates[2] - coordinates[0]) / SITE)
        lines.append(f"ROW {name} CoreSite {units(coordinates[0])} {units(coordinates[1])} {'N' if number % 2 == 0 else 'FS'} "
                     f"DO {sites} BY 1 STEP {units(SITE)} 0 ;")
    lines += ["COMPONENTS 1 ;", f"    - {MACRO_NAME} {MACRO_MASTER} + FIXED ( {units(MACRO[0])} {units(MACRO[1])} ) N ;",
              "END COMPONENTS", "SPECIALNETS 2 ;"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        stripes = [wire(layer, coordinates) for name, layer, coordinates in STRAPS if name == net]
        lines.append(f"    - {net} ( * {net} ) + USE {use}")
        lines.append(f"      + ROUTED {stripes[0]}")
        lines += [f"      NEW {stripe}" for stripe in stripes[1:]]
        lines.append("      ;")
    lines.append("END SPECIALNETS")

    nets = {}
    for name, layer, coordinates in WIRES + CLOCK + READS + SETUPS:
        nets.setdefault(name, []).append(path_of(layer, coordinates))
    lines.append(f"NETS {len(nets)} ;")
    for name, paths in nets.items():
        use = " + USE CLOCK" if name == "clk" else " + USE SIGNAL"
        lines.append(f"    - {name}{use}")
        lines.append(f"      + ROUTED {paths[0]}")
        lines += [f"      NEW {step}" for step in paths[1:]]
        lines.append("      ;")
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def write_faults(folder):
    """Copies of the filled GDS with one planted fault each"""
    filled = folder / "filled.gds"

    def load(name="filled.gds"):
        layout = db.Layout()
        layout.read(str(folder / name))
        return layout, layout.cell("ist_top")

    # Metal2 fill taken out of a band over most of the die
    layout, top = load()
    shapes = top.shapes(layout.layer(10, 22))
    band = db.DBox(0.0, 0.0, 300.0, DIE[3]).to_itype(layout.dbu)
    doomed = list(shapes.each_overlapping(band))
    for shape in doomed:
        shapes.erase(shape)
    layout.write(str(folder / "sparse.gds"))
    print(f"sparse.gds: {len(doomed)} Metal2 fill shapes removed left of x = 300 um")

    # TopMetal2 drawn solid over the die
    layout, top = load()
    top.shapes(layout.layer(*LAYERS["TopMetal2"])).insert(db.DBox(*DIE).enlarged(-2.0, -2.0))
    layout.write(str(folder / "dense.gds"))
    print("dense.gds: TopMetal2 drawn over the die less its edge strip")

    data = filled.read_bytes()
    (folder / "truncated.gds").write_bytes(data[:len(data) // 2])
    print(f"truncated.gds: the first {len(data) // 2} of {len(data)} bytes")

    # Metal3 fill box left of the die
    layout, top = load()
    top.shapes(layout.layer(30, 22)).insert(db.DBox(-10.0, 50.0, -5.0, 55.0))
    layout.write(str(folder / "outside.gds"))
    print("outside.gds: Metal3 fill box at (-10 50) (-5 55)")

    # Metal2 fill on the macro, Metal3 fill beside the clock wire, Metal5 fill in the edge strip, Metal2 fill beside the
    # setup path, Metal4 fill off grid
    layout, top = load()
    top.shapes(layout.layer(10, 22)).insert(db.DBox(300.0, 200.0, 305.0, 205.0))
    top.shapes(layout.layer(30, 22)).insert(db.DBox(100.0, 150.65, 105.0, 155.65))
    top.shapes(layout.layer(67, 22)).insert(db.DBox(200.0, 0.5, 205.0, 1.5))
    top.shapes(layout.layer(10, 22)).insert(db.DBox(181.2, 60.0, 183.2, 62.0))
    top.shapes(layout.layer(50, 22)).insert(db.DBox(150.001, 250.0, 152.001, 252.0))
    layout.write(str(folder / "misplaced.gds"))
    print("misplaced.gds: Metal2 fill on the macro, Metal3 fill 0.5 um from the clock, Metal5 fill in the edge strip, "
          "Metal2 fill 1 um from a setup path, Metal4 fill off the 5 nm grid")

    # Drawn Metal3 rectangle added, and one drawn Metal2 wire removed
    layout, top = load()
    top.shapes(layout.layer(*LAYERS["Metal3"])).insert(db.DBox(20.0, 280.0, 21.0, 281.0))
    layout.write(str(folder / "metal3.gds"))
    print("metal3.gds: Metal3 rectangle at (20 280) (21 281)")

    layout, top = load()
    shapes = top.shapes(layout.layer(*LAYERS["Metal2"]))
    wire = box(WIRES[0][2]).to_itype(layout.dbu)
    doomed = [shape for shape in shapes.each() if shape.bbox() == wire]
    for shape in doomed:
        shapes.erase(shape)
    layout.write(str(folder / "removed.gds"))
    print(f"removed.gds: {len(doomed)} Metal2 wire of {WIRES[0][0]} removed")

    # One fill shape lost against the filled view
    layout, top = load()
    shapes = top.shapes(layout.layer(50, 22))
    lost = next(iter(shapes.each()))
    print(f"lost_fill.gds: Metal4 fill shape {lost.dbox} removed")
    shapes.erase(lost)
    layout.write(str(folder / "lost_fill.gds"))

    # L pieces of the corridors drawn as their bounding boxes
    layout, top = load("filled_close.gds")
    shaped = []
    for name, corner, turn in CORRIDORS:
        shapes = top.shapes(layout.layer(LAYERS[name][0], 22))
        window = corridor(corner, turn, layout.dbu).bbox()
        shaped += [(name, shapes, shape) for shape in shapes.each_overlapping(window) if shape.is_polygon()]
    for name, shapes, shape in shaped:
        shapes.replace(shape, shape.bbox())
    layout.write(str(folder / "l_box.gds"))
    print(f"l_box.gds: {len(shaped)} L pieces of {', '.join(name for name, _, _ in shaped)} drawn as their boxes")

    # The Metal2 piece with an arm narrowed to 0.89 um, and the Metal3 piece grown to 0.255 um from its wall
    layout, top = load("filled_close.gds")
    changed = []
    for (name, corner, turn), (dx, dy) in zip(CORRIDORS, [(-600, 0), (200, 200)]):
        shapes = top.shapes(layout.layer(LAYERS[name][0], 22))
        window = corridor(corner, turn, layout.dbu).bbox()
        for shape in [shape for shape in shapes.each_overlapping(window) if shape.is_polygon()]:
            shapes.replace(shape, next(iter(db.Region(shape.polygon).sized(dx, dy, 2).each())))
            changed.append(name)
    layout.write(str(folder / "l_rules.gds"))
    print(f"l_rules.gds: L pieces changed on {', '.join(changed)}, Metal2 narrowed by 1.2 um in x, Metal3 grown by 0.2 um")

    # The ring around the island drawn without its hole
    layout, top = load("filled_close.gds")
    filled = []
    for name, corner in ISLANDS:
        shapes = top.shapes(layout.layer(LAYERS[name][0], 22))
        cell, _ = island(corner, layout.dbu)
        for shape in [shape for shape in shapes.each_overlapping(cell.bbox()) if shape.is_polygon()]:
            shapes.replace(shape, db.Polygon([point for point in db.Region(shape.polygon).merged()[0].each_point_hull()]))
            filled.append(name)
    layout.write(str(folder / "l_hole.gds"))
    print(f"l_hole.gds: ring pieces drawn without their hole on {', '.join(filled)}")
    return 0 if doomed and len(shaped) == len(changed) == len(CORRIDORS) and len(filled) == len(ISLANDS) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--faults", action="store_true",
                        help="write the faulty copies of filled.gds and filled_close.gds in the folder instead of the case")
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    if args.faults:
        return write_faults(folder)

    write_layout(folder / "routed.gds")
    write_keepouts(folder / "keepouts.tsv")
    write_def(folder / "routed.def")
    print(f"wrote routed.gds, keepouts.tsv ({len(rows())} rows) and routed.def in {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
