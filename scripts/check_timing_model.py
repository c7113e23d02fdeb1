#!/usr/bin/env python3
"""Compares a corner's Liberty model of ist_top with flat timing of the final layout at that corner."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

# Ports whose arcs are compared: at least one of every interface, inputs and outputs
PACKET = ["pkt_in_data[0]", "pkt_in_data[63]", "pkt_in_last", "pkt_in_valid", "pkt_out_ready",
          "pkt_in_ready", "pkt_out_data[0]", "pkt_out_data[63]", "pkt_out_last", "pkt_out_valid"]
SCAN = ["scan_in[0]", "scan_in[14]", "scan_in[15]", "scan_out[0]", "scan_out[14]", "scan_out[15]", "scan_enable"]


def core_ports(core):
    return [f"ch{core}_chain_out[0]", f"ch{core}_chain_out[127]", f"ch{core}_chain_in[0]", f"ch{core}_chain_in[127]",
            f"ch{core}_scan_enable", f"ch{core}_clock_enable", f"core{core}_quiesce_ack", f"core{core}_wake",
            f"core{core}_quiesce_req", f"core{core}_isolate", f"core{core}_safe_state"]


PORTS = PACKET + [port for core in range(4) for port in core_ports(core)] + ["timebase_tick"] + SCAN

# The same plain constraints in both sessions: clocks at the ports, a fixed slew at every input, the output load
# of the specification, zero port delays, and the derates of the mode constraints. The model holds the derated
# checks of its inputs and plain clock-to-output delays, which the timer derates like any cell's.
CLOCKS = {"clk_core": 8.333, "clk_fabric": 10.0}
DERATE = 0.05
INPUT_SLEW = 0.1
OUTPUT_LOAD = 0.020


def port_clock(port):
    if port.startswith("pkt_") or port == "scan_in[15]" or port == "scan_out[15]":
        return ["clk_fabric"]
    if port == "scan_enable":
        return ["clk_core", "clk_fabric"]
    return ["clk_core"]


def module_ports(netlist):
    """Declarations of the top module's ports, from the netlist: [(direction, range, name)]."""
    ports = []
    with open(netlist) as handle:
        inside = False
        for line in handle:
            if line.startswith("module "):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif line.strip().startswith(("wire", "sg13g2", "RM_")) or line.startswith("endmodule"):
                break
    if not ports:
        raise SystemExit(f"no ports found in {netlist}")
    return ports


def wrapper(ports, cell):
    names = ", ".join(name for _, _, name in ports)
    lines = [f"module ist_top_model ({names});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {cell} u_block ({connections});", "endmodule", ""]
    return "\n".join(lines)


