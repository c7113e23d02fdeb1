#!/usr/bin/env python3
"""Pins of the twelve SRAM macros and their clock gate enables against clk_core edges, in the bench runs with core resets."""

import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

import bench_runs
from bench_runs import ROOT, CheckError

MONITORS = ["tb/checks/ist_macro_pin_monitor.sv", "tb/checks/ist_macro_pin_binds.sv"]
DEFAULT_RUNS = ["core_reset_load", "core_reset", "fail_log"]
MACROS = 12
SUMMARY = re.compile(r"^MACRO PINS (\S+) (\S+): changes at (\d+) clk_core edges, (\d+) off an edge, (\d+) in test mode")
STRAY = re.compile(r"^MACRO PINS FAIL (\S+): (.*)$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
MACRO_CELL = re.compile(r"^\s*RM_IHPSG13_\w+\s+\w+\s*\(", re.M)
BIND = re.compile(r"^\s*bind\s+(\w+)\s+ist_macro_pin_monitor\b", re.M)


def short_name(path):
    """Instance path below the design top, without the monitor."""
    parts = path.split(".")
    if "dut" in parts:
        parts = parts[parts.index("dut") + 1:]
    if parts and parts[-1] == "u_pins":
        parts = parts[:-1]
    return ".".join(parts)


def rtl_sources(tree):
    """{design.json name: file}, from the repository or from another tree, with that tree's file list if it has one."""
    folder = Path(tree).resolve() if tree else ROOT
    listing = folder / "design.json"
    names = json.loads(listing.read_text())["files"] if listing.is_file() else bench_runs.design()["files"]
    files = {}
    for name in names:
        path = folder / name
        if not path.is_file():
            raise CheckError(f"{name} missing from {folder}")
        files[name] = path
    return files


def patched_copies(patch, files, folder):
    """Applies a patch to copies of the RTL files that it names."""
    targets = [line[4:].split()[0] for line in Path(patch).read_text().splitlines() if line.startswith("+++ ")]
    if not targets or any(target not in files for target in targets):
        raise CheckError(f"{patch} names a file that is not RTL of design.json")
    copies = Path(folder) / "patched"
    shutil.rmtree(copies, ignore_errors=True)
    for target in targets:
        (copies / target).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(files[target], copies / target)
    result = subprocess.run(["patch", "--quiet", "--no-backup-if-mismatch", "-p0", "-d", str(copies),
                             "-i", str(Path(patch).resolve())], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply: {result.stdout}{result.stderr}")
    return {**files, **{target: copies / target for target in targets}}


def unbound_wrappers(files):
    """Modules that hold a macro cell but have no pin monitor bound into them."""
    bound = set(BIND.findall((ROOT / MONITORS[1]).read_text()))
    wrappers = []
    for path in files.values():
        text = path.read_text()
        modules = list(MODULE.finditer(text))
        for index, module in enumerate(modules):
            end = modules[index + 1].start() if index + 1 < len(modules) else len(text)
            if MACRO_CELL.search(text, module.end(), end):
                wrappers.append(module.group(1))
    return sorted(set(wrappers) - bound), sorted(set(wrappers))


def judge_run(name, output, seconds, exit_code):
    """Prints one run's table and returns its failures."""
    failures = []
    verdict = bench_runs.verdict(output)
    macros = []
    strays = []
    for line in output.splitlines():
        match = SUMMARY.match(line)
        if match:
            macros.append((short_name(match.group(2)), match.group(1), *(int(match.group(i)) for i in (3, 4, 5))))
            continue
        match = STRAY.match(line)
        if match:
            strays.append((short_name(match.group(1)), match.group(2)))

    print(f"run {name}: bench {verdict}, {seconds:.1f} s")
    print(f"  {'macro':<28} {'kind':<7} {'edges with a change':>20} {'changes off an edge':>20} {'in test mode':>13}")
    for macro, kind, edges, stray, test_mode in sorted(macros):
        print(f"  {macro:<28} {kind:<7} {edges:>20} {stray:>20} {test_mode:>13}")

    if f"unknown test {name}" in output:
        failures.append(f"{name}: the bench has no run of that name")
    elif verdict != "PASS":
        failures.append(f"{name}: the bench run ended with {verdict}")
    if exit_code != 0:
        failures.append(f"{name}: the simulator exited with {exit_code}")
    if len(macros) != MACROS:
        failures.append(f"{name}: {len(macros)} macros monitored, {MACROS} expected")
    for macro, kind, edges, stray, test_mode in sorted(macros):
        if edges == 0:
            failures.append(f"{name}: no pin of {macro} changed, so the run does not exercise it")
    for macro, kind, edges, stray, test_mode in sorted(macros):
        if stray:
            texts = [text for path, text in strays if path == macro]
            pins = sorted({pin for text in texts for pin in text.split(" changed at ")[0].split(", ")})
            failures.append(f"{name}: {macro}: {stray} change{'s' if stray != 1 else ''} off a clk_core edge "
                            f"({', '.join(pins)}), the last: {texts[-1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="four-state simulator command with {top}, {files} and {plusargs}")
    parser.add_argument("--runs", nargs="+", default=DEFAULT_RUNS, help="bench tests, as in +test=NAME")
    parser.add_argument("--rtl-tree", help="folder whose rtl/ replaces the repository's, such as an exported commit")
    parser.add_argument("--patch", help="patch to RTL files, applied to copies for this check only")
    parser.add_argument("--bench-files", nargs="+", help="bench sources in place of design.json's")
    parser.add_argument("--build", default="build/checks/macro_pins", help="build folder")
    args = parser.parse_args()

    folder = ROOT / args.build
    folder.mkdir(parents=True, exist_ok=True)
    try:
        files = rtl_sources(args.rtl_tree)
        if args.patch:
            files = patched_copies(args.patch, files, folder)
        unbound, wrappers = unbound_wrappers(files)
        if unbound:
            raise CheckError(f"no pin monitor bound into {' '.join(unbound)}")
        sources = [str(path) for path in files.values()] + bench_runs.kit_models() \
            + [str(ROOT / name) for name in MONITORS] + [str(ROOT / name) for name in bench_runs.bench_files(args.bench_files)]
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(sources) + "\n")
    origin = f"RTL of {args.rtl_tree}" if args.rtl_tree else "RTL of the repository"
    print(f"{origin}{f' with {args.patch}' if args.patch else ''}, monitors bound into {' '.join(wrappers)}")

    failures = []
    top = bench_runs.design()["bench"]["top"]
    for name in args.runs:
        plusargs = f"+test={name} +period_ns={bench_runs.core_period()}"
        command = shlex.split(args.simulator.format(top=top, files=file_list, plusargs=plusargs))
        log = folder / f"{name}.log"
        started = time.monotonic()
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
        failures += judge_run(name, log.read_text(errors="replace"), time.monotonic() - started, result.returncode)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"macro pins met: every pin of the {MACROS} macros and every gate enable changed only at clk_core edges "
          f"in {' '.join(args.runs)}")


if __name__ == "__main__":
    main()
