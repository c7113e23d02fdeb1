#!/usr/bin/env python3
"""Standard-cell power of the idle and quarter-rate runs against full load, from gate-level activity."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import bench_runs
import flow_views
import gating_share
import power_table
from bench_runs import ROOT, CheckError

RUNS = ["full_load", "idle", "quarter_rate"]
TARGETS = {"idle": 0.15, "quarter_rate": 0.40}
CELL_GROUPS = ["Sequential", "Combinational", "Clock"]
DUMP = ["tb/checks/ist_activity_dump.sv", "tb/checks/ist_activity_bind.sv"]
SCOPE = ["ist_tb", "dut"]
REPORT_SCRIPT = "scripts/power_report.tcl"
VECTOR = re.compile(r"^\[(\d+):(\d+)\]$")
SRAM_PINS = ["A_CLK", "A_MEN", "A_REN", "A_WEN"]
READ_WHEN = "A_MEN&!A_WEN&A_REN"
WRITE_WHEN = "A_MEN&A_WEN&!A_REN"
BANK = re.compile(r"^u_fetch\.u_bank\d+\.")


class Signal:
    def __init__(self, code, width, name, msb, lsb):
        self.code = code
        self.width = width
        self.name = name
        self.msb = msb
        self.lsb = lsb
        self.bits = {}


# ---------------------------------------------------------------- activity

def package_files():
    """RTL files of design.json that hold only packages, which the bench imports."""
    files = []
    for name in bench_runs.design()["files"]:
        text = (ROOT / name).read_text()
        if re.search(r"^\s*package\b", text, re.M) and not re.search(r"^\s*module\b", text, re.M):
            files.append(str(ROOT / name))
    return files


def simulate(simulator, file_list, run, folder):
    """One bench run on the netlist with every net of the design dumped; returns (log text, seconds, raw VCD)."""
    vcd = folder / f"{run}.raw.vcd"
    plusargs = f"+test={run} +period_ns={bench_runs.core_period()} +activity_vcd={vcd} +activity_from_ns=0"
    command = shlex.split(simulator.format(top=bench_runs.design()["bench"]["top"], files=file_list, plusargs=plusargs))
    log = folder / f"{run}.log"
    started = time.monotonic()
    with open(log, "w") as handle:
        subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return log.read_text(), time.monotonic() - started, vcd


def connections(netlist):
    """Instance pins on each net of a flat netlist, with assigned aliases joined."""
    instances, aliases = gating_share.read_netlist(netlist)
    pins = defaultdict(list)
    for name, _, ports in instances:
        for pin, net in ports.items():
            if net:
                pins[net].append((name, pin))
    for left, right in aliases:
        if left and right:
            pins[left] += pins[right]
            pins[right] = pins[left]
    return pins, instances, aliases


def code_source(taken):
    """New VCD identifiers, none of them among the simulator's."""
    number = 0
    while True:
        text = ""
        value = number
        while True:
            text = chr(33 + value % 94) + text
            value //= 94
            if value == 0:
                break
        number += 1
        if text not in taken:
            yield text


