#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist, against its chain description."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

import bench_runs
import flow_views
from bench_runs import ROOT, CheckError

FLOP = re.compile(r"^sg13g2_s?df")
SPARE = re.compile(r"^\\?spare_\d+_")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT_BIT = re.compile(r"^\w+\[(\d+)\]$")
PLAIN_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
HARNESS = ["tb/checks/ist_scan_pkg.sv", "tb/checks/ist_scan_reset_watch.sv", "tb/checks/ist_scan_tb.sv"]
TOP = "ist_scan_tb"


class Chain:
    def __init__(self, index, clock, length, scan_in, scan_out):
        self.index = index
        self.clock = clock
        self.length = length
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.cells = []
        self.compared = 0
        self.wrong = 0
        self.first = -1
        self.misplaced = 0
        self.moved = []


def port_bit(text, port):
    match = PORT_BIT.match(text)
    if not match or not text.startswith(port):
        raise CheckError(f"chain port {text} is not a bit of {port}")
    return int(match.group(1))


def read_chains(path):
    if not Path(path).is_file():
        raise CheckError(f"no chain description {path}")
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 6:
                raise CheckError(f"{path}:{number}: a chain line has six fields")
            chains.append(Chain(int(words[1]), words[2], int(words[3]), port_bit(words[4], "scan_in"),
                                port_bit(words[5], "scan_out")))
        elif chains and line[:1].isspace() and len(words) == 1:
            chains[-1].cells.append(re.sub(r"\\(.)", r"\1", words[0]))
        else:
            raise CheckError(f"{path}:{number}: neither a chain line nor a flop")
    if not chains:
        raise CheckError(f"{path} describes no chain")
    return chains


def read_used(path, instances):
    """Spare cells that a change wired into the logic, with the faults of the list against the netlist."""
    if not Path(path).is_file():
        raise CheckError(f"no used spare list {path}")
    used, faults = set(), []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            faults.append(f"{path}:{number}: {len(words)} fields, not group, instance, master and function")
            continue
        _, name, master, _ = words
        if not SPARE.match(name):
            faults.append(f"{name} of the used list is not a spare cell")
        elif name not in instances:
            faults.append(f"{name} of the used list is not an instance of the netlist")
        elif instances[name] != master:
            faults.append(f"{name} is a {instances[name]} in the netlist and a {master} in the used list")
        else:
            used.add(name)
    return used, faults


def check_description(chains, instances, used=()):
    """Faults of the description against the netlist, each as a line."""
    faults = []
    seen = {}
    for chain in chains:
        if chain.length != len(chain.cells):
            faults.append(f"chain {chain.index}: length {chain.length}, but {len(chain.cells)} flops listed")
        for cell in chain.cells:
            if cell not in instances:
                faults.append(f"chain {chain.index}: {cell} is not an instance of the netlist")
            elif not FLOP.match(instances[cell]):
                faults.append(f"chain {chain.index}: {cell} is a {instances[cell]}, not a flop")
            if cell in seen:
                faults.append(f"{cell} is on chains {seen[cell]} and {chain.index}")
            seen[cell] = chain.index
    for port in ("scan_in", "scan_out"):
        bits = [getattr(chain, port) for chain in chains]
        if len(set(bits)) != len(bits):
            faults.append(f"two chains share a {port} bit")
    # Spare flops stay off the chains until a metal-only change takes them into the logic.
    missing = [name for name, master in instances.items()
               if FLOP.match(master) and name not in seen and (not SPARE.match(name) or name in used)]
    if missing:
        faults.append(f"{len(missing)} flops on no chain, first {missing[0]}")
    spares = [name for name in seen if SPARE.match(name) and name not in used]
    if spares:
        faults.append(f"{len(spares)} spare flops on a chain, first {spares[0]}")
    return faults


def reference(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def write_layout(path, chains, masters):
    """Chain sizes, the probes of every cell and the clear watches, for the harness."""
    longest = max(chain.length for chain in chains)
    lines = ["// Written by scripts/scan_shift.py from the chain description", "package ist_scan_layout_pkg;", "", "  timeunit 1ns;", "  timeprecision 1ps;", "",
             f"  localparam int CHAINS = {len(chains)};",
             f"  localparam int MAX_LENGTH = {longest};",
             f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain.length) for chain in chains)}}};",
             f"  localparam int SCAN_IN_BIT [CHAINS] = '{{{', '.join(str(chain.scan_in) for chain in chains)}}};",
             f"  localparam int SCAN_OUT_BIT [CHAINS] = '{{{', '.join(str(chain.scan_out) for chain in chains)}}};",
             "", "endpackage", "", "module ist_scan_cells;", "", "  timeunit 1ns;", "  timeprecision 1ps;", "", "  import ist_scan_layout_pkg::*;", "",
             "  logic values [CHAINS][MAX_LENGTH];", "", "  task automatic sample();"]
    for position, chain in enumerate(chains):
        for cell_index, cell in enumerate(chain.cells):
            lines.append(f"    values[{position}][{cell_index}] = {TOP}.dut.{reference(cell)}.Q;")
    lines += ["  endtask", "", "endmodule", ""]
    for master in sorted(masters):
        lines.append(f"bind {master} ist_scan_reset_watch u_reset_watch (.RESET_B(RESET_B));")
    Path(path).write_text("\n".join(lines) + "\n")


