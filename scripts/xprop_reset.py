#!/usr/bin/env python3
"""Four-state simulation from an unknown start: no control output of ist_top is unknown after reset."""

import argparse
import shlex
import subprocess
import sys
import time
from pathlib import Path

import bench_runs
import flow_views
from bench_runs import ROOT, CheckError
HARNESS = ["tb/checks/ist_xprop_tb.sv"]
TOP = "ist_xprop_tb"


def design_files(args, folder):
    """The design under test as (label, files)."""
    if args.rtl:
        return "RTL", bench_runs.rtl_files() + bench_runs.kit_models()
    if args.design:
        return args.design, [str(ROOT / args.design)] + bench_runs.kit_models()
    if args.netlist:
        if not Path(args.netlist).is_file():
            raise CheckError(f"no netlist {args.netlist}")
        return flow_views.shown(args.netlist), bench_runs.kit_models() + [str(Path(args.netlist).absolute())]
    layout = flow_views.latest_layout()
    netlist = flow_views.write_netlist(layout, folder / "netlist.v")
    return f"netlist of {flow_views.shown(layout)}", bench_runs.kit_models() + [str(netlist.absolute())]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    which = parser.add_mutually_exclusive_group()
    which.add_argument("--netlist", help="flat netlist; default the one of the flow's latest layout")
    which.add_argument("--rtl", action="store_true", help="the RTL of design.json instead of a netlist")
    which.add_argument("--design", help="another SystemVerilog file with a module ist_top")
    parser.add_argument("--simulator", required=True, help="four-state simulator command with {top}, {files} and {plusargs}")
    parser.add_argument("--sources", help="source tree with its own design.json and tb/checks; default the repository")
    parser.add_argument("--build", default="build/checks/xprop_reset", help="build folder")
    args = parser.parse_args()
    bench_runs.use_sources(args.sources)

    folder = ROOT / args.build
    folder.mkdir(parents=True, exist_ok=True)
    try:
        label, files = design_files(args, folder)
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    file_list = folder / "files.f"
    file_list.write_text("\n".join(files + [str(ROOT / bench_runs.source(name)) for name in HARNESS]) + "\n")

    command = shlex.split(args.simulator.format(top=TOP, files=file_list, plusargs=""))
    log = folder / "simulation.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started

    outputs = []
    window = None
    verdict = None
    at_start = None
    for line in log.read_text().splitlines():
        words = line.split()
        if words[:2] == ["XPROP", "OUTPUT"]:
            outputs.append((words[2], int(words[4]), int(words[6]), float(words[8])))
        elif words[:2] == ["XPROP", "START"]:
            at_start = int(words[2])
        elif words[:2] == ["XPROP", "RELEASE"]:
            window = (float(words[2]), float(words[4]))
        elif words[:1] == ["XPROP"] and words[1] in ("PASS", "FAIL"):
            verdict = words[1]

    print(f"design {label}, four states from an unknown start, simulation {seconds:.0f} s")
    if at_start is not None:
        print(f"{at_start} of {len(outputs)} control outputs unknown before the first reset")
    if window:
        print(f"resets of both domains released at {window[0]:.1f} ns, outputs sampled at both clocks to {window[1]:.1f} ns")
    print(f"  {'output':<20} {'samples':>8} {'unknown':>8} {'last unknown (ns)':>18}")
    for name, samples, unknown, last in outputs:
        last_text = f"{last:.1f}" if unknown else "-"
        print(f"  {name:<20} {samples:>8} {unknown:>8} {last_text:>18}")

    failures = []
    if result.returncode != 0:
        failures.append(f"the simulator exited with {result.returncode}, see {flow_views.shown(log)}")
    if verdict is None or len(outputs) == 0:
        failures.append("the harness did not finish")
    if at_start == 0:
        failures.append("no control output was unknown before reset, so the run did not start from X")
    for name, samples, unknown, last in outputs:
        if samples == 0:
            failures.append(f"{name}: never sampled")
        if unknown:
            failures.append(f"{name} unknown in {unknown} of {samples} samples after reset, last at {last:.1f} ns")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("no control output unknown after reset")


if __name__ == "__main__":
    main()
