#!/usr/bin/env python3
"""Hold buffers of a layout: where they sit, and how much of the hold that they pad is clock skew."""

import argparse
import json
import statistics
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_breakdown
from cell_breakdown import InputError

MODES = ("func", "shift", "capture")
SCAN_FLOP = "sg13g2_sdfrbp"
SCAN_DATA_PIN = "SCD"
BRANCH_GATE = ".u_cell"
PATH_FIELDS = ("record", "mode", "endpoint", "startpoint", "launch_clock_pin", "launch_latency", "capture_latency",
               "crpr", "library_hold", "slack", "arrival", "buffer_delay", "through", "buffers")
SKEW_BINS = (0.0, 0.05, 0.1, 0.2)
TOP_ROWS = 15


# ---------------------------------------------------------------- layout side

def clock_branch(design, inst, memo):
    """The RTL clock gate behind a register's clock pin, through repeaters and inferred gates, or 'root'.

    A macro's BIST clock pin is tied off, so the first clock pin that is not tied gives the branch."""
    branches = [walk_clock(design, design.pin_net.get((inst, pin)), memo) for pin in sorted(design.cell(inst).clock_pins)]
    live = [branch for branch in branches if branch not in ("tied", "undriven")]
    return live[0] if live else (branches[0] if branches else "none")


def walk_clock(design, net, memo):
    walked = []
    branch = "undriven"
    while net is not None:
        if net in memo:
            branch = memo[net]
            break
        walked.append(net)
        driver = design.driver.get(net)
        if driver is None:
            break
        if driver[0] == "port":
            branch = "root"
            break
        driver_cell = design.cell(driver[0])
        if driver_cell.kind in ("buffer", "inverter"):
            net = design.repeater_input(driver[0])
        elif driver_cell.clock_gate and driver[0].endswith(BRANCH_GATE):
            branch = driver[0][:-len(BRANCH_GATE)]
            break
        elif driver_cell.clock_gate:
            net = design.pin_net.get((driver[0], sorted(driver_cell.clock_pins)[0]))
        elif driver_cell.kind == "tie":
            branch = "tied"
            break
        else:
            branch = f"{driver[0]} ({driver_cell.name})"
            break
        if net in walked:
            branch = "loop"
            break
    for item in walked:
        memo[item] = branch
    return branch


def prepare(args):
    cells, fanout_limit = cell_breakdown.read_cells(args.liberty)
    components, ports, nets = cell_breakdown.read_def(args.def_file)
    if not components:
        raise InputError(f"{args.def_file}: no cells")
    design = cell_breakdown.Design(components, ports, nets, cells)
    stages = []
    for item in args.stage:
        name, separator, path = item.partition("=")
        if not separator or not path:
            raise InputError(f"--stage wants NAME=DEF, not '{item}'")
        stages.append((name, set(cell_breakdown.read_def_components(path)[1])))
    classes, origin = cell_breakdown.classify(design, fanout_limit, None, stages)

    buffers = {}
    for inst, (name, _) in classes.items():
        if name == "hold buffers":
            master = components[inst]
            step = origin.get(inst, "")
            buffers[inst] = [master, cells[master].area, "after routing" if step == "later" else step]
    if not buffers:
        raise InputError(f"{args.def_file}: no hold buffers")

    memo = {}
    registers = {}
    for inst, master in components.items():
        if cells[master].kind in ("flop", "macro", "clock gate"):
            registers[inst] = [master, clock_branch(design, inst, memo)]

    Path(args.design).write_text(json.dumps({"layout": args.def_file, "stages": [name for name, _ in stages],
                                             "buffers": buffers, "registers": registers}) + "\n")
    Path(args.buffers).write_text("".join(f"{name}\n" for name in sorted(buffers)))
    area = sum(value[1] for value in buffers.values())
    print(f"{args.def_file}: {len(buffers)} hold buffers, {area:.0f} um2, {len(registers)} registers, macros and clock gates")


# ---------------------------------------------------------------- timing side

