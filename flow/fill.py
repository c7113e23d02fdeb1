#!/usr/bin/env python3
"""Floating fill and the kit's keep-out markers in the routed GDS's top cell."""

import argparse
import csv
import multiprocessing
import sys
import time

import klayout.db as db

GRID = 5  # manufacturing grid in database units (nm)
EDGE = 2.0

DIE_MARKERS = {"nometfiller": (160, 0), "activ_nofill": (1, 23), "gatpoly_nofill": (5, 23)}
NOFILL_TILE = 400.0
NOFILL_GAP = 1.0

# Front-end fill: shapes it keeps clear of, with the rule's distance plus a margin
ACTIV_BLOCKERS = [((1, 0), 0.45), ((1, 20), 0.45), ((5, 0), 1.15), ((6, 0), 1.15), ((31, 0), 1.05),
                  ((32, 0), 1.05), ((26, 0), 1.05), ((46, 21), 1.55)]
GATPOLY_BLOCKERS = [((1, 0), 1.15), ((1, 20), 1.15), ((5, 0), 1.15), ((6, 0), 1.15), ((14, 0), 1.15),
                    ((7, 21), 1.15), ((28, 0), 1.15), ((31, 0), 1.15), ((32, 0), 1.15), ((26, 0), 1.15)]

# Metal fill shapes (width, height) in the order they are placed
METAL_SHAPES = [(5.0, 5.0), (2.5, 2.5), (1.0, 5.0), (5.0, 1.0), (2.0, 2.0)]
METAL_SPACE = 0.45

# name, drawn, filler, over the macros
METALS = [
    ("Metal1", (8, 0), (8, 22), False),
    ("Metal2", (10, 0), (10, 22), False),
    ("Metal3", (30, 0), (30, 22), False),
    ("Metal4", (50, 0), (50, 22), False),
    ("Metal5", (67, 0), (67, 22), True),
]
METAL_MINIMUM = 0.35
TOP_METALS = [("TopMetal1", (126, 0), (126, 22)), ("TopMetal2", (134, 0), (134, 22))]


def um(value):
    return int(round(value * 1000))


def read_keepouts(path):
    entries = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            box = db.Box(um(float(row["x0"])), um(float(row["y0"])), um(float(row["x1"])), um(float(row["y1"])))
            entries.setdefault(row["kind"], []).append((row["layer"], box))
    for kind in ("die", "row", "macro", "halo"):
        if kind not in entries:
            raise SystemExit(f"FAIL {path}: no {kind} entry")
    return entries


def region_of(boxes):
    region = db.Region()
    for box in boxes:
        region.insert(box)
    return region.merged()


def drawn(layout, top, layer, near=None, skip=()):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    if near is None:
        shapes = top.begin_shapes_rec(index)
    else:
        shapes = db.RecursiveShapeIterator(layout, top, index, near, False)
    if skip:
        shapes.unselect_cells(list(skip))
    return db.Region(shapes)


