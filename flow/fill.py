#!/usr/bin/env python3
"""Floating fill and the kit's keep-out markers in the routed GDS's top cell."""

import argparse
import bisect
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

# Fill that follows the free area: pieces at least FREE_WIDTH wide (MxFil.a1) inside a lattice of cuts METAL_SPACE wide
# whose cells are at most FREE_PIECE across (MxFil.a2)
FREE_WIDTH = 1.0
FREE_PIECE = 5.0
FREE_ROUNDS = 4
FILL_SPACE_RULE = 0.42  # MxFil.b and MxFil.c
WINDOW = 800.0
WINDOW_TILE = 100.0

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


def opened(region, width):
    """Morphological opening by a square of the given width: what no square of that width fits into goes"""
    half = um(width / 2)
    return region.sized(-half).sized(half).merged()


def lattice(die, pitch, space):
    """Cuts space wide on a square lattice of the given pitch over the die, from its lower left corner"""
    cuts = db.Region()
    step, width = um(pitch), um(space)
    for x in range(die.left + step - width, die.right, step):
        cuts.insert(db.Box(x, die.bottom, x + width, die.top))
    for y in range(die.bottom + step - width, die.top, step):
        cuts.insert(db.Box(die.left, y, die.right, y + width))
    return cuts.merged()


def rule_faults(fill, metal):
    """Filler rule markers the fill would raise: width under 1 um (MxFil.a1), space under 0.42 um among fill (MxFil.b)
    and to drawn metal (MxFil.c), all in the Euclidean metric as the kit's deck measures, and a piece over 5 um
    across (MxFil.a2)"""
    width = fill.width_check(um(FREE_WIDTH), False, db.Metrics.Euclidian, 90)
    space = fill.space_check(um(FILL_SPACE_RULE), False, db.Metrics.Euclidian, 90)
    near = metal & fill.sized(um(1.0))
    separation = fill.separation_check(near, um(FILL_SPACE_RULE), False, db.Metrics.Euclidian, 90)
    wide = fill.with_bbox_max(um(FREE_PIECE) + 1, None)
    return width, space, separation, wide


def off_grid(polygon):
    """Whether a vertex of the polygon, hull or hole, lies off the manufacturing grid"""
    points = list(polygon.each_point_hull())
    for hole in range(polygon.holes()):
        points += list(polygon.each_point_hole(hole))
    return any(point.x % GRID or point.y % GRID for point in points)