def window_vcd(raw, target, window_ps, pins, macros):
    """Cuts a whole-run VCD to a window and adds a variable for every instance pin on each dumped net.

    Returns the reads, writes and enabled cycles of each SRAM macro in the window, counted at its clock, and the
    most pattern banks read at one clock edge."""
    signals = {}
    header = []
    depth = []
    with open(raw) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                header.append(line.strip() if words[-1] == "$end" else f"{line.strip()} {next(source).strip()}")
            elif words[0] == "$scope":
                depth.append(words[2])
            elif words[0] == "$upscope":
                depth.pop()
            elif words[0] == "$var" and depth == SCOPE:
                name = words[4].lstrip("\\")
                match = VECTOR.match(words[5]) if len(words) > 6 else None
                msb, lsb = (int(match.group(1)), int(match.group(2))) if match else (0, 0)
                signals.setdefault(words[3], []).append(Signal(words[3], int(words[2]), name, msb, lsb))
            elif words[0] == "$enddefinitions":
                break

        # Pin variables share the code of their net, or get one per bit of a vector
        codes = code_source(signals)
        by_instance = defaultdict(list)
        bit_codes = {}
        for code, group in signals.items():
            for signal in group:
                if signal.width == 1:
                    for instance, pin in pins.get(signal.name, []):
                        by_instance[instance].append((pin, code))
                    continue
                step = -1 if signal.msb >= signal.lsb else 1
                for offset, index in enumerate(range(signal.msb, signal.lsb + step, step)):
                    attached = pins.get(f"{signal.name}[{index}]", [])
                    if attached:
                        bit_code = next(codes)
                        signal.bits[offset] = bit_code
                        bit_codes[bit_code] = "x"
                        for instance, pin in attached:
                            by_instance[instance].append((pin, bit_code))

        # Enables as they stood before the clock edge, which changes them in the same time step
        clocks = {}
        watched = set()
        accesses = {}
        for instance in macros:
            member = dict(by_instance.get(instance, []))
            if all(pin in member for pin in SRAM_PINS):
                clocks.setdefault(member["A_CLK"], []).append((instance, member))
                watched.update(member[pin] for pin in SRAM_PINS)
                accesses[instance] = [0, 0, 0]
        before = {}
        bank_reads = Counter()

        values = {code: "x" for code in signals}
        start_ps, end_ps = window_ps
        started = False
        time_ps = 0
        with open(target, "w") as out:
            out.write("\n".join(header) + "\n")
            out.write("$scope module ist_tb $end\n$scope module dut $end\n")
            for code, group in signals.items():
                for signal in group:
                    suffix = f" [{signal.msb}:{signal.lsb}]" if signal.width > 1 else ""
                    out.write(f"$var wire {signal.width} {code} {signal.name}{suffix} $end\n")
            for instance, members in by_instance.items():
                out.write(f"$scope module {instance} $end\n")
                for pin, code in members:
                    out.write(f"$var wire 1 {code} {pin} $end\n")
                out.write("$upscope $end\n")
            out.write("$upscope $end\n$upscope $end\n$enddefinitions $end\n")

            def change(code, value, write):
                values[code] = value
                if write:
                    out.write(f"b{value} {code}\n" if len(value) > 1 or signals[code][0].width > 1 else f"{value}{code}\n")
                for signal in signals[code]:
                    if signal.bits:
                        padded = value.rjust(signal.width, value[0] if value[0] in "xz" else "0")
                        for offset, bit_code in signal.bits.items():
                            if bit_codes[bit_code] != padded[offset]:
                                bit_codes[bit_code] = padded[offset]
                                if write:
                                    out.write(f"{padded[offset]}{bit_code}\n")

            def dump_all():
                out.write(f"#{start_ps}\n$dumpvars\n")
                for code, value in values.items():
                    out.write(f"b{value} {code}\n" if signals[code][0].width > 1 else f"{value}{code}\n")
                for bit_code, value in bit_codes.items():
                    out.write(f"{value}{bit_code}\n")
                out.write("$end\n")

            for line in source:
                words = line.split()
                if not words or words[0].startswith("$"):
                    continue
                if words[0][0] == "#":
                    before = {code: values[code] for code in watched}
                    time_ps = int(words[0][1:])
                    if time_ps > start_ps and not started:
                        dump_all()
                        started = True
                    if time_ps > end_ps:
                        break
                    if started:
                        out.write(f"#{time_ps}\n")
                    continue
                token = words[0]
                if token[0] in "bB":
                    code, value = words[1], token[1:].lower()
                elif token[0] in "rR":
                    continue
                else:
                    code, value = token[1:], token[0].lower()
                if code in values:
                    if started and value == "1" and code in clocks and before.get(code) == "0":
                        for instance, member in clocks[code]:
                            if before[member["A_MEN"]] == "1":
                                accesses[instance][0] += before[member["A_REN"]] == "1"
                                accesses[instance][1] += before[member["A_WEN"]] == "1"
                                accesses[instance][2] += 1
                                if BANK.match(instance) and before[member["A_REN"]] == "1":
                                    bank_reads[time_ps] += 1
                    change(code, value, started)
            if not started:
                dump_all()
            out.write(f"#{end_ps}\n")
    return accesses, max(bank_reads.values(), default=0)


