#!/usr/bin/env python3
"""SRAM enable counts per macro in the testbench's runs, against the idle and one-bank-read targets."""

import argparse
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import bench_runs
from bench_runs import ROOT, CheckError

MONITORS = ["tb/checks/ist_sram_census_pkg.sv", "tb/checks/ist_sram_monitor.sv", "tb/checks/ist_sram_binds.sv"]
DEFAULT_RUNS = ["idle", "quarter_rate", "full_load"]
BANK_KIND = "512x64"
BANKS = 8


class Macro:
    def __init__(self, index, kind, path):
        self.index = index
        self.kind = kind
        self.name = short_name(path)
        self.enabled = 0
        self.reads = 0
        self.writes = 0
        self.window_enabled = 0
        self.window_enable_ps = 0


def short_name(path):
    """Instance path below the design top, without the monitor."""
    parts = path.split(".")
    if "dut" in parts:
        parts = parts[parts.index("dut") + 1:]
    if parts and parts[-1] == "u_census":
        parts = parts[:-1]
    if parts and parts[-1] == "u_macro":
        parts = parts[:-1]
    return ".".join(parts)


def patched_copy(patch, folder):
    """Applies a patch to a copy of the RTL file that it names; returns {design.json name: copy}."""
    target = None
    for line in Path(patch).read_text().splitlines():
        if line.startswith("+++ "):
            target = line[4:].split()[0]
            break
    if target is None or target not in bench_runs.design()["files"]:
        raise CheckError(f"{patch} names no RTL file of design.json")
    copy = Path(folder) / "patched" / Path(target).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    shutil.copy(ROOT / target, copy)
    result = subprocess.run(["patch", "--quiet", "--no-backup-if-mismatch", str(copy), str(Path(patch).resolve())],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"{patch} does not apply to {target}: {result.stdout}{result.stderr}")
    return {target: copy}


def read_trace(path, window):
    """Macros and per-cycle bank reads from a run's trace; window is (from_ps, to_ps) or None."""
    macros = {}
    bank_reads = Counter()
    level = defaultdict(int)
    level_since = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "macro":
            macros[int(words[1])] = Macro(int(words[1]), words[2], words[3])
            continue
        time_ps = int(words[1])
        macro = macros[int(words[2])]
        if words[0] == "E":
            men, ren, wen = words[3]
            macro.enabled += 1
            macro.reads += ren != "0"
            macro.writes += wen != "0"
            if window and window[0] <= time_ps <= window[1]:
                macro.window_enabled += 1
            if ren != "0" and macro.kind == BANK_KIND:
                bank_reads[time_ps] += 1
        elif words[0] == "M":
            high = words[3] != "0"
            if window and level[macro.index] and macro.index in level_since:
                macro.window_enable_ps += overlap(level_since[macro.index], time_ps, window)
            level[macro.index] = high
            level_since[macro.index] = time_ps
    if window:
        for index, high in level.items():
            if high:
                macros[index].window_enable_ps += overlap(level_since[index], window[1], window)
    return macros, bank_reads


def overlap(start, end, window):
    return max(0, min(end, window[1]) - max(start, window[0]))


def monitor_totals(output):
    totals = {}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 8 and words[0] == "SRAM":
            totals[int(words[1])] = (int(words[3]), int(words[5]), int(words[7]))
    return totals


def report_run(name, output, seconds, trace):
    """Prints one run's table and returns its failures."""
    failures = []
    figures = bench_runs.figures(output)
    verdict = bench_runs.verdict(output)
    start = figures.get(f"{name}_start_ns")
    end = figures.get(f"{name}_end_ns")
    window = (int(start * 1000), int(end * 1000)) if start is not None and end is not None else None
    if not Path(trace).is_file():
        return [f"{name}: the monitors wrote no trace"]
    macros, bank_reads = read_trace(trace, window)

    window_text = f", window {start:.0f} to {end:.0f} ns" if window else ", no window"
    print(f"run {name}: bench {verdict}, {seconds:.1f} s{window_text}")
    print(f"  {'macro':<28} {'kind':<7} {'enabled':>8} {'reads':>7} {'writes':>7} {'in window':>10}")
    for macro in sorted(macros.values(), key=lambda item: item.name):
        in_window = str(macro.window_enabled) if window else "-"
        print(f"  {macro.name:<28} {macro.kind:<7} {macro.enabled:>8} {macro.reads:>7} {macro.writes:>7} {in_window:>10}")
    most = max(bank_reads.values(), default=0)
    print(f"  most bank reads in one cycle: {most}")

    if verdict != "PASS":
        failures.append(f"{name}: the bench run ended with {verdict}, so its counts are not those of a good run")
    banks = [macro for macro in macros.values() if macro.kind == BANK_KIND]
    if len(banks) != BANKS:
        failures.append(f"{name}: {len(banks)} pattern banks monitored, {BANKS} expected")
    totals = monitor_totals(output)
    for macro in macros.values():
        if totals.get(macro.index) != (macro.enabled, macro.reads, macro.writes):
            failures.append(f"{name}: trace and monitor disagree on {macro.name}")
    if most > 1:
        first = min(time for time, count in bank_reads.items() if count == most)
        failures.append(f"{name}: {most} pattern banks read in one cycle, first at {first / 1000:.3f} ns")
    if name == "idle":
        if window is None:
            failures.append("idle: the run printed no FIGURE idle_start_ns and idle_end_ns")
        for macro in macros.values():
            if macro.window_enabled or macro.window_enable_ps:
                failures.append(f"idle: {macro.name} enabled in the idle window "
                                f"({macro.window_enabled} clocked cycles, A_MEN high {macro.window_enable_ps / 1000:.1f} ns)")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", nargs="+", default=DEFAULT_RUNS, help="bench tests, as in +test=NAME")
    parser.add_argument("--patch", help="patch to one RTL file, applied to a copy for this check only")
    parser.add_argument("--bench-files", nargs="+", help="bench sources in place of design.json's")
    parser.add_argument("--sources", help="source tree with its own design.json and tb/checks; default the repository")
    parser.add_argument("--design", help="design description whose clk_core period the bench runs at; default the sources'")
    parser.add_argument("--build", default="build/checks/enable_counts", help="build folder")
    parser.add_argument("--threads", type=int, default=4, help="compile jobs")
    args = parser.parse_args()
    bench_runs.use_sources(args.sources)
    bench_runs.use_design(args.design)

    folder = ROOT / args.build
    try:
        replace = patched_copy(args.patch, folder) if args.patch else {}
        monitors = [bench_runs.source(name) for name in MONITORS]
        sources = bench_runs.rtl_files(replace) + bench_runs.kit_models() + monitors + bench_runs.bench_files(args.bench_files)
        top = bench_runs.design()["bench"]["top"]
        executable, build_seconds = bench_runs.verilator_build(folder, top, sources, args.threads)
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    print(f"bench built with the SRAM monitors in {build_seconds:.0f} s"
          + (f", with {args.patch} applied" if args.patch else ""))

    failures = []
    for name in args.runs:
        trace = folder / f"{name}.trace"
        trace.unlink(missing_ok=True)
        output, seconds = bench_runs.run(executable, f"+test={name} +sram_trace={trace}", folder / f"{name}.log",
                                         bench_runs.core_period())
        failures += report_run(name, output, seconds, trace)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("enable counts met: no SRAM enabled in idle, at most one pattern bank read per cycle")


if __name__ == "__main__":
    main()