def free_pieces(area, die, metal, taken):
    """Pieces of the free area: opened so that nothing under 1 um wide is left, cut by the lattice, opened again, and
    split where a diagonal neck is narrower than 1 um; a piece that still raises a filler marker is dropped"""
    pieces = opened(area, FREE_WIDTH)
    pieces = opened(pieces - lattice(die, FREE_PIECE + METAL_SPACE, METAL_SPACE), FREE_WIDTH)
    necks = 0
    for _ in range(FREE_ROUNDS):
        width = pieces.width_check(um(FREE_WIDTH), False, db.Metrics.Euclidian, 90)
        if width.is_empty():
            break
        necks += width.count()
        # The width check's edge pairs end anywhere on the 1 nm database grid, so each cut is widened to the 5 nm
        # manufacturing grid, or the pieces come out off grid.
        cut = db.Region()
        for pair in width.each():
            box = pair.bbox().enlarged(um(METAL_SPACE / 2) + GRID, um(METAL_SPACE / 2) + GRID)
            cut.insert(db.Box(box.left // GRID * GRID, box.bottom // GRID * GRID,
                              -(-box.right // GRID) * GRID, -(-box.top // GRID) * GRID))
        pieces = opened(pieces - cut, FREE_WIDTH)
    dropped = 0
    stray = [polygon for polygon in pieces.each() if off_grid(polygon)]
    if stray:
        dropped += len(stray)
        pieces -= db.Region(stray)
    faults = rule_faults(pieces + taken, metal)
    for markers in faults:
        if markers.is_empty():
            continue
        shapes = markers.polygons(GRID) if not isinstance(markers, db.Region) else markers
        bad = pieces.interacting(shapes.sized(GRID))
        dropped += bad.count()
        pieces -= bad
    pieces.merge()
    return pieces, necks, dropped


def tile_areas(region, boxes):
    """Area of a region inside each tile box, counted once where polygons overlap. The tiles cover a rectangle without
    gaps; the region is clipped to it and merged, so each polygon counts once, and only one that crosses a tile edge is
    clipped again."""
    xedges = sorted({box.left for box in boxes.values()} | {box.right for box in boxes.values()})
    yedges = sorted({box.bottom for box in boxes.values()} | {box.top for box in boxes.values()})
    flat = (region & db.Region(db.Box(xedges[0], yedges[0], xedges[-1], yedges[-1]))).merged()
    flat.merged_semantics = False
    key_of = {(box.left, box.bottom): key for key, box in boxes.items()}
    areas = {key: 0 for key in boxes}
    for polygon in flat.each():
        box = polygon.bbox()
        first_x = bisect.bisect_right(xedges, box.left) - 1
        last_x = bisect.bisect_left(xedges, box.right) - 1
        first_y = bisect.bisect_right(yedges, box.bottom) - 1
        last_y = bisect.bisect_left(yedges, box.top) - 1
        if first_x == last_x and first_y == last_y:
            areas[key_of[(xedges[first_x], yedges[first_y])]] += polygon.area()
            continue
        piece = db.Region(polygon)
        for i in range(first_x, last_x + 1):
            for j in range(first_y, last_y + 1):
                key = key_of[(xedges[i], yedges[j])]
                areas[key] += (piece & db.Region(boxes[key])).area()
    return areas


def thin_to_bounds(drawn_metal, fill, removable, die, max_window, max_global):
    """Takes fill out, densest 100 um tile first, until every 800 um window at a 100 um step holds at most max_window
    and the die at most max_global of drawn metal and fill; the closer pass's pieces go before the first pass's.
    Returns the fill, the shapes taken out, the global figure and the highest window."""
    tile = um(WINDOW_TILE)
    span = int(round(WINDOW / WINDOW_TILE))
    columns = max(1, -(-die.width() // tile))
    rows = max(1, -(-die.height() // tile))
    boxes = {(i, j): db.Box(die.left + i * tile, die.bottom + j * tile, min(die.left + (i + 1) * tile, die.right),
                            min(die.bottom + (j + 1) * tile, die.top)) for i in range(columns) for j in range(rows)}
    base = tile_areas(drawn_metal, boxes)
    windows = []
    for i in range(max(1, columns - span + 1)):
        for j in range(max(1, rows - span + 1)):
            keys = [(a, b) for a in range(i, min(i + span, columns)) for b in range(j, min(j + span, rows))]
            windows.append((keys, sum(boxes[key].area() for key in keys)))
    removed = 0
    for _ in range(len(boxes) * 2 + 1):
        added = tile_areas(fill, boxes)
        tiles = {key: base[key] + added[key] for key in boxes}
        over = [keys for keys, area in windows if sum(tiles[key] for key in keys) / area > max_window]
        total = sum(tiles.values()) / die.area()
        highest = max(sum(tiles[key] for key in keys) / area for keys, area in windows)
        if not over and total <= max_global:
            return fill, removed, total, highest
        keys = sorted({key for window in over for key in window} if over else boxes,
                      key=lambda key: (-tiles[key] / boxes[key].area(), key))
        for key in keys:
            box = db.Region(boxes[key])
            taken = removable.interacting(box)
            if taken.is_empty():
                taken = fill.interacting(box)
            if not taken.is_empty():
                break
        else:
            raise SystemExit("FAIL the density stays over its bound with no fill left to take out")
        removed += taken.count()
        fill = fill - taken
        removable = removable - taken
    raise SystemExit("FAIL the density bound was not reached")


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
        for kind in ("clock", "read", "setup"):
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
    return [("Activ", (1, 22), activ_fill, {"free": activ_area.area(), "close_free": None, "passes": 1, "mode": "-"}),
            ("GatPoly", (5, 22), gatpoly_fill, {"free": gatpoly_area.area(), "close_free": None, "passes": 1,
                                                "mode": "-"})]


def fill_metal(design, name):
    """Metal1 to Metal5 at the full gap, and a closer pass if the global density stays short: tiles, or pieces that
    follow the free area"""
    args = design.args
    _, layer, filler, over_macros = next(entry for entry in METALS if entry[0] == name)
    skip = () if over_macros else design.macro_cells
    metal = design.drawn(layer, skip=skip)
    area = design.inner - metal.sized(um(args.gap) + GRID)
    if not over_macros:
        area -= design.macro_views.sized(um(args.gap) + GRID)
    free = area.area()
    fill = fill_passes(area, METAL_SHAPES, METAL_SPACE)

    # The closer pass keeps the full gap to clock and bank read wiring and to the tightest setup paths.
    store = db.DeepShapeStore()
    store.threads = 1
    index = design.layout.find_layer(*layer)
    everything = db.Region(design.top.begin_shapes_rec(index), store).merged()
    base = everything.area()
    density = (base + fill.area()) / design.die.area()
    stats = {"free": free, "close_free": None, "passes": 1, "necks": 0, "dropped": 0, "thinned": 0}
    closer = db.Region()
    if density < METAL_MINIMUM + args.target_margin:
        area = design.inner - metal.sized(um(args.close_gap) + GRID) - fill.sized(um(METAL_SPACE) + GRID)
        area -= design.critical.get(name, db.Region()).sized(um(args.gap) + GRID)
        if not over_macros:
            area -= design.macro_views.sized(um(args.close_gap) + GRID)
        stats["close_free"] = area.area()
        if args.close_fill == "tiles" or name not in args.free_layers.split(","):
            closer = fill_passes(area, METAL_SHAPES, METAL_SPACE)
        else:
            closer, stats["necks"], stats["dropped"] = free_pieces(area, design.die, metal, fill)
        fill += closer
        stats["passes"] = 2
    fill, stats["thinned"], stats["global"], stats["window"] = thin_to_bounds(
        everything, fill.merged(), closer, design.die, args.max_window / 100, args.max_global / 100)
    stats["mode"] = "-"
    if stats["passes"] == 2:
        stats["mode"] = "free" if args.close_fill == "free" and name in args.free_layers.split(",") else "tiles"
    return [(name, filler, fill, stats)]


def fill_top_metal(design, name):
    """TopMetal1 and TopMetal2 between the stripes, off the supply taps and edge straps"""
    args = design.args
    _, layer, filler = next(entry for entry in TOP_METALS if entry[0] == name)
    metal = design.drawn(layer)
    area = design.inner - metal.sized(um(args.top_gap) + GRID)
    area -= design.straps.get(name, db.Region()).sized(um(args.strap_gap))
    fill = fill_passes(area, [(8.0, 8.0), (5.0, 5.0)], 3.1)
    return [(name, filler, fill, {"free": area.area(), "close_free": None, "passes": 1, "mode": "-"})]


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
    for name, filler, fill, stats in results:
        # Each shape as drawn: a rectangle as its corners, any other piece as its outline and holes. A piece can
        # surround drawn metal, so its holes must be kept, or the fill covers that metal.
        shapes = []
        for polygon in fill.each():
            if polygon.is_box():
                box = polygon.bbox()
                shapes.append((box.left, box.bottom, box.right, box.top))
            else:
                hull = tuple((point.x, point.y) for point in polygon.each_point_hull())
                holes = tuple(tuple((point.x, point.y) for point in polygon.each_point_hole(hole))
                              for hole in range(polygon.holes()))
                shapes.append((hull, holes))
        boxes.append((name, filler, shapes, fill.area(), stats))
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
    parser.add_argument("--close-fill", choices=("free", "tiles"), default="free",
                        help="the closer pass draws pieces that follow the free area, or the first pass's tiles")
    parser.add_argument("--free-layers", default="Metal2,Metal3",
                        help="layers whose closer pass follows the free area (those the tiles leave short of 35%%)")
    parser.add_argument("--max-window", type=float, default=75.0,
                        help="highest density of drawn metal and fill in any 800 um window at a 100 um step (%%)")
    parser.add_argument("--max-global", type=float, default=60.0, help="highest global density of a metal (%%)")
    parser.add_argument("--top-gap", type=float, default=3.5, help="top metal fill to drawn top metal (um)")
    parser.add_argument("--strap-gap", type=float, default=5.0, help="top metal fill to supply taps and straps (um)")
    args = parser.parse_args()
    started = time.time()

    global DESIGN
    design = DESIGN = Design(args)
    print(f"{len(design.keepouts['macro'])} macros, {len(design.keepouts['row'])} rows, "
          f"{sum(region.count() for region in design.critical.values())} clock, bank read and setup path shapes")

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
        for name, filler, shapes, area, stats in boxes:
            results[name] = (filler, shapes, area, stats, seconds)
    for name in order:
        filler, shapes, area, stats, seconds = results[name]
        target = top.shapes(layout.layer(*filler))
        polygons = 0
        for shape in shapes:
            if isinstance(shape[0], tuple):
                hull, holes = shape
                polygon = db.Polygon([db.Point(x, y) for x, y in hull])
                for hole in holes:
                    polygon.insert_hole([db.Point(x, y) for x, y in hole])
                target.insert(polygon)
                polygons += 1
            else:
                target.insert(db.Box(*shape))
        close_free = stats["close_free"]
        close = "-" if close_free is None else f"{close_free * 1e-12:.4f} mm2 ({100 * close_free / die_area:.2f}%)"
        extra = ""
        if "thinned" in stats:
            extra = (f"  mode {stats['mode']}  polygons {polygons}  necks {stats['necks']}  dropped {stats['dropped']}"
                     f"  thinned {stats['thinned']}  global {100 * stats['global']:.2f}%  highest window "
                     f"{100 * stats['window']:.2f}%")
        free = stats["free"]
        lines.append(f"{name:10s} {len(shapes):7d} shapes {area * 1e-12:.4f} mm2 ({100 * area / die_area:5.2f}% of the "
                     f"die)  free {free * 1e-12:.4f} mm2 ({100 * free / die_area:5.2f}%)  closer pass free {close}  "
                     f"passes {stats['passes']}{extra}  job {seconds:.0f} s")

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
