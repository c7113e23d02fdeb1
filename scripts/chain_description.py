#!/usr/bin/env python3
"""Traces the scan chains of a netlist from each scan_in port to its scan_out port and writes the chain description."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_\d+_")
STATEMENT_END = re.compile(r";\s*$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;\s*$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*;")


class ChainError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Cells:
    """Pin directions and roles of the kit's cells, from a Liberty file."""

    def __init__(self, liberty):
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.function = {}
        self.clock_gates = set()
        cell = None
        pin = None
        depth = 0
        for line in Path(liberty).read_text().splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and depth == 1:
                cell = match.group(1)
            match = re.match(r'pin\s*\(\s*"?([\w]+)"?\s*\)', stripped)
            if match and cell:
                pin = match.group(1)
            if cell and "clock_gating_integrated_cell" in stripped:
                self.clock_gates.add(cell)
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
            if match and cell and pin:
                (self.outputs if match.group(1) == "output" else self.inputs)[cell].add(pin)
            match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if match and cell and pin:
                self.function[(cell, pin)] = match.group(1).replace(" ", "")
            depth += stripped.count("{") - stripped.count("}")
            if depth <= 1:
                cell = None if depth < 1 else cell
                pin = None
        if not self.outputs:
            raise ChainError(f"no cells read from {liberty}")

    def follower(self, cell):
        """(input, output, inverting) for a buffer, inverter or delay cell; None otherwise."""
        inputs, outputs = self.inputs.get(cell, set()), self.outputs.get(cell, set())
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        (source,), (target,) = inputs, outputs
        function = self.function.get((cell, target), "")
        if function == source:
            return source, target, False
        if function in (f"!{source}", f"!({source})", f"(!{source})", f"{source}'"):
            return source, target, True
        return None

    def is_scan_flop(self, cell):
        return {"SCD", "SCE", "CLK"} <= self.inputs.get(cell, set())


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.alias = {}
        text = Path(path).read_text()
        module = re.search(r"^module\s+(\S+)", text, re.M)
        if not module:
            raise ChainError(f"no module in {path}")
        self.top = module.group(1)
        statement = ""
        for line in text.splitlines():
            if line.lstrip().startswith("//"):
                continue
            if not statement and (line.startswith("endmodule") or not line.strip()):
                continue
            statement += " " + line
            if not STATEMENT_END.search(line):
                continue
            self.statement(statement.strip())
            statement = ""
        if not self.instances:
            raise ChainError(f"no instances in {path}")

    def statement(self, text):
        if text.startswith("module"):
            return
        match = DECLARATION.match(text)
        if match:
            direction, high, low, name = match.groups()
            name = plain(name)
            bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
            return
        if text.startswith(("wire", "reg", "supply")):
            return
        match = ASSIGN.match(text)
        if match:
            target, source = plain(match.group(1)), plain(match.group(2))
            self.alias[target] = source
            return
        match = INSTANCE.match(text)
        if not match:
            raise ChainError(f"statement not understood: {text[:120]}")
        cell, name = match.group(1), plain(match.group(2))
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(match.group(3)) if net.strip()}
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in self.cells.outputs.get(cell, set()):
                self.driver[net] = (name, pin)
            else:
                self.loads[net].append((name, pin))

    def resolve_aliases(self):
        # An assign joins two nets: its target's loads hang on the source net.
        for target, source in self.alias.items():
            while source in self.alias:
                source = self.alias[source]
            self.loads[source].extend(self.loads.pop(target, []))
            if target in self.ports and self.ports[target] == "output":
                self.loads[source].append(("port", target))

    def forward(self, net):
        """Scan data inputs and output ports that a net reaches through followers: [(instance or port, parity)]."""
        found = []
        stack = [(net, False)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if name == "port":
                    found.append((("port", pin), parity))
                    continue
                cell, pins = self.instances[name]
                if self.cells.is_scan_flop(cell):
                    if pin == "SCD":
                        found.append((("flop", name), parity))
                    continue
                follower = self.cells.follower(cell)
                if follower and pin == follower[0] and follower[1] in pins:
                    stack.append((pins[follower[1]], parity ^ follower[2]))
        return found

    def source(self, net, through_gates=False):
        """The port that drives a net through followers (and clock gates): (port, parity), or a reason."""
        parity = False
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None:
                return None, f"net {net} has no driver"
            name, pin = driver
            if name == "port":
                return pin, parity
            cell, pins = self.instances[name]
            follower = self.cells.follower(cell)
            if follower and pin == follower[1]:
                net = pins[follower[0]]
                parity ^= follower[2]
            elif through_gates and cell in self.cells.clock_gates and "CLK" in pins:
                net = pins["CLK"]
            else:
                return None, f"{name} ({cell})"
        return None, f"loop at net {net}"


def case_values(sdc):
    values = {}
    for match in re.finditer(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?(\w+)\}?\]", Path(sdc).read_text()):
        values[match.group(2)] = match.group(1)
    return values