# ---------------------------------------------------------------- power

def sram_energies():
    """Read and write energy at the clock (pJ) and leakage (nW) of each macro, from its typical Liberty."""
    energies = {}
    for liberty in flow_views.typical_liberty():
        text = Path(liberty).read_text()
        cell = re.search(r"\bcell\s*\(\s*\"?(RM_\w+)", text)
        clock = re.search(r"pin\s*\(\s*A_CLK\s*\)(.*?)\n\s*pin\s*\(", text, re.S)
        if not cell or not clock:
            continue
        found = {}
        for when, energy in re.findall(r'when\s*:\s*"([^"]+)"\s*;.*?rise_power\s*\(\s*"?scalar"?\s*\)\s*\{\s*values\s*\(\s*"?([\d.]+)', clock.group(1), re.S):
            found[when.replace(" ", "")] = float(energy)
        leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.M)
        if READ_WHEN not in found or WRITE_WHEN not in found or not leakage:
            raise CheckError(f"{liberty}: no read or write energy at A_CLK, or no leakage")
        energies[cell.group(1)] = (found[READ_WHEN], found[WRITE_WHEN], float(leakage.group(1)))
    return energies


def sram_power(accesses, masters, energies, window_ns):
    """Macro power in W from access counts, per-access energy and leakage."""
    total = 0.0
    for instance, (reads, writes, _) in accesses.items():
        read, write, leakage = energies[masters[instance]]
        total += (reads * read + writes * write) * 1e-12 / (window_ns * 1e-9) + leakage * 1e-9
    return total


def report_power(layout, spef, vcd, log, extract_to=None, instances=None):
    """Power groups and the annotated share of pins; with extract_to, only extracts parasitics into that SPEF.

    With instances, the power of every instance goes to that file too."""
    env = dict(os.environ)
    env.update({
        "POWER_RC_RULES": str(flow_views.typical_rc_rules()) if extract_to else "",
        "POWER_SPEF_OUT": str(Path(extract_to).absolute()) if extract_to else "",
        "POWER_TECH_LEF": str(flow_views.tech_lef()),
        "POWER_CELL_LEFS": " ".join(str(path) for path in flow_views.cell_lefs()),
        "POWER_LIBERTY": " ".join(str(path) for path in flow_views.typical_liberty()),
        "POWER_DEF": str(Path(layout).absolute()),
        "POWER_SPEF": str(spef) if spef else "",
        "POWER_WIRE_RC": str(flow_views.wire_rc()),
        "POWER_SCOPE": "/".join(SCOPE),
        "POWER_VCD": str(Path(vcd).absolute()) if vcd else "",
        "POWER_INSTANCES": str(Path(instances).absolute()) if instances else "",
    })
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", REPORT_SCRIPT], cwd=ROOT, env=env,
                                stdout=handle, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    if extract_to:
        if result.returncode != 0 or not Path(extract_to).is_file():
            raise CheckError(f"OpenROAD extracted no parasitics, see {flow_views.shown(log)}")
        return None
    groups = {}
    counts = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in CELL_GROUPS + ["Macro", "Pad", "Total"]:
            groups[words[0]] = float(words[4])
        elif len(words) == 2 and words[0] in ("vcd", "unannotated") and words[1].isdigit():
            counts[words[0]] = int(words[1])
    annotated = counts.get("vcd", 0) / max(1, counts.get("vcd", 0) + counts.get("unannotated", 0))
    if result.returncode != 0 or "Total" not in groups:
        raise CheckError(f"OpenROAD gave no power report, see {flow_views.shown(log)}")
    return groups, annotated