def shapes_in(region, width, height, space):
    """Rectangles of the given size, at least space apart, that fit in the region with space/2 around them"""
    pitch_x = um(width + space)
    pitch_y = um(height + space)
    footprint = db.Box(0, 0, pitch_x, pitch_y)
    scratch = db.Layout()
    scratch.dbu = 0.001
    holder = scratch.create_cell("holder")
    pattern = scratch.create_cell("pattern")
    pattern.shapes(scratch.layer(1, 0)).insert(footprint)
    holder.fill_region(region, pattern.cell_index(), footprint, None, None, db.Vector(), None, db.Box())
    offset = db.Vector((pitch_x - um(width)) // 2, (pitch_y - um(height)) // 2)
    placed = db.Region()
    for instance in holder.each_inst():
        array = instance.cell_inst
        steps = [(0, 0)]
        if array.is_regular_array():
            steps = [(column, row) for column in range(array.na) for row in range(array.nb)]
        for column, row in steps:
            corner = array.trans.disp + array.a * column + array.b * row + offset
            x = (corner.x + GRID // 2) // GRID * GRID
            y = (corner.y + GRID // 2) // GRID * GRID
            placed.insert(db.Box(x, y, x + um(width), y + um(height)))
    return placed


def fill_passes(candidate, sizes, space):
    """Larger shapes first, then smaller ones in what the larger leave"""
    placed = db.Region()
    area = candidate
    for width, height in sizes:
        area = area - placed.sized(um(space / 2) + GRID)
        if area.is_empty():
            break
        placed += shapes_in(area, width, height, space)
    return placed


class Design:
    """The routed layout and its keep-outs, read once and shared with the forked workers"""

    def __init__(self, args):
        self.args = args
        self.layout = db.Layout()
        self.layout.read(args.gds)
        self.top = self.layout.cell(args.top)
        if self.top is None:
            raise SystemExit(f"FAIL {args.gds}: no cell {args.top}")
        if self.layout.dbu != 0.001:
            raise SystemExit(f"FAIL {args.gds}: database unit {self.layout.dbu}, expected 0.001")
        keepouts = read_keepouts(args.keepouts)
        self.keepouts = keepouts
        self.die = keepouts["die"][0][1]
        self.inner = db.Region(self.die.enlarged(-um(EDGE), -um(EDGE)))
        self.macros = region_of(box for _, box in keepouts["macro"])
        self.rows = region_of(box for _, box in keepouts["row"])
        self.critical = {}
        for kind in ("clock", "read"):
            for layer, box in keepouts.get(kind, []):
                self.critical.setdefault(layer, db.Region()).insert(box)
        self.straps = {}
        for kind in ("strap", "tap"):
            for layer, box in keepouts.get(kind, []):
                self.straps.setdefault(layer, db.Region()).insert(box)
        masters = {layer for layer, _ in keepouts["macro"]}
        self.macro_cells = {cell.cell_index() for cell in self.layout.each_cell() if cell.name in masters}
        if len(self.macro_cells) != len(masters):
            raise SystemExit(f"FAIL {args.gds}: macro masters {sorted(masters)} not all in the layout")

        # The macro views reach 0.225 um past their abstract's box, so the metal gap is taken from the view.
        self.macro_views = db.Region()
        for instance in self.top.each_inst():
            if instance.cell_index in self.macro_cells:
                self.macro_views.insert(instance.bbox())
        if self.macro_views.count() != len(keepouts["macro"]):
            raise SystemExit(f"FAIL {args.gds}: {self.macro_views.count()} macro views for "
                             f"{len(keepouts['macro'])} macros")

    def drawn(self, layer, near=None, skip=()):
        return drawn(self.layout, self.top, layer, near, skip)


def fill_feol(design):
    """Activ and GatPoly in the macro halos and outside the rows"""
    feol = design.inner - design.rows - design.macros
    near = feol.sized(um(3.0))
    blocked = db.Region()
    for layer, distance in ACTIV_BLOCKERS:
        blocked += (design.drawn(layer, near) & near).sized(um(distance))
    activ_area = feol - blocked
    activ_fill = fill_passes(activ_area, [(3.4, 3.4)], 0.43)

    blocked = db.Region()
    for layer, distance in GATPOLY_BLOCKERS:
        blocked += (design.drawn(layer, near) & near).sized(um(distance))
    gatpoly_area = feol - blocked - activ_fill.sized(um(0.5))
    gatpoly_fill = fill_passes(gatpoly_area, [(1.4, 1.4)], 0.85)
    return [("Activ", (1, 22), activ_fill, activ_area.area(), None, 1),
            ("GatPoly", (5, 22), gatpoly_fill, gatpoly_area.area(), None, 1)]


def fill_metal(design, name):
    """Metal1 to Metal5 at the full gap, and a closer pass if the global density stays short"""
    args = design.args
    _, layer, filler, over_macros = next(entry for entry in METALS if entry[0] == name)
    skip = () if over_macros else design.macro_cells
    metal = design.drawn(layer, skip=skip)
    area = design.inner - metal.sized(um(args.gap) + GRID)
    if not over_macros:
        area -= design.macro_views.sized(um(args.gap) + GRID)
    free = area.area()
    fill = fill_passes(area, METAL_SHAPES, METAL_SPACE)

    # The closer pass keeps the full gap to clock and bank read wiring.
    store = db.DeepShapeStore()
    store.threads = 1
    index = design.layout.find_layer(*layer)
    base = db.Region(design.top.begin_shapes_rec(index), store).merged().area()
    density = (base + fill.area()) / design.die.area()
    close_free = None
    passes = 1
    if density < METAL_MINIMUM + args.target_margin:
        area = design.inner - metal.sized(um(args.close_gap) + GRID) - fill.sized(um(METAL_SPACE) + GRID)
        area -= design.critical.get(name, db.Region()).sized(um(args.gap) + GRID)
        if not over_macros:
            area -= design.macro_views.sized(um(args.close_gap) + GRID)
        close_free = area.area()
        fill += fill_passes(area, METAL_SHAPES, METAL_SPACE)
        passes = 2
    return [(name, filler, fill, free, close_free, passes)]


def fill_top_metal(design, name):
    """TopMetal1 and TopMetal2 between the stripes, off the supply taps and edge straps"""
    args = design.args
    _, layer, filler = next(entry for entry in TOP_METALS if entry[0] == name)
    metal = design.drawn(layer)
    area = design.inner - metal.sized(um(args.top_gap) + GRID)
    area -= design.straps.get(name, db.Region()).sized(um(args.strap_gap))
    fill = fill_passes(area, [(8.0, 8.0), (5.0, 5.0)], 3.1)
    return [(name, filler, fill, area.area(), None, 1)]


DESIGN = None


def run_job(job):
    begun = time.time()
    if job == "feol":
        results = fill_feol(DESIGN)
    elif job.startswith("TopMetal"):
        results = fill_top_metal(DESIGN, job)
    else:
        results = fill_metal(DESIGN, job)
    boxes = []
    for name, filler, fill, free, close_free, passes in results:
        shapes = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in fill.each())]
        boxes.append((name, filler, shapes, fill.area(), free, close_free, passes))
    return job, boxes, time.time() - begun


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="routed GDS")
    parser.add_argument("keepouts", help="TSV from fill_query.tcl")
    parser.add_argument("out", help="filled GDS")
    parser.add_argument("--top", default="ist_top")
    parser.add_argument("--threads", type=int, default=4, help="worker processes of one thread each")
    parser.add_argument("--gap", type=float, default=1.5, help="fill to drawn metal of the same layer (um)")
    parser.add_argument("--close-gap", type=float, default=0.45, help="gap of the closer pass (um)")
    parser.add_argument("--target-margin", type=float, default=0.02,
                        help="the closer pass runs where the first leaves the global density below minimum plus this")
    parser.add_argument("--top-gap", type=float, default=3.5, help="top metal fill to drawn top metal (um)")
    parser.add_argument("--strap-gap", type=float, default=5.0, help="top metal fill to supply taps and straps (um)")
    args = parser.parse_args()
    started = time.time()

    global DESIGN
    design = DESIGN = Design(args)
    print(f"{len(design.keepouts['macro'])} macros, {len(design.keepouts['row'])} rows, "
          f"{sum(region.count() for region in design.critical.values())} clock and bank read shapes")

    # Metal1 and Metal5 take longest, so they start first. The workers are forked, so they share the layout read
    # above instead of reading it again.
    jobs = ["Metal1", "Metal5", "Metal2", "Metal3", "Metal4", "feol", "TopMetal1", "TopMetal2"]
    context = multiprocessing.get_context("fork")
    with context.Pool(max(args.threads, 1)) as pool:
        finished = pool.map(run_job, jobs, chunksize=1)

    layout, top, die = design.layout, design.top, design.die
    die_area = die.area()
    lines = []
    order = ["Activ", "GatPoly"] + [entry[0] for entry in METALS] + [entry[0] for entry in TOP_METALS]
    results = {}
    for job, boxes, seconds in finished:
        for name, filler, shapes, area, free, close_free, passes in boxes:
            results[name] = (filler, shapes, area, free, close_free, passes, seconds)
    for name in order:
        filler, shapes, area, free, close_free, passes, seconds = results[name]
        target = top.shapes(layout.layer(*filler))
        for left, bottom, right, upper in shapes:
            target.insert(db.Box(left, bottom, right, upper))
        close = "-" if close_free is None else f"{close_free * 1e-12:.4f} mm2 ({100 * close_free / die_area:.2f}%)"
        lines.append(f"{name:10s} {len(shapes):7d} shapes {area * 1e-12:.4f} mm2 ({100 * area / die_area:5.2f}% of the "
                     f"die)  free {free * 1e-12:.4f} mm2 ({100 * free / die_area:5.2f}%)  closer pass free {close}  "
                     f"passes {passes}  job {seconds:.0f} s")

    # Keep-out markers: NoMetFiller over the outline, Activ and GatPoly no-fill in tiles
    top.shapes(layout.layer(*DIE_MARKERS["nometfiller"])).insert(die)
    tiles = db.Region()
    step = um(NOFILL_TILE + NOFILL_GAP)
    for x in range(die.left, die.right, step):
        for y in range(die.bottom, die.top, step):
            tiles.insert(db.Box(x, y, min(x + um(NOFILL_TILE), die.right), min(y + um(NOFILL_TILE), die.top)))
    for key in ("activ_nofill", "gatpoly_nofill"):
        top.shapes(layout.layer(*DIE_MARKERS[key])).insert(tiles)

    # Without cell timestamps the same inputs give the same bytes, so that a rebuild can be compared with a release
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    for line in lines:
        print(line)
    print(f"{tiles.count()} no-fill tiles, wrote {args.out} in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
