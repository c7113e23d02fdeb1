#!/usr/bin/env python3
"""Timing of the filled layout against the unfilled one, at both grades, in every mode and corner."""

import argparse
import json
import os
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import flow_views
from bench_runs import ROOT, CheckError

GRADES = ["120", "133"]
MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "typ", "fast"]
CORNER_NAMES = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
SCALES = {"slow": 1.12, "fast": 0.88}
CASES = ["nofill", "fill"]
SIGNOFF = {"120": "build/signoff/ist_top", "133": "build/signoff/ist_top_133"}
LAYOUT = "build/fill/results/final.def"
CLEAN_SPEF = "build/handoff/ist_top_{corner}.spef"
BANK_GRADE = "133"
SCRIPT = "flow/fill_timing.tcl"
SHOWN_NETS = 5
AGREEMENT = 0.005


def liberty(corner):
    return ([flow_views.PLATFORM / "lib" / f"sg13g2_stdcell_{CORNER_NAMES[corner]}.lib"]
            + [flow_views.SRAM / "lib" / f"{macro}_{SRAM_CORNERS[corner]}.lib" for macro in flow_views.design()["macros"]])


def run(command, log, env=None):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode, time.time() - started


# ---------------------------------------------------------------- parasitics

def filled_parasitics(filled_def, work, typical):
    """Typical SPEF of the filled DEF, extracted unless given, and the slow and fast ones scaled from it"""
    spefs = {}
    if typical:
        spefs["typ"] = Path(typical)
    elif not filled_def:
        raise CheckError("no filled DEF to extract and no filled SPEF")
    else:
        spefs["typ"] = work / "fill_typ.spef"
        env = dict(os.environ, VIEW_LEFS=" ".join(str(path) for path in [flow_views.tech_lef()] + flow_views.cell_lefs()),
                   VIEW_DEF=str(Path(filled_def).absolute()), VIEW_RULES=str(flow_views.typical_rc_rules()),
                   VIEW_SPEF=str(spefs["typ"]))
        status, seconds = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", "flow/extract_view.tcl"],
                              work / "extract.log", env)
        if status or not spefs["typ"].is_file():
            raise CheckError(f"the extraction of {filled_def} failed, see {work / 'extract.log'}")
        print(f"extracted {flow_views.shown(spefs['typ'])} in {seconds:.0f} s")
    for corner, factor in SCALES.items():
        spefs[corner] = work / f"fill_{corner}.spef"
        subprocess.run([sys.executable, "flow/spef_scale.py", str(spefs["typ"]), str(spefs[corner]), str(factor)],
                       cwd=ROOT, check=True)
    return spefs


def net_capacitance(path):
    """{net: capacitance in pF} from the D_NET lines, with the file's C_UNIT"""
    names = {}
    caps = {}
    unit = 1.0
    with open(path) as handle:
        section = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = None
                words = line.split()
                caps[names.get(words[1], words[1])] = float(words[2]) * unit
            elif section == "names" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1].replace("\\", "")
    return caps


# ---------------------------------------------------------------- sessions

def session(grade, mode, corner, case, spef, layout, work):
    name = f"{grade}_{mode}_{corner}_{case}"
    out = work / f"{name}.tsv"
    env = dict(os.environ, GRADE=grade, FILL_LIBS=" ".join(str(path) for path in liberty(corner)),
               FILL_LEFS=" ".join(str(path) for path in [flow_views.tech_lef()] + flow_views.cell_lefs()),
               FILL_DEF=str(Path(layout).absolute()), FILL_SPEF=str(spef),
               FILL_SDC=f"constraints/{mode}.sdc", FILL_MODE=mode, FILL_CORNER=corner, FILL_OUT=str(out),
               FILL_BANKS="1" if grade == BANK_GRADE and mode == "func" else "0")
    status, seconds = run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", SCRIPT], work / f"{name}.log", env)
    return name, status, seconds


