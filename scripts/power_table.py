#!/usr/bin/env python3
"""Power of one run's window by kind of cell and by unit, from OpenROAD's per-instance power report."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import gating_share
from bench_runs import CheckError

KINDS = ["clock tree", "clock gates", "registers", "combinational", "macros"]
UNITS = ["u_packet_port", "u_command", "u_scheduler", "u_fetch", "u_channel0", "u_channel1", "u_channel2",
         "u_channel3", "u_checker"]
ROOT_TREE = "root"
OTHER = "other"
CLOCK_PORTS = ["clk_core", "clk_fabric"]
REPEATER = re.compile(r"^sg13g2_(buf|inv)_")
LATCH = re.compile(r"^sg13g2_dl")
INSTANCE_LINE = re.compile(r"^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(\S+)\s*$")


def unit_of(name):
    """The unit of a hierarchical instance name, or None for a flat one."""
    head = name.split(".", 1)[0]
    if "." not in name:
        return None
    return head if head in UNITS else OTHER


def read_instance_power(report):
    """Total power in W of each instance in a report_power -instances listing."""
    power = {}
    for line in Path(report).read_text().splitlines():
        match = INSTANCE_LINE.match(line)
        if match:
            power[match.group(5).replace("\\", "")] = float(match.group(4))
    if not power:
        raise CheckError(f"{report}: no instance lines")
    return power


class Attribution:
    """Kind and unit of every instance of a flat netlist.

    Clock-tree cells belong to the unit of the nearest gate above them, or to the root tree. A gate or a flat
    cell without a unit in its name takes the unit that most of its neighbours carry, through the clock tree
    for gates and through its nets for logic, so repair and synthesis cells land in the unit they serve."""

    def __init__(self, netlist):
        self.instances, aliases = gating_share.read_netlist(netlist)
        self.master = {name: master for name, master, _ in self.instances}
        self.pins = {name: pins for name, _, pins in self.instances}
        parent = {}

        def find(net):
            while net in parent and parent[net] != net:
                net = parent[net]
            return net

        for left, right in aliases:
            if left and right:
                parent[find(left)] = find(right)
        self.loads = defaultdict(list)
        self.drivers = {}
        for name, master, pins in self.instances:
            for pin, net in pins.items():
                if not net:
                    continue
                net = find(net)
                pins[pin] = net
                if pin in ("X", "Y", "Q", "GCLK"):
                    self.drivers[net] = name
                else:
                    self.loads[net].append((name, pin))
        self.clock_ports = {find(port) for port in CLOCK_PORTS}
        self.kind = {}
        self.unit = {}
        self._clock_tree()
        self._logic()

    def _clock_tree(self):
        """Walks each clock from its port: repeaters and gates on the way are the tree."""
        gate_of = {}
        order = []
        frontier = [(net, None) for net in self.clock_ports]
        seen = set()
        while frontier:
            net, gate = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                master = self.master[name]
                if gating_share.CLOCK_GATE.match(master) and pin == "CLK":
                    self.kind[name] = "clock gates"
                    gate_of[name] = gate
                    order.append(name)
                    frontier.append((self.pins[name].get("GCLK"), name))
                elif REPEATER.match(master) and pin == "A":
                    self.kind[name] = "clock tree"
                    gate_of[name] = gate
                    output = self.pins[name].get("X") or self.pins[name].get("Y")
                    frontier.append((output, gate))

        # Gates without a unit in their name take the unit of most of the registers they clock
        sinks = defaultdict(Counter)
        for name, master, pins in self.instances:
            if not gating_share.FLOP.match(master) and not LATCH.match(master) and not master.startswith("RM_"):
                continue
            driver = self.drivers.get(pins.get("CLK") or pins.get("GATE") or pins.get("A_CLK"))
            gate = driver if self.kind.get(driver) == "clock gates" else gate_of.get(driver)
            unit = unit_of(name)
            while gate is not None and unit is not None:
                sinks[gate][unit] += 1
                gate = gate_of.get(gate)
        for name in order:
            unit = unit_of(name)
            if unit is None:
                unit = sinks[name].most_common(1)[0][0] if sinks[name] else OTHER
            self.unit[name] = unit
        for name, gate in gate_of.items():
            if self.kind[name] == "clock tree":
                self.unit[name] = self.unit[gate] if gate is not None else ROOT_TREE

    def _logic(self):
        """Registers, macros and logic; flat logic cells take the unit of most neighbours, in rounds."""
        flat = []
        for name, master, pins in self.instances:
            if name in self.kind:
                continue
            if master.startswith("RM_"):
                self.kind[name] = "macros"
            elif gating_share.FLOP.match(master) or LATCH.match(master):
                self.kind[name] = "registers"
            else:
                self.kind[name] = "combinational"
            unit = unit_of(name)
            if unit is None:
                flat.append(name)
            else:
                self.unit[name] = unit
        for _ in range(12):
            changed = 0
            for name in flat:
                if name in self.unit:
                    continue
                votes = Counter()
                for pin, net in self.pins[name].items():
                    if net is None:
                        continue
                    driver = self.drivers.get(net)
                    if driver and driver != name and self.unit.get(driver) not in (None, ROOT_TREE):
                        votes[self.unit[driver]] += 1
                    for load, _ in self.loads.get(net, [])[:16]:
                        if load != name and self.unit.get(load) not in (None, ROOT_TREE):
                            votes[self.unit[load]] += 1
                if votes:
                    self.unit[name] = votes.most_common(1)[0][0]
                    changed += 1
            if not changed:
                break
        for name in flat:
            self.unit.setdefault(name, OTHER)

    def table(self, power):
        """Power in W by (kind, unit); every instance with power must have a kind."""
        cells = defaultdict(float)
        counts = Counter()
        missing = [name for name in power if name not in self.kind]
        if missing:
            raise CheckError(f"{len(missing)} instances of the power report are not in the netlist, such as {missing[0]}")
        for name, value in power.items():
            cells[(self.kind[name], self.unit[name])] += value
            counts[(self.kind[name], self.unit[name])] += 1
        return cells, counts


def columns(cells):
    present = {unit for _, unit in cells}
    return [unit for unit in UNITS + [OTHER, ROOT_TREE] if unit in present]


def format_table(run, cells, counts=None):
    """Rows by kind, columns by unit, in mW."""
    units = columns(cells)
    names = [unit.removeprefix("u_") for unit in units]
    width = max(8, max(len(name) for name in names) + 1)
    lines = [f"{run}: power by kind and unit (mW, typical corner; macros from their Liberty, an estimate)"]
    lines.append(f"  {'kind':<14}" + "".join(f"{name:>{width}}" for name in names) + f"{'total':>{width}}")
    for kind in KINDS:
        row = [cells.get((kind, unit), 0.0) for unit in units]
        lines.append(f"  {kind:<14}" + "".join(f"{1000 * value:>{width}.3f}" for value in row) + f"{1000 * sum(row):>{width}.3f}")
    totals = [sum(cells.get((kind, unit), 0.0) for kind in KINDS) for unit in units]
    lines.append(f"  {'total':<14}" + "".join(f"{1000 * value:>{width}.3f}" for value in totals) + f"{1000 * sum(totals):>{width}.3f}")
    if counts is not None:
        lines.append(f"  {'tree cells':<14}" + "".join(f"{counts.get(('clock tree', unit), 0):>{width}d}" for unit in units)
                     + f"{sum(counts.get(('clock tree', unit), 0) for unit in units):>{width}d}")
        lines.append(f"  {'gates':<14}" + "".join(f"{counts.get(('clock gates', unit), 0):>{width}d}" for unit in units)
                     + f"{sum(counts.get(('clock gates', unit), 0) for unit in units):>{width}d}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat netlist written from the layout")
    parser.add_argument("reports", nargs="+", metavar="RUN=REPORT", help="per-instance power report of each run")
    args = parser.parse_args()
    try:
        attribution = Attribution(args.netlist)
        for item in args.reports:
            run, _, report = item.partition("=")
            cells, counts = attribution.table(read_instance_power(report))
            print(format_table(run, cells, counts))
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
