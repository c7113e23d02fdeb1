#!/usr/bin/env python3
"""Runs the kit's two decks that hold the metal filler rules on a small filled GDS and fails on any marker."""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"
METALS = range(1, 6)

# Table metalnfiller of the main deck holds MxFil.a2 and MxFil.c, the deck of extra rules MxFil.a1 and MxFil.b
DECKS = [
    ("metalnfiller", KIT_DRC / "ihp-sg13g2.drc", [f"M{number}Fil.{rule}" for number in METALS for rule in ("a2", "c")]),
    ("sg13g2_maximal", KIT_DRC / "rule_decks" / "sg13g2_maximal.drc",
     [f"M{number}Fil.{rule}" for number in METALS for rule in ("a1", "b")]),
]


def switches(gds, topcell, table, report, log, threads):
    """The variables the kit's run_drc.py hands each deck when it runs one table"""
    rules = KIT_DRC.parent.parent / "python" / "sg13g2_pycell_lib" / "sg13g2_tech_mod.json"
    default = KIT_DRC / "rule_decks" / "sg13g2_tech_default.json"
    values = {
        "threads": threads, "drc_json_default": default, "drc_json": rules if rules.is_file() else default,
        "run_mode": "deep", "precheck_drc": "false", "no_feol": "true", "no_beol": "true", "no_offgrid": "true",
        "no_angle": "true", "no_forbidden": "true", "no_pin": "true", "no_recommended": "false", "topcell": topcell,
        "input": gds, "report": report, "log": log, "tables": table,
    }
    command = []
    for key, value in values.items():
        command += ["-rd", f"{key}={value}"]
    return command


def read_report(path):
    """({rule: markers}, rules listed) of a KLayout report database, or None if it cannot be read"""
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError):
        return None
    listed = {category.findtext("name", "").strip().strip("'") for category in root.findall("./categories/category")}
    found = {}
    for item in root.findall("./items/item"):
        rule = item.findtext("category", "").strip().strip("'")
        found[rule] = found.get(rule, 0) + 1
    return found, listed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--run-dir", required=True, help="folder for the decks' reports and logs")
    parser.add_argument("--topcell", default="ist_top")
    parser.add_argument("--threads", type=int, default=2, help="threads of each deck; the two decks run at once")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds before the decks are stopped")
    args = parser.parse_args()
    run_dir = Path(args.run_dir).resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds).resolve()
    failures = []

    # Both decks at once, each in a KLayout process of its own
    started = time.time()
    runs = []
    for table, deck, rules in DECKS:
        report = run_dir / f"{table}.lyrdb"
        log = run_dir / f"{table}.log"
        for stale in (report, log):
            stale.unlink(missing_ok=True)
        if not deck.is_file():
            failures.append(f"FAIL deck {table}: {deck} does not exist")
            continue
        command = ["klayout", "-b", "-r", str(deck)] + switches(gds, args.topcell, table, report, log, args.threads)
        output = open(run_dir / f"{table}.out", "w")
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
        except OSError as error:
            failures.append(f"FAIL deck {table}: {error}")
            continue
        runs.append((table, rules, report, log, process, output))

    for table, rules, report, log, process, output in runs:
        try:
            code = process.wait(timeout=max(1.0, args.timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            code = None
        output.close()
        seconds = time.time() - started
        if code is None:
            failures.append(f"FAIL deck {table}: stopped after {args.timeout:.0f} s")
            continue
        if code != 0:
            failures.append(f"FAIL deck {table}: KLayout exited with {code}, see {output.name}")
            continue

        # A deck that ran writes its closing line last, and lists every rule it checked in the report
        text = log.read_text(errors="replace") if log.is_file() else ""
        if not re.search(r"completed in [\d.]+ seconds", text):
            failures.append(f"FAIL deck {table}: no closing line in {log}")
            continue
        result = read_report(report)
        if result is None:
            failures.append(f"FAIL deck {table}: report {report} cannot be read")
            continue
        found, listed = result
        missing = [rule for rule in rules if rule not in listed]
        if missing:
            failures.append(f"FAIL deck {table}: rules {', '.join(missing)} not in {report}")
        for rule, count in sorted(found.items()):
            failures.append(f"FAIL {rule}: {count} markers")
        print(f"deck {table}: {sum(found.values())} markers, {len(listed)} rules run with the {len(rules)} filler rules "
              f"among them, finished after {seconds:.1f} s")

    for line in failures:
        print(line)
    if failures or len(runs) != len(DECKS):
        return 1
    print(f"PASS {gds.name}: no marker of the kit's filler decks in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