def constraints(ports, directions):
    lines = []
    for clock, period in CLOCKS.items():
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {clock}]")
    lines.append("set_propagated_clock [all_clocks]")
    for edge, factor in (("early", 1 - DERATE), ("late", 1 + DERATE)):
        for kind in ("cell_delay", "net_delay"):
            lines.append(f"set_timing_derate -{edge} -{kind} {factor}")
    lines.append("set_case_analysis 0 [get_ports test_mode]")
    lines.append(f"set_input_transition {INPUT_SLEW} [all_inputs]")
    lines.append(f"set_load {OUTPUT_LOAD} [all_outputs]")
    for port in ports:
        kind = "output" if directions[port] == "output" else "input"
        for clock in port_clock(port):
            lines.append(f"set_{kind}_delay 0 -clock {clock} -add_delay [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


# Prints, for each port, the worst setup and hold slack of its paths to or from each clock
MEASURE = r"""
proc slack_of {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return none }
    format %.4f [get_property [lindex $paths 0] slack]
}
foreach port $::check_ports {
    set object [get_ports $port]
    set direction [get_property $object direction]
    foreach clock [dict get $::check_clocks $port] {
        if {$direction eq "input"} {
            set setup [slack_of -from $object -to [get_clocks $clock] -path_delay max]
            set hold [slack_of -from $object -to [get_clocks $clock] -path_delay min]
        } else {
            set setup [slack_of -from [get_clocks $clock] -to $object -path_delay max]
            set hold [slack_of -from [get_clocks $clock] -to $object -path_delay min]
        }
        puts "ARC $port $clock $setup $hold"
    }
}
"""


def tcl_list(items):
    return " ".join("{" + item + "}" for item in items)


def session(tool, script, log, threads):
    if shutil.which(tool) is None:
        raise SystemExit(f"{tool} is not on PATH")
    with open(log, "w") as handle:
        result = subprocess.run([tool, "-no_init", "-threads", str(threads), "-exit", str(script)], stdout=handle, stderr=subprocess.STDOUT)
    text = Path(log).read_text()
    arcs = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 5 and words[0] == "ARC":
            arcs[(words[1], words[2])] = (words[3], words[4])
    if result.returncode != 0 or not arcs:
        raise SystemExit(f"{tool} session failed (exit {result.returncode}), see {log}")
    return arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--model", required=True, help="Liberty model of the block")
    parser.add_argument("--libs", nargs="+", required=True, help="the corner's kit Liberty files")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--spef", required=True, help="the corner's parasitics")
    parser.add_argument("--netlist", required=True, help="netlist of the block, for its port list")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--optimism", type=float, default=0.010,
                        help="ns by which the model's slack may exceed the flat slack")
    parser.add_argument("--pessimism", type=float, default=0.050,
                        help="ns by which the model's slack may fall short of the flat slack")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    ports = module_ports(args.netlist)
    directions = {}
    for direction, width, name in ports:
        if width:
            high, low = (int(value) for value in width.strip("[]").split(":"))
            for index in range(min(high, low), max(high, low) + 1):
                directions[f"{name}[{index}]"] = direction
        else:
            directions[name] = direction
    missing = [port for port in PORTS if port not in directions]
    if missing:
        raise SystemExit(f"ports not in {args.netlist}: {' '.join(missing)}")
    (work / "check.sdc").write_text(constraints(PORTS, directions))
    clocks = " ".join(f"{{{port}}} {{{' '.join(port_clock(port))}}}" for port in PORTS)
    header = f"set ::check_ports [list {tcl_list(PORTS)}]\nset ::check_clocks [dict create {clocks}]\n"

    # Flat: the final layout with the kit's cells and the corner's parasitics
    flat = [header]
    flat += [f"read_lef {lef}" for lef in args.lefs]
    flat += [f"read_liberty {lib}" for lib in args.libs]
    flat += [f"read_def {Path(args.layout).resolve()}",
             f"read_spef {Path(args.spef).resolve()}",
             f"read_sdc {(work / 'check.sdc').resolve()}", MEASURE]
    (work / "flat.tcl").write_text("\n".join(flat) + "\n")

    # Model: the Liberty cell wired to ports of the same names
    model_text = Path(args.model).read_text()
    cell = re.search(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", model_text, re.M)
    if not cell:
        raise SystemExit(f"no cell in {args.model}")
    (work / "model.v").write_text(wrapper(ports, cell.group(1)))
    model = [header, f"read_liberty {Path(args.model).resolve()}", f"read_verilog {(work / 'model.v').resolve()}",
             "link_design ist_top_model", f"read_sdc {(work / 'check.sdc').resolve()}", MEASURE]
    (work / "model.tcl").write_text("\n".join(model) + "\n")

    flat_arcs = session("openroad", work / "flat.tcl", work / "flat.log", args.threads)
    model_arcs = session("sta", work / "model.tcl", work / "model.log", args.threads)

    print(f"{args.corner}: {args.model} against flat timing with {Path(args.spef).name}")
    print(f"tolerance: the model's slack may exceed the flat slack by {args.optimism * 1000:.0f} ps "
          f"and fall short of it by {args.pessimism * 1000:.0f} ps")
    print(f"{'port':22} {'clock':10} {'setup flat':>10} {'model':>8} {'hold flat':>10} {'model':>8}")
    faults = []
    for port in PORTS:
        for clock in port_clock(port):
            key = (port, clock)
            flat_values = flat_arcs.get(key, ("missing", "missing"))
            model_values = model_arcs.get(key, ("missing", "missing"))
            print(f"{port:22} {clock:10} {flat_values[0]:>10} {model_values[0]:>8} {flat_values[1]:>10} {model_values[1]:>8}")
            for check, flat_value, model_value in zip(("setup", "hold"), flat_values, model_values):
                if flat_value in ("missing", "none") or model_value in ("missing", "none"):
                    faults.append(f"{port} {check} to {clock}: no path to compare (flat {flat_value}, "
                                  f"model {model_value})")
                    continue
                difference = float(model_value) - float(flat_value)
                if difference > args.optimism or -difference > args.pessimism:
                    faults.append(f"{port} {check} to {clock}: model {model_value} against flat {flat_value} "
                                  f"({difference * 1000:+.0f} ps)")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{args.corner}: {len(PORTS)} ports, {len(faults)} checks off")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