def read_results(output, chains):
    cleared = None
    done = False
    for line in output.splitlines():
        words = line.split()
        if words[:2] == ["SCAN", "CHAIN"]:
            chain = chains[int(words[2])]
            chain.compared = int(words[6])
            chain.wrong = int(words[8])
            chain.first = int(words[10])
            chain.misplaced = int(words[12])
        elif words[:2] == ["SCAN", "CELL"]:
            chains[int(words[2])].moved.append((int(words[3]), int(words[5])))
        elif words[:2] == ["SCAN", "CLEARED"]:
            cleared = (int(words[2]), words[3] if len(words) > 3 else "")
        elif words[:2] == ["SCAN", "DONE"]:
            done = True
    return cleared, done


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="flat netlist; default the one of the flow's latest layout")
    parser.add_argument("--chains", help="chain description; default the flow's scan_chains.txt")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {top}, {files} (a file list) and {plusargs}")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random shift data")
    parser.add_argument("--sources", help="source tree with its own design.json and tb/checks; default the repository")
    parser.add_argument("--build", default="build/checks/scan_shift", help="build folder")
    parser.add_argument("--used", help="spare cells that a change wired into the logic, whose flops must be on the chains")
    args = parser.parse_args()
    bench_runs.use_sources(args.sources)

    folder = ROOT / args.build
    folder.mkdir(parents=True, exist_ok=True)
    try:
        if args.netlist:
            netlist = Path(args.netlist)
            if not netlist.is_file():
                raise CheckError(f"no netlist {netlist}")
            source = flow_views.shown(netlist)
        else:
            layout = flow_views.latest_layout()
            netlist = flow_views.write_netlist(layout, folder / "netlist.v")
            source = f"{flow_views.shown(layout)} (netlist written from it)"
        chains = read_chains(args.chains or flow_views.RESULTS / "scan_chains.txt")
        instances = {name.lstrip("\\"): master for master, name in INSTANCE.findall(netlist.read_text())}
        used, faults = read_used(args.used, instances) if args.used else (set(), [])
        faults += check_description(chains, instances, used)
        masters = {master for master in instances.values() if FLOP.match(master)}
        write_layout(folder / "ist_scan_layout.sv", chains, masters)
        files = [str(folder / "ist_scan_layout.sv")] + bench_runs.kit_models() + [str(netlist.absolute())]
        files += [str(ROOT / bench_runs.source(name)) for name in HARNESS]
        file_list = folder / "files.f"
        file_list.write_text("\n".join(files) + "\n")
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    flops = sum(len(chain.cells) for chain in chains)
    print(f"{source}: {len(chains)} chains, {flops} flops, seed {args.seed}")
    if args.used:
        on_chains = {cell: chain.index for chain in chains for cell in chain.cells if cell in used}
        print(f"used spares: {len(used)}, of which {len(on_chains)} flops on the chains"
              + (f" ({', '.join(f'{cell} on {index}' for cell, index in sorted(on_chains.items()))})" if on_chains else ""))
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}")
        print("FAIL the chain description does not match the netlist, so nothing was simulated")
        sys.exit(1)
    command = shlex.split(args.simulator.format(top=TOP, files=file_list, plusargs=f"+seed={args.seed}"))
    log = folder / "simulation.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - started
    output = log.read_text()
    cleared, done = read_results(output, chains)

    print(f"{'chain':>5}  {'clock':<10} {'length':>6} {'bits at scan_out':>16} {'wrong':>6} {'cells out of place':>18}")
    for chain in chains:
        print(f"{chain.index:>5}  {chain.clock:<10} {chain.length:>6} {chain.compared:>16} {chain.wrong:>6} {chain.misplaced:>18}")
    if cleared is not None:
        print(f"flops cleared while shifting: {cleared[0]}")
    print(f"simulation {seconds:.0f} s, log {flow_views.shown(log)}")

    if result.returncode != 0:
        faults.append(f"the simulator exited with {result.returncode}")
    if not done or cleared is None:
        faults.append("the harness did not finish")
    for chain in chains:
        if done and chain.compared == 0:
            faults.append(f"chain {chain.index}: nothing compared")
        if chain.wrong:
            faults.append(f"chain {chain.index}: {chain.wrong} of {chain.compared} bits wrong at scan_out[{chain.scan_out}], "
                          f"first after edge {chain.first}")
        for cell, held in chain.moved:
            place = f"the bit of position {held}" if held >= 0 else "no shifted bit"
            faults.append(f"chain {chain.index}: position {cell} ({chain.cells[cell]}) holds {place}")
        if chain.misplaced > len(chain.moved):
            faults.append(f"chain {chain.index}: {chain.misplaced} cells out of place in all")
    if cleared and cleared[0]:
        faults.append(f"{cleared[0]} flops cleared while shifting, first {cleared[1]}")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print("scan shift passed: every chain delivers its data after exactly its length, no domain reset")


if __name__ == "__main__":
    main()
