#!/usr/bin/env python3
"""Reads each mode's hand-off constraints back on the hand-off netlist and checks them against the speed grades."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CORE_PERIODS = {("120", "func"): 8.333, ("120", "capture"): 8.333, ("133", "func"): 7.5, ("133", "capture"): 7.5,
                ("120", "shift"): 40.0, ("133", "shift"): 40.0}
FABRIC_PERIODS = {"func": 10.0, "capture": 10.0, "shift": 40.0}
CROSSING_BOUNDS = {"120": 8.0, "133": 7.0}
# Case values of the test pins. None is a pin left free, as scan_enable is in shift so that its tree is timed.
CASES = {"func": {"test_mode": "0", "scan_enable": "0"}, "shift": {"test_mode": "1", "scan_enable": None},
         "capture": {"test_mode": "1", "scan_enable": "0"}}
UNCERTAINTY = {"setup": 0.25, "hold": 0.05}
DERATES = {"early": 0.95, "late": 1.05}
RESETS = {"rst_core_n", "rst_fabric_n"}
TOLERANCE = 0.001

# Budgets by interface. Test ports keep 40% of the 120 MHz clk_core in both grades, those on clk_fabric 40% of
# its 10 ns, and in shift every port takes 40% of the 40 ns clocks.
BUDGETS = {
    "func": {"channel": 4.5, "wrapper": 3.7, "tick": 3.0, "packet": 4.5, "test_core": 3.333, "test_fabric": 4.0},
    "shift": {"channel": 16.0, "wrapper": 16.0, "tick": 16.0, "packet": 16.0, "test_core": 16.0, "test_fabric": 16.0},
}
BUDGETS["capture"] = BUDGETS["func"]

# Representative ports: (port, kind, clock, interface)
PORTS = [
    ("ch0_chain_out[0]", "input", "clk_core", "channel"), ("ch3_chain_out[127]", "input", "clk_core", "channel"),
    ("ch1_chain_in[0]", "output", "clk_core", "channel"), ("ch2_chain_in[127]", "output", "clk_core", "channel"),
    ("ch2_scan_enable", "output", "clk_core", "channel"), ("ch3_clock_enable", "output", "clk_core", "channel"),
    ("core0_quiesce_ack", "input", "clk_core", "wrapper"), ("core2_wake", "input", "clk_core", "wrapper"),
    ("core1_quiesce_req", "output", "clk_core", "wrapper"), ("core3_isolate", "output", "clk_core", "wrapper"),
    ("core0_safe_state", "output", "clk_core", "wrapper"),
    ("timebase_tick", "input", "clk_core", "tick"),
    ("pkt_in_data[0]", "input", "clk_fabric", "packet"), ("pkt_in_valid", "input", "clk_fabric", "packet"),
    ("pkt_out_ready", "input", "clk_fabric", "packet"), ("pkt_in_ready", "output", "clk_fabric", "packet"),
    ("pkt_out_data[63]", "output", "clk_fabric", "packet"), ("pkt_out_last", "output", "clk_fabric", "packet"),
    ("test_mode", "input", "clk_core", "test_core"), ("test_mode", "input", "clk_fabric", "test_fabric"),
    ("scan_enable", "input", "clk_core", "test_core"), ("scan_enable", "input", "clk_fabric", "test_fabric"),
    ("scan_in[0]", "input", "clk_core", "test_core"), ("scan_out[14]", "output", "clk_core", "test_core"),
    ("scan_in[15]", "input", "clk_fabric", "test_fabric"), ("scan_out[15]", "output", "clk_fabric", "test_fabric"),
]

# The messages of read_sdc are caught apart from the rest of the log, because a warning about an object that
# matches nothing does not name the file it comes from.
SESSION = """\
{reads}
read_verilog {netlist}
link_design ist_top
read_spef {spef}
with_output_to_variable messages {{ set ::failed [catch {{read_sdc {sdc}}} ::message] }}
foreach line [split $messages "\n"] {{ if {{$line ne ""}} {{ puts "SDC_MESSAGE $line" }} }}
if {{$::failed}} {{ puts "SDC_ERROR $::message" }}
foreach name {{clk_core clk_fabric}} {{
    set clock [get_clocks -quiet $name]
    if {{$clock eq ""}} {{ puts "CLOCK $name none" }} else {{ puts "CLOCK $name [get_property $clock period]" }}
}}
check_setup -verbose > {setup}
write_sdc -no_timestamp {readback}
"""


def statements(path):
    """The SDC's commands with their continuation lines joined."""
    joined, current = [], ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.strip():
            joined.append(current.strip())
        current = ""
    return joined