def read_timing(path, mode, buffer_count):
    """Path, untimed and fanout records of one mode's session, which must end with its count line."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read timing of mode {mode} {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != list(PATH_FIELDS):
        raise InputError(f"{path}: not a hold timing file")
    paths, untimed, fanout, end = [], set(), {}, None
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if words[0] == "path" and len(words) == len(PATH_FIELDS):
            row = dict(zip(PATH_FIELDS, words))
            if row["mode"] != mode:
                raise InputError(f"{path}:{number}: mode {row['mode']}, not {mode}")
            for key in ("launch_latency", "capture_latency", "crpr", "library_hold", "slack", "arrival",
                        "buffer_delay"):
                try:
                    row[key] = float(row[key])
                except ValueError:
                    raise InputError(f"{path}:{number}: {key} '{row[key]}' is no number")
            row["buffers"] = [name for name in row["buffers"].split(",") if name]
            paths.append(row)
        elif words[0] == "untimed" and len(words) == 3:
            untimed.add(words[2])
        elif words[0] == "fanout" and len(words) >= 2:
            fanout[words[1]] = words[2:]
        elif words[0] == "end" and len(words) == 6:
            end = words
        else:
            raise InputError(f"{path}:{number}: unreadable line '{line[:60]}'")
    if end is None:
        raise InputError(f"{path}: no end line, so the session of mode {mode} did not finish")
    if int(end[2]) != buffer_count or len(fanout) != buffer_count:
        raise InputError(f"{path}: {end[2]} hold buffers and {len(fanout)} fanout lines, where the layout has {buffer_count}")
    return paths, untimed, fanout, float(end[5])


def unit_of(pin):
    inst, separator, _ = pin.rpartition("/")
    if not separator:
        return "port"
    return inst.split(".", 1)[0] if "." in inst else "top"


def instance_of(pin):
    inst, separator, _ = pin.rpartition("/")
    return inst if separator else None


def is_shift_endpoint(pin, registers):
    inst, separator, name = pin.rpartition("/")
    return bool(separator) and name == SCAN_DATA_PIN and registers.get(inst, [""])[0].startswith(SCAN_FLOP)


def branch_of(pin, registers):
    inst = instance_of(pin)
    if inst is None:
        return "port"
    if inst not in registers:
        raise InputError(f"{pin}: {inst} is no register, macro or clock gate of the layout")
    return registers[inst][1]


def select_paths(timing, registers):
    """One path per endpoint in its own mode: the worst hold path through the hold buffers."""
    chosen = {}
    for mode, (paths, _, _, _) in timing.items():
        by_endpoint = defaultdict(dict)
        for row in paths:
            by_endpoint[row["endpoint"]][row["through"]] = row
        for endpoint, rows in by_endpoint.items():
            shift = is_shift_endpoint(endpoint, registers)
            if shift != (mode == "shift"):
                continue
            worst = rows.get("worst")
            row = worst if worst is not None and worst["buffers"] else rows.get("buffered")
            if row is None:
                continue
            row = dict(row, endpoint_slack=worst["slack"] if worst else row["slack"])
            if endpoint not in chosen or row["slack"] < chosen[endpoint]["slack"]:
                chosen[endpoint] = row
    for row in chosen.values():
        row["skew"] = row["capture_latency"] + row["crpr"] - row["launch_latency"]
        row["kind"] = "shift" if row["mode"] == "shift" else "functional"
        row["launch_unit"] = unit_of(row["startpoint"])
        row["capture_unit"] = unit_of(row["endpoint"])
        row["launch_branch"] = branch_of(row["startpoint"], registers) if row["launch_clock_pin"] != "-" else "port"
        row["capture_branch"] = branch_of(row["endpoint"], registers)
    return chosen


def assign_buffers(buffers, timing, chosen, registers):
    """Each hold buffer goes to the path of least slack that passes it, else to its reached endpoint of least slack."""
    on_path = defaultdict(list)
    for row in chosen.values():
        for name in row["buffers"]:
            on_path[name].append(row)
    owner = {}
    for name in buffers:
        rows = on_path.get(name)
        if not rows:
            reached = set()
            for mode, (_, _, fanout, _) in timing.items():
                for pin in fanout.get(name, []):
                    if is_shift_endpoint(pin, registers) == (mode == "shift"):
                        reached.add(pin)
            rows = [chosen[pin] for pin in reached if pin in chosen]
        owner[name] = min(rows, key=lambda row: (row["slack"], row["endpoint"])) if rows else None
    return owner


# ---------------------------------------------------------------- report

def count_table(title, key_of, buffers, owner, limit=TOP_ROWS):
    groups = defaultdict(lambda: [0, 0.0])
    for name, (_, area, _) in buffers.items():
        key = key_of(owner[name]) if owner[name] is not None else "(no timed endpoint)"
        groups[key][0] += 1
        groups[key][1] += area
    ranked = sorted(groups.items(), key=lambda item: (-item[1][0], item[0]))
    width = max([len(title)] + [len(key) for key, _ in ranked[:limit]])
    print(f"{title:<{width}} {'buffers':>8} {'area um2':>9}")
    for key, (count, area) in ranked[:limit]:
        print(f"{key:<{width}} {count:>8} {area:>9.0f}")
    rest = ranked[limit:]
    if rest:
        print(f"{f'{len(rest)} more':<{width}} {sum(item[1][0] for item in rest):>8} {sum(item[1][1] for item in rest):>9.0f}")
    print()


def need(row):
    """Whether the hold buffers of a path are spare at this corner, needed only for the skew, or needed anyway."""
    if row["slack"] - row["buffer_delay"] >= 0.0:
        return "spare"
    if row["slack"] - row["buffer_delay"] + row["skew"] >= 0.0:
        return "skew"
    return "needed"


def step_table(buffers, owner):
    """Hold buffers by the step that added them and by what the path that they count for needs of them."""
    kinds = ("spare", "skew", "needed", "no path")
    groups = defaultdict(lambda: dict.fromkeys(kinds, 0))
    for name, (_, _, step) in buffers.items():
        groups[step or "unknown"][need(owner[name]) if owner[name] is not None else "no path"] += 1
    print(f"{'added at':<17} {'buffers':>8} {'spare':>7} {'for skew':>9} {'needed':>7} {'no path':>8}")
    for step, counts in groups.items():
        print(f"{step:<17} {sum(counts.values()):>8} {counts['spare']:>7} {counts['skew']:>9} {counts['needed']:>7} "
              f"{counts['no path']:>8}")
    print()


def percent(count, items):
    return f"{100.0 * count / len(items):.0f}%"


def skew_table(title, key_of, rows, limit=TOP_ROWS):
    groups = defaultdict(list)
    for row in rows:
        groups[key_of(row)].append(row)
    ranked = sorted(groups.items(), key=lambda item: (-sum(row["buffer_delay"] for row in item[1]), item[0]))
    width = max([len(title)] + [len(key) for key, _ in ranked[:limit]])
    print(f"{title:<{width}} {'paths':>6} {'skew>hold':>9} {'spare':>6} {'for skew':>8} {'mean skew':>9} {'sum skew':>9} "
          f"{'sum buf':>8} {'worst':>7}")

    def line(label, items):
        skews = [row["skew"] for row in items]
        over = sum(1 for row in items if row["skew"] > row["library_hold"])
        needs = [need(row) for row in items]
        print(f"{label:<{width}} {len(items):>6} {percent(over, items):>9} {percent(needs.count('spare'), items):>6} "
              f"{percent(needs.count('skew'), items):>8} {statistics.mean(skews):>9.3f} {sum(skews):>9.2f} "
              f"{sum(row['buffer_delay'] for row in items):>8.2f} {min(row['slack'] for row in items):>+7.3f}")

    for key, items in ranked[:limit]:
        line(key, items)
    rest = [row for _, items in ranked[limit:] for row in items]
    if rest:
        line(f"{len(ranked) - limit} more", rest)
    line("all", rows)
    print()


def skew_histogram(rows):
    edges = SKEW_BINS
    labels = [f"< {edges[0]:.2f}"] + [f"{low:.2f}-{high:.2f}" for low, high in zip(edges, edges[1:])] + [f">= {edges[-1]:.2f}"]
    print(f"{'skew (ns)':<11}" + "".join(f"{label:>11}" for label in labels))
    for kind in ("functional", "shift", "all"):
        items = [row for row in rows if kind in ("all", row["kind"])]
        counts = [0] * len(labels)
        for row in items:
            index = sum(1 for edge in edges if row["skew"] >= edge)
            counts[index] += 1
        print(f"{kind:<11}" + "".join(f"{count:>11}" for count in counts))
    print()


def short(name, width):
    return name if len(name) <= width else "..." + name[-(width - 3):]


def report(args):
    try:
        design = json.loads(Path(args.design).read_text())
        buffers, registers = design["buffers"], design["registers"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"cannot read the layout summary {args.design}: {error}")
    timing = {}
    for item in args.timing:
        mode, separator, path = item.partition("=")
        if not separator or mode not in MODES:
            raise InputError(f"--timing wants MODE=FILE with a mode of {', '.join(MODES)}, not '{item}'")
        timing[mode] = read_timing(path, mode, len(buffers))
    missing = [mode for mode in MODES if mode not in timing]
    if missing:
        raise InputError(f"no timing for mode {', '.join(missing)}")

    chosen = select_paths(timing, registers)
    rows = sorted(chosen.values(), key=lambda row: row["endpoint"])
    failures = [f"no {kind} path behind a hold buffer" for kind in ("functional", "shift")
                if not any(row["kind"] == kind for row in rows)]
    owner = assign_buffers(buffers, timing, chosen, registers)
    untimed = {pin for mode, (_, pins, _, _) in timing.items() for pin in pins
               if is_shift_endpoint(pin, registers) == (mode == "shift")} - set(chosen)

    area = sum(value[1] for value in buffers.values())
    print(f"layout {design['layout']}: {len(buffers)} hold buffers, {area:.0f} um2")
    print(f"paths behind them: {len(rows)} timed, {len(untimed)} endpoints untimed in their mode")
    print("Each buffer counts once, for the path of least hold slack that passes it, or where no reported path does,\n"
          "for the endpoint of least slack that it reaches.\n")

    count_table("mode", lambda row: row["kind"], buffers, owner)
    count_table("launching unit -> capturing unit", lambda row: f"{row['launch_unit']} -> {row['capture_unit']}",
                buffers, owner)
    count_table("capturing branch (RTL gate without .u_cell)", lambda row: row["capture_branch"], buffers, owner)

    print(f"Skew = capture latency (late, less pessimism removal) - launch latency (early), {args.corner} corner, ns.")
    print("skew>hold: paths whose skew alone exceeds the library hold time. Without their hold buffers, spare paths")
    print("would still meet hold, and paths for skew would meet it at zero skew. sum buf: delay of the hold buffers.\n")
    skew_table("mode", lambda row: f"{row['kind']} ({row['mode']})", rows)
    skew_histogram(rows)
    if design["stages"]:
        step_table(buffers, owner)
    skew_table("launching branch -> capturing branch",
               lambda row: f"{row['launch_branch']} -> {row['capture_branch']}", rows)

    print(f"{min(args.worst, len(rows))} paths of largest skew")
    print(f"{'endpoint':<44} {'startpoint':<40} {'mode':<7} {'launch':>6} {'capture':>7} {'skew':>6} "
          f"{'hold':>6} {'buf':>6} {'slack':>7}")
    for row in sorted(rows, key=lambda row: (-row["skew"], row["endpoint"]))[:args.worst]:
        print(f"{short(row['endpoint'], 44):<44} {short(row['startpoint'], 40):<40} {row['mode']:<7} "
              f"{row['launch_latency']:>6.3f} {row['capture_latency'] + row['crpr']:>7.3f} {row['skew']:>6.3f} "
              f"{row['library_hold']:>6.3f} {row['buffer_delay']:>6.3f} {row['slack']:>+7.3f}")
    print()

    for mode, (_, _, _, worst) in timing.items():
        print(f"worst hold slack in mode {mode} at the {args.corner} corner: {worst:+.3f} ns")
    if args.json:
        Path(args.json).write_text(json.dumps({"layout": design["layout"], "paths": rows,
                                               "owner": {name: row["endpoint"] if row else None
                                                         for name, row in owner.items()}}, indent=1) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)

    skew_sum = sum(row["skew"] for row in rows)
    buffer_sum = sum(row["buffer_delay"] for row in rows)
    over = sum(1 for row in rows if row["skew"] > row["library_hold"])
    needs = [need(row) for row in rows]
    worst = min(value[3] for value in timing.values())
    print(f"hold report: {len(buffers)} hold buffers ({area:.0f} um2) on {len(rows)} paths, skew over the hold time "
          f"on {percent(over, rows)}, spare {percent(needs.count('spare'), rows)}, for skew alone {percent(needs.count('skew'), rows)}, "
          f"skew {skew_sum:.1f} ns against buffer delay {buffer_sum:.1f} ns, worst hold slack {worst:+.3f} ns at {args.corner}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    layout = commands.add_parser("buffers", help="hold buffers and register clock branches of a layout")
    layout.add_argument("def_file", metavar="DEF", help="final layout")
    layout.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    layout.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier layout; a buffer counts as added by the first stage whose DEF holds it")
    layout.add_argument("--design", required=True, help="summary of the layout to write, for the report")
    layout.add_argument("--buffers", required=True, help="names of the hold buffers to write, for the timing session")
    timing = commands.add_parser("report", help="the report from the layout summary and each mode's timing")
    timing.add_argument("--design", required=True, help="summary written by the buffers step")
    timing.add_argument("--timing", action="append", default=[], metavar="MODE=FILE", help="a mode's hold timing")
    timing.add_argument("--corner", default="fast", help="corner of the timing, for the headings")
    timing.add_argument("--worst", type=int, default=20, help="paths of largest skew to list")
    timing.add_argument("--json", help="write every path and the path that each buffer counts for to this file")
    args = parser.parse_args()
    try:
        prepare(args) if args.command == "buffers" else report(args)
    except InputError as error:
        print(f"ERROR {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