def read_session(path):
    """Figures of one session's record, or an error text"""
    record = {"hold": {}, "setup_paths": [], "bank": {}, "slew": {}}
    try:
        lines = path.read_text().splitlines()
    except OSError:
        return None, f"{path.name} was not written"
    if not lines or not lines[-1].startswith("end\t"):
        return None, f"{path.name} has no end line, so the session did not finish"
    try:
        for line in lines:
            words = line.split("\t")
            if words[0] == "worst":
                record[words[1]] = float(words[2])
            elif words[0] == "hold":
                record["hold"][words[1]] = (float(words[2]), None if words[3] == "-" else float(words[3]))
            elif words[0] == "setup_path":
                record["setup_paths"].append((float(words[1]), words[2], words[4:]))
            elif words[0] == "slew":
                record["slew"][words[1]] = (float(words[2]), words[3])
            elif words[0] == "bank":
                value = None if words[3] == "-" else float(words[3])
                record["bank"][(words[1], words[2])] = (value, words[4] if len(words) > 4 else "")
            elif words[0] != "end":
                raise ValueError(f"unknown record {words[0]}")
        if "max" not in record or "min" not in record:
            raise ValueError("no worst setup or hold line")
    except (ValueError, IndexError) as error:
        return None, f"{path.name}: cannot read a figure ({error})"
    return record, None


def hold_bound(clean, filled):
    """Worst of the no-fill hold slack less the rise of the capture clock at each endpoint, and its endpoint"""
    worst = (None, "", 0.0)
    missing = []
    for endpoint, (slack, capture) in clean["hold"].items():
        rise = 0.0
        if capture is not None:
            if endpoint not in filled["hold"] or filled["hold"][endpoint][1] is None:
                missing.append(endpoint)
                continue
            # A capture clock that arrives earlier with fill is taken as unchanged, to keep the bound pessimistic
            rise = max(0.0, filled["hold"][endpoint][1] - capture)
        bound = slack - rise
        if worst[0] is None or bound < worst[0]:
            worst = (bound, endpoint, rise)
    return worst, missing