def ports(text):
    names = []
    for braced, bare in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]", text):
        names += (braced or bare).split()
    return names


def read_back(path):
    """Port delays, max delays, uncertainties, derates and case values of an SDC written by the timer."""
    found = {"delays": {}, "max_delays": [], "uncertainty": {}, "derates": {}, "cases": {}}
    for text in statements(path):
        command = text.split()[0]
        if command in ("set_input_delay", "set_output_delay"):
            kind = "input" if command == "set_input_delay" else "output"
            value = float(text.split()[1])
            clock = re.search(r"-clock \[get_clocks \{?([^}\]\s]+)\}?\]", text)
            if " -min" in text and " -max" not in text:
                continue
            for port in ports(text):
                key = (port, kind, clock.group(1) if clock else "none")
                found["delays"][key] = max(value, found["delays"].get(key, value))
        elif command == "set_max_delay":
            found["max_delays"].append(float(text.split()[-1]))
        elif command == "set_clock_uncertainty":
            words = text.split()
            for check in ("setup", "hold"):
                if f"-{check}" in words:
                    found["uncertainty"][(words[-1], check)] = float(words[words.index(f"-{check}") + 1])
        elif command == "set_timing_derate":
            words = text.split()
            edge = "early" if "-early" in words else "late" if "-late" in words else "both"
            found["derates"].setdefault(edge, set()).add(float(words[-1]))
        elif command == "set_case_analysis":
            for port in ports(text):
                found["cases"][port] = text.split()[1]
    return found


def setup_faults(path):
    """Items of check_setup other than the reset ports without an input delay."""
    items = []
    for line in Path(path).read_text().splitlines():
        if not line.strip():
            continue
        if line.startswith((" ", "\t")) and items:
            items[-1][1].append(line.strip())
        else:
            items.append((re.sub(r"^Warning:\s*", "", line.strip()), []))
    faults = []
    for header, names in items:
        if "input ports missing set_input_delay" in header and set(names) <= RESETS:
            continue
        shown = ", ".join(names[:3]) + (" ..." if len(names) > 3 else "")
        faults.append(f"check_setup: {header}" + (f" ({shown})" if names else ""))
    return faults


def close(value, wanted):
    return value is not None and abs(value - wanted) <= TOLERANCE


def case_state(value):
    return "free" if value is None else f"held at {value}"


def number(value):
    return "none" if value is None else f"{value:g}"