def free_running(instances, aliases):
    """Flops on an ungated clock, counted by module."""
    trace = gating_share.ClockTrace(instances, aliases)
    free = Counter()
    flops = 0
    for name, master, pins in instances:
        if gating_share.FLOP.match(master):
            flops += 1
            if not trace.gated(pins.get("CLK")):
                free[gating_share.module_of(name)] += 1
    return free, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", help="layout; default the flow's latest")
    parser.add_argument("--spef", help="parasitics; default the final layout's typical SPEF, else extracted from a routed layout, else estimated")
    parser.add_argument("--simulator", required=True, help="simulator command with {top}, {files} and {plusargs}")
    parser.add_argument("--vcd", nargs="+", default=[], metavar="RUN=FILE",
                        help="a windowed activity file in place of a run's simulation")
    parser.add_argument("--reuse", action="store_true", help="take windowed activity of an earlier call where present")
    parser.add_argument("--bench-files", nargs="+", help="bench sources in place of design.json's")
    parser.add_argument("--sources", help="source tree with its own design.json and tb/checks; default the repository")
    parser.add_argument("--design", help="design description whose clk_core period the bench runs at; default the sources'")
    parser.add_argument("--build", default="build/checks/power_ratio", help="build folder")
    parser.add_argument("--threads", type=int, default=4, help="parallel power sessions")
    args = parser.parse_args()
    bench_runs.use_sources(args.sources)
    bench_runs.use_design(args.design)

    folder = ROOT / args.build
    folder.mkdir(parents=True, exist_ok=True)
    given = dict(item.split("=", 1) for item in args.vcd)
    failures = []
    try:
        layout = Path(args.layout) if args.layout else flow_views.latest_layout()
        spef = Path(args.spef) if args.spef else flow_views.typical_spef(layout)
        netlist = flow_views.write_netlist(layout, folder / "netlist.v")
        pins, instances, aliases = connections(netlist)
        masters = {name: master for name, master, _ in instances if master.startswith("RM_")}
        energies = sram_energies()
        files = package_files() + bench_runs.kit_models() + [str(netlist.absolute())]
        files += [str(ROOT / bench_runs.source(name)) for name in DUMP]
        files += [str(ROOT / name) for name in bench_runs.bench_files(args.bench_files)]
        file_list = folder / "files.f"
        file_list.write_text("\n".join(files) + "\n")
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)

    if spef:
        parasitics = f"from {flow_views.shown(spef)}"
    elif flow_views.routed(layout):
        spef = folder / "typical.spef"
        try:
            report_power(layout, None, None, folder / "extract.log", extract_to=spef)
        except CheckError as error:
            print(f"FAIL {error}")
            sys.exit(1)
        parasitics = "extracted from the routing with the kit's typical rules"
    else:
        parasitics = "estimated from the placement"
    print(f"layout {flow_views.shown(layout)}, parasitics {parasitics}, typical corner (1.20 V, 25 C)")

    # Gate-level runs and their windows; an earlier run is taken again only for the same layout
    stamp = [str(layout.absolute()), str(layout.stat().st_mtime_ns)]
    windows = {}
    sram = {}
    seconds = {}
    verdicts = {}
    activity = {}
    enabled = {}
    most_reads = {}
    for run in RUNS:
        windowed = folder / f"{run}.vcd"
        if run in given:
            activity[run] = Path(given[run])
            windows[run] = None
            print(f"{run}: activity taken from {given[run]}")
            continue
        record = folder / f"{run}.window"
        if args.reuse and windowed.is_file() and record.is_file() and record.read_text().split()[7:] == stamp:
            activity[run] = windowed
            start, end, verdicts[run], seconds[run], sram[run], enabled[run], most_reads[run] = record.read_text().split()[:7]
            enabled[run] = int(enabled[run])
            most_reads[run] = int(most_reads[run])
            windows[run] = (float(start), float(end))
            seconds[run] = float(seconds[run])
            sram[run] = float(sram[run])
            continue
        output, seconds[run], raw = simulate(args.simulator, file_list, run, folder)
        verdicts[run] = bench_runs.verdict(output)
        figures = bench_runs.figures(output)
        start, end = figures.get(f"{run}_start_ns"), figures.get(f"{run}_end_ns")
        if verdicts[run] != "PASS":
            failures.append(f"{run}: the gate-level run ended with {verdicts[run]}, see {flow_views.shown(folder / (run + '.log'))}")
        if start is None or end is None or not raw.is_file():
            failures.append(f"{run}: no activity window (FIGURE {run}_start_ns and {run}_end_ns) or no VCD")
            continue
        windows[run] = (start, end)
        accesses, most_reads[run] = window_vcd(raw, windowed, (int(start * 1000), int(end * 1000)), pins, masters)
        enabled[run] = sum(counts[2] for counts in accesses.values())
        raw.unlink()
        if len(accesses) != len(masters):
            failures.append(f"{run}: {len(accesses)} of {len(masters)} SRAM macros have their clock and enables in the activity")
        sram[run] = sram_power(accesses, masters, energies, end - start)
        activity[run] = windowed
        record.write_text(f"{start} {end} {verdicts[run]} {seconds[run]:.1f} {sram[run]:.6e} {enabled[run]} {most_reads[run]} "
                          f"{' '.join(stamp)}\n")

    # Power of each window, in parallel sessions
    results = {}
    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        jobs = {run: pool.submit(report_power, layout, spef, activity[run], folder / f"{run}.power.log",
                                 instances=folder / f"{run}.instances") for run in activity}
        for run, job in jobs.items():
            try:
                results[run] = job.result()
            except CheckError as error:
                failures.append(f"{run}: {error}")

    print(f"  {'run':<13} {'window (ns)':<20} {'simulation':>10} {'bench':>6} {'annotated':>9} {'cells (mW)':>11} "
          f"{'SRAM (mW)':>10} {'ratio':>7} {'target':>7}")
    print(f"  {'':<13} {'':<20} {'':>10} {'':>6} {'':>9} {'':>11} {'estimate':>10}")
    full = sum(results["full_load"][0][group] for group in CELL_GROUPS) if "full_load" in results else None
    for run in RUNS:
        if run not in results:
            continue
        groups, annotated = results[run]
        cells = sum(groups[group] for group in CELL_GROUPS)
        window = f"{windows[run][0]:.0f} to {windows[run][1]:.0f}" if windows.get(run) else "given"
        simulated = f"{seconds[run]:.0f} s" if run in seconds else "-"
        ratio = cells / full if full else None
        target = TARGETS.get(run)
        print(f"  {run:<13} {window:<20} {simulated:>10} {verdicts.get(run, '-'):>6} {100 * annotated:>8.1f}% "
              f"{1000 * cells:>11.3f} {f'{1000 * sram[run]:.3f}' if run in sram else '-':>10} "
              f"{100 * ratio if ratio is not None else 0:>6.1f}% {f'{100 * target:.0f}%' if target else '-':>7}")
        if target is not None and ratio is not None and ratio > target:
            failures.append(f"{run}: standard-cell power {100 * ratio:.1f}% of full load, above the target of {100 * target:.0f}%")
        if annotated < 0.95:
            failures.append(f"{run}: only {100 * annotated:.1f}% of the pins took activity from the simulation")
    print("  cells: sequential, combinational and clock power of the standard cells, which alone make the ratio")
    print("  SRAM: reads and writes counted at each macro's clock, times the Liberty energy of each, plus leakage (estimate)")

    # SRAM enables on the final netlist: none in idle, at most one pattern bank read at a clock edge
    for run in RUNS:
        if run not in enabled:
            continue
        print(f"  {run}: {enabled[run]} SRAM enables in the window, at most {most_reads[run]} pattern bank reads at one edge")
        if run == "idle" and enabled[run] != 0:
            failures.append(f"idle: {enabled[run]} SRAM enables in the window, none allowed")
        if most_reads[run] > 1:
            failures.append(f"{run}: {most_reads[run]} pattern banks read at one clock edge, at most one allowed")

    # Where the power goes, by kind of cell and by unit
    try:
        attribution = power_table.Attribution(netlist)
        for run in RUNS:
            if run in results:
                cells, counts = attribution.table(power_table.read_instance_power(folder / f"{run}.instances"))
                print(power_table.format_table(run, cells, counts))
    except (CheckError, OSError) as error:
        failures.append(f"power by kind and unit: {error}")

    free, flops = free_running(instances, aliases)
    print(f"free-running flops: {sum(free.values())} of {flops}")
    for module, count in sorted(free.items(), key=lambda item: (-item[1], item[0])):
        print(f"  {count:6d}  {module}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("power ratios met")


if __name__ == "__main__":
    main()