def trace(netlist, count, used=frozenset()):
    scan_ins = sorted((port for port in netlist.ports if re.fullmatch(r"scan_in\[\d+\]", port)),
                      key=lambda port: int(port[8:-1]))
    faults = []
    if len(scan_ins) != count:
        faults.append(f"{len(scan_ins)} scan_in ports, not {count}")
    chains = []
    on_chain = set()
    for port in scan_ins:
        index = int(port[8:-1])
        expected_out = f"scan_out[{index}]"
        flops = []
        net = port
        parity = False
        end = None
        while True:
            reached = netlist.forward(net)
            targets = [(kind, name, step) for (kind, name), step in reached
                       if kind == "flop" or re.fullmatch(r"scan_out\[\d+\]", name)]
            where = f"after {flops[-1][0]}" if flops else f"at {port}"
            if not targets:
                faults.append(f"chain {index} is broken {where}: it reaches no scan data input and no scan_out")
                break
            if len(targets) > 1:
                names = ", ".join(name for _, name, _ in targets[:4])
                faults.append(f"chain {index} forks {where} into {names}")
                break
            kind, name, step = targets[0]
            parity ^= step
            if kind == "port":
                if name != expected_out:
                    faults.append(f"chain {index} ends on {name}, not {expected_out}")
                end = (name, parity)
                break
            if name in on_chain:
                faults.append(f"chain {index} runs into {name}, which is already on a chain")
                break
            on_chain.add(name)
            flops.append((name, parity))
            cell, pins = netlist.instances[name]
            outputs = [pins[pin] for pin in ("Q", "Q_N") if pin in pins]
            if not outputs:
                faults.append(f"chain {index}: {name} has no Q")
                break
            net = pins["Q"] if "Q" in pins else pins["Q_N"]
            if "Q" not in pins:
                parity ^= True
        chains.append({"index": index, "scan_in": port, "flops": flops, "end": end})

    # Clock and scan enable of every flop on a chain; the first fault of each kind stands for the chain
    for chain in chains:
        clocks = set()
        wrong = defaultdict(list)
        for name, _ in chain["flops"]:
            cell, pins = netlist.instances[name]
            clock, reason = netlist.source(pins["CLK"], through_gates=True)
            if clock is None:
                wrong["clock"].append(f"the clock of {name} comes through {reason}")
            else:
                clocks.add(clock)
            enable, detail = netlist.source(pins["SCE"])
            if enable is None:
                wrong["enable"].append(f"the scan enable of {name} comes through {detail}")
            elif enable != "scan_enable" or detail:
                wrong["enable"].append(f"the scan enable of {name} is {'inverted ' * detail}{enable}")
        for found in wrong.values():
            more = f" ({len(found) - 1} more flops alike)" if len(found) > 1 else ""
            faults.append(f"chain {chain['index']}: {found[0]}{more}")
        if len(clocks) > 1:
            faults.append(f"chain {chain['index']} mixes the clocks {', '.join(sorted(clocks))}")
        chain["clock"] = ", ".join(sorted(clocks)) or "none"

    # Spare flops of the metal-only changes stay out of the chains, unless a change has put them to use.
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if netlist.cells.is_scan_flop(cell)]
    spares = [name for name in scan_flops if SPARE.match(plain(name)) and plain(name) not in used]
    if used and not any(plain(name) in used for name in scan_flops):
        faults.append("the used list names no spare flop of the netlist")
    off_chain = [name for name in scan_flops if name not in on_chain and name not in spares]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops are on no chain, {off_chain[0]} among them")
    spares_on_chain = [name for name in spares if name in on_chain]
    if spares_on_chain:
        faults.append(f"{len(spares_on_chain)} spare flops are on a chain, {spares_on_chain[0]} among them")
    complete = [chain for chain in chains if chain["end"] is not None]
    if len(complete) != count:
        faults.append(f"{len(complete)} complete chains, not {count}")
    return chains, faults


def describe(chains, netlist_path, shift, capture):
    lines = [f"# Scan chains of ist_top, traced through {netlist_path} by scripts/chain_description.py",
             "# Each chain lists its flops in shift order: position 1 takes its data from scan_in, the last drives scan_out.",
             "# inverted is 1 where the flop holds the complement of the bit that entered at scan_in.",
             f"chains {len(chains)}",
             "shift " + " ".join(f"{port}={value}" for port, value in sorted(shift.items())),
             "capture " + " ".join(f"{port}={value}" for port, value in sorted(capture.items())),
             ""]
    for chain in chains:
        end, end_parity = chain["end"]
        lines += [f"chain {chain['index']}",
                  f"scan_in {chain['scan_in']}",
                  f"scan_out {end}",
                  f"clock {chain['clock']}",
                  f"length {len(chain['flops'])}",
                  f"scan_out_inverted {int(end_parity)}",
                  "# position inverted flop"]
        lines += [f"{position} {int(parity)} {name}" for position, (name, parity) in enumerate(chain["flops"], 1)]
        lines += ["end", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for pin directions and functions")
    parser.add_argument("--shift", required=True, help="SDC of the shift mode")
    parser.add_argument("--capture", required=True, help="SDC of the capture mode")
    parser.add_argument("--chains", type=int, default=16, help="expected count of chains")
    parser.add_argument("--output", help="chain description to write; nothing is written if a chain fails")
    parser.add_argument("--used", help="used spare list of a metal-only change, whose flops belong on the chains")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, Cells(args.liberty))
        netlist.resolve_aliases()
        used = set()
        if args.used:
            for line in Path(args.used).read_text().splitlines():
                if line.strip() and not line.startswith("#"):
                    used.add(line.split()[1])
        chains, faults = trace(netlist, args.chains, used)
        shift, capture = case_values(args.shift), case_values(args.capture)
        # The shift constraints leave scan_enable free so that its tree is timed, and the tester shifts with it high
        if set(shift) != {"test_mode"}:
            faults.append(f"the shift constraints set {sorted(shift)}, not test_mode alone")
        shift["scan_enable"] = "1"
        if set(capture) != {"test_mode", "scan_enable"}:
            faults.append(f"the capture constraints set {sorted(capture)}, not test_mode and scan_enable")
    except (ChainError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    for chain in chains:
        state = "complete" if chain["end"] else "broken"
        print(f"chain {chain['index']:2} {chain.get('clock', 'none'):10} {len(chain['flops']):4} flops, {state}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    if args.output:
        Path(args.output).write_text(describe(chains, args.netlist, shift, capture))
        print(f"{len(chains)} chains written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
