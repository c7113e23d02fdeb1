#!/usr/bin/env python3
"""Share of the flops of a flat gate netlist that sit behind a clock gate."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

TARGET_SHARE = 0.90
FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
REPEATER_OUTPUTS = ("X", "Y")
SPARE = re.compile(r"^spare_\d+_")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


# ---------------------------------------------------------------- reading the netlist

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(expression):
    """A connection as one net name, or None for constants and concatenations."""
    expression = expression.strip()
    if not expression or expression.startswith("{") or re.match(r"^\d*'", expression):
        return None
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    return re.sub(r"\s+", "", expression)


def read_netlist(path):
    """Instances (name, master, pins) and assigned aliases of a flat structural netlist."""
    text = strip_comments(Path(path).read_text())
    instances = []
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "assign":
            left, _, right = words[1].partition("=")
            aliases.append((net_name(left), net_name(right)))
            continue
        if words[0] in KEYWORDS or len(words) < 2:
            continue
        match = re.match(r"(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?\((.*)\)\s*$", words[1], re.S)
        if not match:
            continue
        name = match.group(1).lstrip("\\")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)?[^()]*?)\s*\)", match.group(2))}
        instances.append((name, words[0], pins))
    return instances, aliases


# ---------------------------------------------------------------- clock sources

class ClockTrace:
    def __init__(self, instances, aliases):
        self.parent = {}
        for left, right in aliases:
            if left and right:
                self.parent[self.find(left)] = self.find(right)
        self.driver = {}
        for name, master, pins in instances:
            if CLOCK_GATE.match(master) and pins.get("GCLK"):
                self.driver[self.find(pins["GCLK"])] = ("gate", name, pins.get("CLK"))
            elif REPEATER.match(master):
                for pin in REPEATER_OUTPUTS:
                    if pins.get(pin):
                        self.driver[self.find(pins[pin])] = ("repeater", name, pins.get("A"))
        self.memo = {}

    def find(self, net):
        while net in self.parent and self.parent[net] != net:
            net = self.parent[net]
        return net

    def gated(self, net):
        """True where a clock gate stands between the net and its root, through repeaters."""
        seen = []
        result = False
        while net is not None:
            net = self.find(net)
            if net in self.memo:
                result = self.memo[net]
                break
            seen.append(net)
            kind, _, source = self.driver.get(net, (None, None, None))
            if kind == "gate":
                result = True
                break
            if kind != "repeater":
                break
            net = source
        for visited in seen:
            self.memo[visited] = result
        return result


def read_used(path, instances):
    """Names of the spare cells that a change wired into the logic, with the faults of the list against the netlist."""
    masters = {name: master for name, master, _ in instances}
    used, faults = set(), []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            faults.append(f"line {number} of the used list has {len(words)} fields, not 4")
            continue
        _, name, master, _ = words
        if not SPARE.match(name):
            faults.append(f"{name} of the used list is not a spare cell")
        elif name not in masters:
            faults.append(f"{name} of the used list is not in the netlist")
        elif masters[name] != master:
            faults.append(f"{name} is {masters[name]} in the netlist and {master} in the used list")
        else:
            used.add(name)
    return used, faults


def module_of(instance):
    """The hierarchical scope of a flat instance name, without bit and cell suffixes."""
    base = instance.split("$", 1)[0]
    scope = re.sub(r"\[[^\]]*\]$", "", base)
    return scope.rsplit(".", 1)[0] if "." in scope else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist, such as the placed one")
    parser.add_argument("--target", type=float, default=TARGET_SHARE, help="least share of gated flops")
    parser.add_argument("--used", help="spare cells that a change wired into the logic, counted as such")
    args = parser.parse_args()

    instances, aliases = read_netlist(args.netlist)
    used, faults = read_used(args.used, instances) if args.used else (set(), [])
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)

    def spare(name):
        return SPARE.match(name) and name not in used

    trace = ClockTrace(instances, aliases)
    flops = [(name, pins) for name, master, pins in instances if FLOP.match(master) and not spare(name)]
    gates = [name for name, master, _ in instances if CLOCK_GATE.match(master) and not spare(name)]
    spare_flops = [name for name, master, _ in instances if FLOP.match(master) and spare(name)]
    spare_gates = [name for name, master, _ in instances if CLOCK_GATE.match(master) and spare(name)]
    if not flops:
        print(f"no flops found in {args.netlist}")
        sys.exit(1)

    free = Counter()
    behind = 0
    for name, pins in flops:
        if trace.gated(pins.get("CLK")):
            behind += 1
        else:
            free[module_of(name)] += 1
    share = behind / len(flops)

    print(f"flops {len(flops)}")
    print(f"clock gates {len(gates)}")
    print(f"flops behind a clock gate {behind}")
    print(f"share {100 * share:.1f}% (target {100 * args.target:.0f}%)")
    print(f"spare flops {len(spare_flops)} and spare clock gates {len(spare_gates)}, not counted")
    if args.used:
        used_flops = [name for name, pins in flops if name in used]
        used_behind = sum(1 for name, pins in flops if name in used and trace.gated(pins.get("CLK")))
        used_gates = [name for name in gates if name in used]
        print(f"used spares: {len(used_flops)} flops, {used_behind} of them behind a clock gate, "
              f"and {len(used_gates)} clock gates, counted above")
    if free:
        print("free-running flops by module:")
        for module, count in sorted(free.items(), key=lambda item: (-item[1], item[0])):
            print(f"  {count:6d}  {module}")
    if share < args.target:
        print(f"FAIL only {100 * share:.1f}% of the flops are behind a clock gate")
        sys.exit(1)
    print("gating share met")


if __name__ == "__main__":
    main()
