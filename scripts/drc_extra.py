#!/usr/bin/env python3
"""Runs the kit's DRC decks, extra rules included, on a GDS under a time limit and records what each deck found."""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"


def markers(report):
    """{rule: count} of a KLayout report database, or None if it cannot be read."""
    try:
        root = ElementTree.parse(report).getroot()
    except (ElementTree.ParseError, OSError):
        return None
    found = {}
    for item in root.iter("item"):
        category = item.findtext("category", "").strip().strip("'")
        found[category] = found.get(category, 0) + 1
    return found


def closed(log):
    """Whether a deck's log has the closing line that each of the kit's decks writes last."""
    return log.is_file() and re.search(r"completed in [\d.]+ seconds", log.read_text(errors="replace")) is not None


def keep_finished(run_dir, prefix, kept):
    """Copies the report of every closed deck, since the kit's script deletes them once it has merged them."""
    for log in run_dir.glob(prefix + "*.log"):
        deck = log.stem[len(prefix):]
        report = run_dir / f"{prefix}{deck}.lyrdb"
        copy = kept / f"{deck}.lyrdb"
        if copy.is_file() or not report.is_file() or not closed(log):
            continue
        # KLayout writes an empty report when the deck starts and the real one after the closing line.
        if report.stat().st_mtime < log.stat().st_mtime:
            continue
        text = report.read_bytes()
        if markers(report) is not None:
            copy.write_bytes(text)


def described(found):
    rules = ", ".join(f"{rule} {number}" for rule, number in sorted(found.items()))
    return f"{sum(found.values())} markers" + (f" ({rules})" if rules else "")


def stop(process):
    """Ends the kit's script and every deck it started; KLayout can outlive a plain SIGTERM to its group."""
    os.killpg(process.pid, signal.SIGTERM)
    try:
        process.wait(timeout=30)
    except subprocess.TimeoutExpired:
        pass
    time.sleep(5)
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass
    process.wait()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", default="ist_top")
    parser.add_argument("--run-dir", required=True, help="folder for the decks' reports and logs, emptied first")
    parser.add_argument("--timeout", type=float, required=True, help="seconds before the run is stopped")
    parser.add_argument("--jobs", type=int, default=2, help="decks that run at once")
    parser.add_argument("--deck-threads", type=int, default=2, help="threads of each deck")
    parser.add_argument("--summary", required=True, help="record of the decks, written at the end")
    args = parser.parse_args()

    script = KIT_DRC / "run_drc.py"
    run_dir = Path(args.run_dir).resolve()
    summary = Path(args.summary)
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True, exist_ok=True)
    lines = [f"DRC with the kit's extra rules on {args.gds}, top cell {args.topcell}",
             f"time limit {args.timeout:.0f} s, {args.jobs} decks at once with {args.deck_threads} threads each"]
    if not script.is_file() or not Path(args.gds).is_file():
        lines.append(f"result: not finished ({script if not script.is_file() else args.gds} does not exist)")
        summary.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 2
    summary.write_text("\n".join(lines + ["result: not finished, still running"]) + "\n")

    # Each deck runs in a KLayout process of its own, all in one process group, so that a time-out stops them all.
    command = [sys.executable, str(script), f"--path={Path(args.gds).resolve()}", f"--topcell={args.topcell}",
               f"--run_dir={run_dir}", f"--mp={args.jobs}", f"--density_thr={args.deck_threads}"]
    lines.append("command: " + " ".join(command))
    prefix = f"{Path(args.gds).stem}_{args.topcell}_"
    kept = run_dir / "finished"
    kept.mkdir()
    start = time.time()
    timed_out = False
    with open(run_dir / "run_drc.out", "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        while process.poll() is None:
            if time.time() - start > args.timeout:
                stop(process)
                timed_out = True
                break
            keep_finished(run_dir, prefix, kept)
            time.sleep(1)
    code = process.returncode
    keep_finished(run_dir, prefix, kept)
    elapsed = time.time() - start

    # Each deck's findings, from its kept report; decks whose report the kit's script merged away before it was
    # kept are counted together from the merged report.
    started = sorted(path.stem[len(prefix):] for path in run_dir.glob(prefix + "*.log"))
    merged = markers(run_dir / f"{prefix}full.lyrdb")
    unfinished = []
    unkept = []
    counted = {}
    for deck in started:
        if not closed(run_dir / f"{prefix}{deck}.log"):
            unfinished.append(deck)
            lines.append(f"deck {deck}: not finished")
        elif (kept / f"{deck}.lyrdb").is_file():
            found = markers(kept / f"{deck}.lyrdb") or {}
            for rule, number in found.items():
                counted[rule] = counted.get(rule, 0) + number
            lines.append(f"deck {deck}: finished, {described(found)}")
        else:
            unkept.append(deck)
    if unkept and merged is not None:
        rest = {rule: number - counted.get(rule, 0) for rule, number in merged.items() if number > counted.get(rule, 0)}
        lines.append(f"decks {', '.join(unkept)}: finished, together {described(rest)}")
        for rule, number in rest.items():
            counted[rule] = counted.get(rule, 0) + number
    elif unkept:
        unfinished += unkept
        lines += [f"deck {deck}: finished, but its report is lost" for deck in unkept]
    total = sum(counted.values())

    if timed_out:
        lines.append(f"result: not finished, stopped at the time limit after {elapsed:.0f} s; "
                     f"{len(started)} decks had started, {len(unfinished)} of them unfinished")
        status = 2
    elif code not in (0, 1) or unfinished or not started:
        lines.append(f"result: not finished, the kit's script ended with {code} after {elapsed:.0f} s "
                     f"and {len(unfinished)} decks are unfinished")
        status = 2
    elif merged is not None and sum(merged.values()) != total:
        lines.append(f"result: unclear, the merged report holds {sum(merged.values())} markers against "
                     f"{total} in the decks' own reports")
        status = 2
    elif total:
        lines.append(f"result: every deck finished, {total} markers in {elapsed:.0f} s")
        status = 1
    else:
        lines.append(f"result: every deck finished without a marker in {elapsed:.0f} s")
        status = 0
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