# ---------------------------------------------------------------- report

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--filled-def", help="routed DEF with the fill on the ground net")
    parser.add_argument("--layout", default=LAYOUT, help="routed DEF without the fill, which every session times")
    parser.add_argument("--clean-spef", default=CLEAN_SPEF,
                        help="parasitics without fill, {corner} standing for slow, typ and fast")
    parser.add_argument("--work", required=True, help="folder for the parasitics, sessions and report")
    parser.add_argument("--filled-spef", help="typical SPEF of the filled DEF, in place of a new extraction")
    parser.add_argument("--jobs", type=int, default=6, help="sessions at once, one thread each")
    parser.add_argument("--grades", nargs="+", default=GRADES, choices=GRADES)
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--reuse", action="store_true", help="keep session records that have an end line")
    parser.add_argument("--no-run", action="store_true", help="only read the records already in the work folder")
    args = parser.parse_args()

    work = Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    started = time.time()

    # Parasitics with and without fill
    try:
        if args.no_run:
            spefs = {corner: work / f"fill_{corner}.spef" for corner in CORNERS}
            if args.filled_spef:
                spefs["typ"] = Path(args.filled_spef)
        else:
            spefs = filled_parasitics(args.filled_def, work, args.filled_spef)
    except (CheckError, subprocess.CalledProcessError) as error:
        print(f"FAIL {error}")
        return 1
    clean_spefs = {grade: {corner: ROOT / args.clean_spef.format(corner=corner) for corner in CORNERS} for grade in GRADES}
    missing = [str(path) for path in [ROOT / args.layout] + [clean_spefs[GRADES[0]][corner] for corner in CORNERS]
               if not path.is_file()]
    if missing:
        print(f"FAIL cannot read {', '.join(missing)}")
        return 1

    # Sessions, one per grade, mode, corner and parasitics
    jobs = []
    for grade in args.grades:
        for mode in args.modes:
            for corner in args.corners:
                for case in CASES:
                    name = f"{grade}_{mode}_{corner}_{case}"
                    if args.no_run or (args.reuse and read_session(work / f"{name}.tsv")[0]):
                        continue
                    spef = clean_spefs[grade][corner] if case == "nofill" else spefs[corner]
                    jobs.append((grade, mode, corner, case, spef))
    seconds = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, status, taken in pool.map(lambda job: session(*job, args.layout, work), jobs):
            seconds[name] = taken
            if status:
                failures.append(f"session {name} exited with {status}, see {work / (name + '.log')}")
    if jobs:
        print(f"{len(jobs)} sessions, {args.jobs} at once, in {time.time() - started:.0f} s "
              f"(longest {max(seconds.values()):.0f} s)")

    records = {}
    for grade in args.grades:
        for mode in args.modes:
            for corner in args.corners:
                for case in CASES:
                    record, error = read_session(work / f"{grade}_{mode}_{corner}_{case}.tsv")
                    if error:
                        failures.append(error)
                    else:
                        records[grade, mode, corner, case] = record

    # Slack table against sign-off's figures of the unfilled layout
    reports = {}
    for grade in args.grades:
        try:
            reports[grade] = json.loads((ROOT / SIGNOFF[grade] / "report.json").read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            failures.append(f"cannot read sign-off's figures of the layout at {grade} MHz: {error}")
            reports[grade] = {}
    largest = 0.0
    for grade in args.grades:
        print(f"\nGrade {grade}: worst slack in ns, without fill and with the fill as grounded metal")
        print(f"  {'mode':8s} {'corner':6s} {'setup':>9s} {'filled':>9s} {'change':>8s} {'sign-off':>9s}"
              f" {'hold':>9s} {'filled':>9s} {'bound':>9s} {'sign-off':>9s}  bound endpoint")
        for mode in args.modes:
            for corner in args.corners:
                clean = records.get((grade, mode, corner, "nofill"))
                filled = records.get((grade, mode, corner, "fill"))
                if not clean or not filled:
                    print(f"  {mode:8s} {corner:6s} {'(no record)':>9s}")
                    continue
                reference_setup = reports[grade].get(f"setup_slack_{mode}_{CORNER_NAMES[corner]}_ns")
                reference_hold = reports[grade].get(f"hold_slack_{mode}_{CORNER_NAMES[corner]}_ns")
                for reference, figure in ((reference_setup, clean["max"]), (reference_hold, clean["min"])):
                    if reference is not None:
                        largest = max(largest, abs(reference - figure))
                (bound, endpoint, rise), missing = hold_bound(clean, filled)
                if missing:
                    failures.append(f"{grade} {mode} {corner}: {len(missing)} hold endpoints have no capture clock with fill, "
                                    f"the first {missing[0]}")
                shown = "-" if bound is None else f"{bound:9.3f}"
                print(f"  {mode:8s} {corner:6s} {clean['max']:9.3f} {filled['max']:9.3f} {filled['max'] - clean['max']:+8.3f}"
                      f" {reference_setup if reference_setup is not None else float('nan'):9.3f}"
                      f" {clean['min']:9.3f} {filled['min']:9.3f} {shown:>9s}"
                      f" {reference_hold if reference_hold is not None else float('nan'):9.3f}  {endpoint} (+{rise:.3f})")
                for label, figure in (("setup", filled["max"]), ("hold", filled["min"]), ("hold bound", bound)):
                    if figure is None or figure < 0:
                        failures.append(f"{grade} {mode} {corner}: {label} slack with fill "
                                        f"{'missing' if figure is None else f'{figure:.3f} ns'}")
    print(f"\nNo-fill figures against sign-off's report.json: largest difference {largest * 1000:.3f} ps")
    # The check stands in for sign-off's timing only while it reproduces sign-off's figures without fill
    if largest > AGREEMENT:
        failures.append(f"the no-fill figures differ from sign-off's by up to {largest * 1000:.1f} ps")

    # Capacitance that the fill adds, from the typical parasitics
    clean_caps = net_capacitance(clean_spefs[args.grades[0]]["typ"])
    filled_caps = net_capacitance(spefs["typ"]) if spefs["typ"].is_file() else {}
    if not filled_caps:
        failures.append(f"no nets in {spefs['typ']}")
    else:
        added = {net: (filled_caps[net] - cap) * 1000 for net, cap in clean_caps.items() if net in filled_caps}
        values = list(added.values())
        print(f"\nCapacitance added per net at the typical corner, fF ({len(values)} nets,"
              f" {len(clean_caps) - len(values)} without a match)")
        print(f"  mean {statistics.mean(values):.3f}, median {statistics.median(values):.3f},"
              f" largest {max(values):.3f}, smallest {min(values):.3f}")
        for net in sorted(added, key=added.get, reverse=True)[:SHOWN_NETS]:
            print(f"  {net:60s} {clean_caps[net] * 1000:9.2f} -> {filled_caps[net] * 1000:9.2f} ({added[net]:+.2f})")
        for grade in args.grades:
            paths = []
            for mode in args.modes:
                record = records.get((grade, mode, "slow", "fill"))
                if record:
                    paths += record["setup_paths"]
            seen = {}
            for slack, endpoint, nets in sorted(paths):
                seen.setdefault(endpoint, (slack, nets))
            tight = list(seen.items())[:10]
            nets = {net for _, (_, path_nets) in tight for net in path_nets if net in added}
            if nets:
                worst = max(nets, key=added.get)
                print(f"  ten tightest setup paths at {grade}, slow corner with fill ({len(nets)} nets):"
                      f" most added {added[worst]:+.2f} fF on {worst}")
        print("\nTotal wire capacitance, pF")
        for corner in CORNERS:
            before = sum(net_capacitance(clean_spefs[args.grades[0]][corner]).values())
            after = sum(net_capacitance(spefs[corner]).values()) if spefs[corner].is_file() else float("nan")
            print(f"  {corner:5s} {before:10.3f} {after:10.3f} ({(after / before - 1) * 100:+.2f}%)")

    # Clock pin slew at the typical corner, sign-off's figure being the registers'
    for grade in args.grades:
        clean = records.get((grade, args.modes[0], "typ", "nofill"))
        filled = records.get((grade, args.modes[0], "typ", "fill"))
        if clean and filled:
            print(f"\nClock pin slew at {grade}, typical corner, ps (sign-off {reports[grade].get('clock_slew_ps')})")
            for kind in ("register", "macro"):
                print(f"  {kind:8s} {clean['slew'][kind][0] * 1000:8.3f} {filled['slew'][kind][0] * 1000:8.3f}"
                      f"  {filled['slew'][kind][1]}")

    # Bank reads at 7.5 ns
    if BANK_GRADE in args.grades and "func" in args.modes:
        print(f"\nBank reads and macro inputs at {BANK_GRADE}, func, slack in ns (before -> after fill)")
        print(f"  {'macro':32s} {'corner':6s} {'offset':>15s} {'read setup':>15s} {'read hold':>15s}"
              f" {'in setup':>15s} {'in hold':>15s}")
        for corner in args.corners:
            clean = records.get((BANK_GRADE, "func", corner, "nofill"))
            filled = records.get((BANK_GRADE, "func", corner, "fill"))
            if not clean or not filled:
                continue
            for macro in sorted({macro for macro, _ in clean["bank"]}):
                cells = []
                for figure in ("offset", "read_setup", "read_hold", "input_setup", "input_hold"):
                    before = clean["bank"].get((macro, figure), (None,))[0]
                    after = filled["bank"].get((macro, figure), (None,))[0]
                    cells.append("-" if before is None or after is None else f"{before:.3f} -> {after:.3f}")
                    if figure != "offset" and after is not None and after < 0:
                        failures.append(f"{BANK_GRADE} {corner}: {macro} {figure} slack with fill {after:.3f} ns")
                print(f"  {macro:32s} {corner:6s} " + " ".join(f"{cell:>15s}" for cell in cells))

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"timing with fill met in {len(records) // 2} mode and corner pairs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