def check_file(sdc, args, work):
    name = Path(sdc).name
    match = re.search(r"_(120|133)_(func|shift|capture)\.sdc$", name)
    if not match:
        return f"{name}: no grade and mode in the name", [f"{name}: name is not ist_top_<grade>_<mode>.sdc"]
    grade, mode = match.groups()
    stem = work / Path(sdc).stem
    setup, readback, log = Path(f"{stem}_setup.txt"), Path(f"{stem}_readback.sdc"), Path(f"{stem}.log")
    for path in (setup, readback):
        path.unlink(missing_ok=True)
    reads = [f"read_lef {lef}" for lef in args.lefs] + [f"read_liberty {lib}" for lib in args.libs]
    script = SESSION.format(reads="\n".join(reads), netlist=Path(args.netlist).resolve(), spef=Path(args.spef).resolve(),
                            sdc=Path(sdc).resolve(), setup=setup.resolve(), readback=readback.resolve())
    Path(f"{stem}.tcl").write_text(script)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
                                 f"{stem}.tcl"], stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    faults = []
    if result.returncode != 0 or not readback.exists() or not setup.exists():
        faults.append(f"the session failed (exit {result.returncode}), see {log}")
        return f"{name}: {grade} MHz {mode}, not read", [f"{name}: {fault}" for fault in faults]

    # Reading: no error, and no warning at all
    for line in text.splitlines():
        if line.startswith("SDC_ERROR "):
            faults.append(f"read_sdc stops: {line[10:]}")
        elif line.startswith("SDC_MESSAGE "):
            message = line[12:].strip()
            if "not found" in message:
                faults.append(f"names an object that matches nothing: {message}")
            else:
                faults.append(f"message while reading: {message}")

    # Clocks
    periods = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "CLOCK":
            periods[words[1]] = None if words[2] == "none" else float(words[2])
    for clock, wanted in (("clk_core", CORE_PERIODS[(grade, mode)]), ("clk_fabric", FABRIC_PERIODS[mode])):
        if not close(periods.get(clock), wanted):
            faults.append(f"{clock} period {number(periods.get(clock))} ns, not {number(wanted)}")

    # Crossings, uncertainty, derates and case values, from what the timer writes back
    found = read_back(readback)
    bound = max(found["max_delays"], default=None)
    if not close(bound, CROSSING_BOUNDS[grade]):
        faults.append(f"crossing bound {number(bound)} ns, not {number(CROSSING_BOUNDS[grade])}")
    for clock in ("clk_core", "clk_fabric"):
        for check, wanted in UNCERTAINTY.items():
            value = found["uncertainty"].get((clock, check))
            if not close(value, wanted):
                faults.append(f"{clock} {check} uncertainty {number(value)} ns, not {number(wanted)}")
    for edge, wanted in DERATES.items():
        values = found["derates"].get(edge, set())
        if not values or any(not close(value, wanted) for value in values):
            faults.append(f"{edge} derate {', '.join(number(value) for value in sorted(values)) or 'none'}, not {wanted}")
    for port, wanted in CASES[mode].items():
        held = found["cases"].get(port)
        if held != wanted:
            faults.append(f"{port} is {case_state(held)}, not {case_state(wanted)}")

    # Port budgets
    for port, kind, clock, interface in PORTS:
        wanted = BUDGETS[mode][interface]
        value = found["delays"].get((port, kind, clock))
        if value is None:
            faults.append(f"{port} has no max {kind} delay to {clock}")
        elif not close(value, wanted):
            faults.append(f"{port} max {kind} delay {number(value)} ns to {clock}, not {number(wanted)}")
    for port in sorted(RESETS):
        delays = [key for key in found["delays"] if key[0] == port]
        if delays:
            faults.append(f"{port} has an {delays[0][1]} delay to {delays[0][2]}, and a reset port takes none")

    faults += setup_faults(setup)
    summary = (f"{name}: {grade} MHz {mode}, clk_core {number(periods.get('clk_core'))} ns, "
               f"clk_fabric {number(periods.get('clk_fabric'))} ns, crossings {number(bound)} ns, "
               f"{len(PORTS)} port budgets, {len(faults)} faults")
    return summary, [f"{name}: {fault}" for fault in faults]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", nargs="+", required=True, help="mode constraints named ist_top_<grade>_<mode>.sdc")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--spef", required=True, help="hand-off slow parasitics")
    parser.add_argument("--libs", nargs="+", required=True, help="the kit's slow Liberty files")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--work", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    if shutil.which("openroad") is None:
        print("FAIL openroad is not on PATH")
        return 1
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = False
    for sdc in args.sdc:
        summary, faults = check_file(sdc, args, work)
        print(summary)
        for fault in faults:
            print(f"FAIL {fault}")
        failed = failed or bool(faults)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
