#!/usr/bin/env python3
"""Traces the fan-in of the SRAM macros' write pins in a flat netlist and fails on any register in it whose value can
change between clk_core edges: one cleared or set asynchronously by a reset port, or whose data comes from one.

The trace starts at each macro's A_MEN, A_WEN, A_ADDR, A_DIN and A_BM pins and at its clock, and goes back
through logic, through the data, enable and asynchronous clear and set pins of registers, and through the enables
of the clock gates in front of them, under the functional case analysis (test_mode and scan_enable at 0).
A net is edge-aligned when it changes only just after a clk_core edge: it comes from an input port other than the
asynchronous resets, or from a clk_core register whose clear and set pins are constant or edge-aligned, or through
logic from such nets. In the fan-in every register must be edge-aligned, with two kinds of exception, which both end
the trace: the registers of the other clock (the FIFO crossings, which sign-off's crossings check holds to their
schemes) and the one register named as the copy that samples the core reset for the rest of the domain.
Registers named as samplers take that same synchronized reset at their data pins, as the copy does, to hold their
value from the moment the reset is asserted. Behind their data pins the trace stops at the register that the copies
sample and goes on through everything else. The synchronized reset reached by any other path, such as a clock
gate's enable, a clear pin or another register's data, is a fault as before.
"""

import argparse
import re
import sys
from collections import defaultdict
from itertools import product
from pathlib import Path

from chain_description import INSTANCE, ASSIGN, DECLARATION, STATEMENT_END, plain

PORT_CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
WRITE_PINS = ("A_MEN", "A_WEN", "A_ADDR", "A_DIN", "A_BM")
MACRO_CLOCK = "A_CLK"


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- Liberty: pins, functions and sequential groups

TOKEN = re.compile(r"\s*(\(|\)|!|'|\*|&|\+|\||\^|[A-Za-z_][\w]*|[01])")


def parse_function(text):
    """A Liberty function as a nested tuple: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise CheckError(f"function not understood: {text}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "(":
            node = expr_or()
            if take() != ")":
                raise CheckError(f"unbalanced function: {text}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise CheckError(f"function not understood: {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def term():
        node = primary()
        while True:
            if peek() in ("*", "&"):
                take()
                node = ("and", node, primary())
            elif peek() is not None and (peek() in ("(", "!", "0", "1") or re.match(r"[A-Za-z_]", peek())):
                node = ("and", node, primary())
            else:
                return node

    def expr_xor():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expr_or():
        node = expr_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, expr_xor())
        return node

    node = expr_or()
    if peek() is not None:
        raise CheckError(f"function not understood: {text}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def variables(node, found=None):
    found = set() if found is None else found
    if node[0] == "var":
        found.add(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


class Library:
    """For each cell: input and output pins, output functions, and the register, latch or clock gate it holds."""

    def __init__(self, paths):
        self.inputs = defaultdict(set)
        self.outputs = defaultdict(set)
        self.functions = {}
        self.sequential = {}
        self.clock_gates = {}
        for path in paths:
            self.read(path)
        if not self.outputs:
            raise CheckError(f"no cells read from {', '.join(paths)}")

    def read(self, path):
        cell = pin = group = None
        depth = 0
        for line in Path(path).read_text().splitlines():
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', stripped)
            if match and depth == 1:
                cell = match.group(1)
            match = re.match(r'(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)', stripped)
            if match and cell and depth == 2:
                pin = match.group(1)
            match = re.match(r"(ff|latch)\s*\(", stripped)
            if match and cell and depth == 2:
                group = {"kind": match.group(1)}
                self.sequential[cell] = group
            if cell and "clock_gating_integrated_cell" in stripped:
                self.clock_gates[cell] = {}
            match = re.match(r'(clear|preset|clocked_on|next_state|data_in|enable)\s*:\s*"([^"]*)"', stripped)
            if match and group is not None and depth == 3:
                group[match.group(1)] = parse_function(match.group(2))
            match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
            if match and cell and pin and depth == 3:
                if match.group(1) == "output":
                    self.outputs[cell].add(pin)
                elif match.group(1) == "input":
                    self.inputs[cell].add(pin)
            match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if match and cell and pin and depth == 3:
                self.functions[(cell, pin)] = parse_function(match.group(1))
            if cell in self.clock_gates and pin and depth == 3:
                if "clock_gate_clock_pin" in stripped:
                    self.clock_gates[cell]["clock"] = pin
                if "clock_gate_enable_pin" in stripped or "clock_gate_test_pin" in stripped:
                    self.clock_gates[cell].setdefault("enables", set()).add(pin)
            depth += stripped.count("{") - stripped.count("}")
            if depth <= 2:
                pin = None if depth <= 2 else pin
                group = None
            if depth <= 1:
                cell = None


# ---------------------------------------------------------------- netlist

class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.alias = {}
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        if not re.search(r"^\s*module\s+\S+", text, re.M):
            raise CheckError(f"no module in {path}")
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise CheckError(f"{path} is not one flat module")
        statement = ""
        for line in text.splitlines():
            if line.lstrip().startswith("//"):
                continue
            if not statement and (line.strip().startswith("endmodule") or not line.strip()):
                continue
            statement += " " + line
            if STATEMENT_END.search(line):
                self.statement(statement.strip())
                statement = ""
        if not self.instances:
            raise CheckError(f"no instances in {path}")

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
            return
        if text.startswith(("wire", "reg", "supply")):
            return
        match = ASSIGN.match(text)
        if match:
            self.alias[plain(match.group(1))] = plain(match.group(2))
            return
        match = INSTANCE.match(text)
        if not match:
            raise CheckError(f"statement not understood: {text[:120]}")
        cell, name = match.group(1), plain(match.group(2))
        pins = {}
        for pin, nets in PORT_CONNECTION.findall(match.group(3)):
            nets = nets.strip()
            if nets.startswith("{"):
                bits = [plain(net) for net in re.findall(r"\\\S+\s|[^{},\s]+", nets.strip("{}"))]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            elif nets:
                pins[pin] = plain(nets)
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if re.sub(r"\[\d+\]$", "", pin) in self.library.outputs.get(cell, ()):
                self.driver[net] = (name, pin)

    def source_of(self, net):
        """(instance, pin), ('port', name), ('const', value), or None for a net without a driver."""
        seen = set()
        while net in self.alias and net not in self.driver:
            if net in seen:
                return None
            seen.add(net)
            net = self.alias[net]
        if net in ("1'b0", "1'h0", "0"):
            return ("const", 0)
        if net in ("1'b1", "1'h1", "1"):
            return ("const", 1)
        if net in self.driver:
            return self.driver[net]
        if self.ports.get(net) == "input":
            return ("port", net)
        return None


# ---------------------------------------------------------------- the trace

class Trace:
    def __init__(self, netlist, cases, clock, async_ports, copies, samplers=()):
        self.netlist = netlist
        self.library = netlist.library
        self.cases = cases
        self.clock = clock
        self.async_ports = set(async_ports)
        self.copies = set(copies)
        self.samplers = set(samplers)
        self.sampled = None
        self.sampled_by = set()
        self.constants = {}
        self.clock_roots = {}
        self.aligned_memo = {}

    def register_name(self, instance):
        """The RTL register of a flop instance: the instance name without the synthesis suffix and bit index."""
        name = re.sub(r"\$.*$", "", instance)
        return re.sub(r"\[\d+\]$", "", name.strip())

    def is_copy(self, instance):
        return self.register_name(instance) in self.copies

    def is_sampler(self, instance):
        return self.register_name(instance) in self.samplers

    def copy_sources(self):
        """The registers that the copies sample at their data pins: the synchronized resets."""
        if self.sampled is None:
            self.sampled = set()
            for instance, (cell, pins) in self.netlist.instances.items():
                if not self.is_copy(instance) or cell not in self.library.sequential:
                    continue
                data, _, _ = self.register_pins(cell, pins)
                for pin_name in data:
                    for kind, name, _ in self.combinational_sources(pins.get(pin_name, "")):
                        if kind == "register":
                            self.sampled.add(name)
        return self.sampled

    def constant(self, net, depth=0):
        """0 or 1 where the case analysis or a tie fixes the net, else None."""
        if net in self.constants:
            return self.constants[net]
        self.constants[net] = None
        source = self.netlist.source_of(net)
        value = None
        if source is None:
            value = None
        elif source[0] == "const":
            value = source[1]
        elif source[0] == "port":
            value = self.cases.get(source[1])
        else:
            instance, pin = source
            cell, pins = self.netlist.instances[instance]
            function = self.library.functions.get((cell, pin))
            if function is not None and cell not in self.library.sequential and depth < 200:
                names = variables(function)
                known = {name: self.constant(pins.get(name, ""), depth + 1) for name in names}
                free = [name for name in names if known[name] is None]
                results = set()
                for bits in product((0, 1), repeat=len(free)):
                    values = {name: known[name] for name in names if known[name] is not None}
                    values.update(zip(free, bits))
                    results.add(evaluate(function, values))
                    if len(results) > 1:
                        break
                value = results.pop() if len(results) == 1 else None
        self.constants[net] = value
        return value

    def relevant_inputs(self, cell, pins, function):
        """Inputs of a combinational output that can change it under the constants of the other inputs."""
        names = sorted(variables(function))
        known = {name: self.constant(pins.get(name, "")) for name in names}
        free = [name for name in names if known[name] is None]
        relevant = []
        for name in free:
            others = [other for other in free if other != name]
            for bits in product((0, 1), repeat=len(others)):
                values = {key: value for key, value in known.items() if value is not None}
                values.update(zip(others, bits))
                low = evaluate(function, {**values, name: 0})
                high = evaluate(function, {**values, name: 1})
                if low != high:
                    relevant.append(name)
                    break
        return relevant

    def clock_root(self, net):
        """The port that clocks a register's clock pin, through buffers, inverters and clock gates."""
        if net in self.clock_roots:
            return self.clock_roots[net]
        root = None
        current = net
        for _ in range(1000):
            source = self.netlist.source_of(current)
            if source is None or source[0] == "const":
                break
            if source[0] == "port":
                root = source[1]
                break
            instance, pin = source
            cell, pins = self.netlist.instances[instance]
            if cell in self.library.clock_gates:
                current = pins.get(self.library.clock_gates[cell].get("clock", "CLK"), "")
                continue
            function = self.library.functions.get((cell, pin))
            inputs = self.relevant_inputs(cell, pins, function) if function is not None else []
            if cell in self.library.sequential or len(inputs) != 1:
                break
            current = pins.get(inputs[0], "")
        self.clock_roots[net] = root
        return root

    def register_pins(self, cell, pins):
        """(data pins, asynchronous pins, clock pin) of a register or latch under the case analysis."""
        group = self.library.sequential[cell]
        data = set()
        for key in ("next_state", "data_in"):
            if key in group:
                for name in variables(group[key]):
                    if self.constant(pins.get(name, "")) is None:
                        data.add(name)
                if key == "next_state":
                    data = set(self.relevant_inputs(cell, pins, group[key]))
        asynchronous = []
        for key in ("clear", "preset"):
            if key in group:
                function = group[key]
                if len(self.relevant_inputs(cell, pins, function)) == 0:
                    continue
                names = variables(function)
                values = {name: self.constant(pins.get(name, "")) for name in names}
                if all(value is not None for value in values.values()) and evaluate(function, values) == 0:
                    continue
                asynchronous.extend(sorted(names))
        clock_key = "clocked_on" if "clocked_on" in group else "enable"
        clock_pins = sorted(variables(group[clock_key]))
        return sorted(data), asynchronous, clock_pins

    def combinational_sources(self, net, through_sequential=False):
        """Registers, ports and clock gates that reach a net through logic alone: [(kind, name, via)]."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or self.constant(current) is not None:
                continue
            seen.add(current)
            source = self.netlist.source_of(current)
            if source is None:
                found.append(("undriven", current, None))
                continue
            if source[0] == "port":
                found.append(("port", source[1], None))
                continue
            instance, pin = source
            cell, pins = self.netlist.instances[instance]
            if cell in self.library.sequential or cell in self.library.clock_gates:
                found.append(("register", instance, pin))
                continue
            function = self.library.functions.get((cell, pin))
            if function is None:
                found.append(("macro", instance, pin))
                continue
            for name in self.relevant_inputs(cell, pins, function):
                stack.append(pins.get(name, ""))
        return found

    def aligned(self, instance, stack=()):
        """None if a register's output changes only just after clk_core edges, else the reason it does not."""
        if instance in self.aligned_memo:
            return self.aligned_memo[instance]
        if instance in stack:
            return None
        cell, pins = self.netlist.instances[instance]
        reason = None
        if cell in self.library.sequential:
            _, asynchronous, clock_pins = self.register_pins(cell, pins)
            roots = {self.clock_root(pins.get(name, "")) for name in clock_pins}
            if roots != {self.clock}:
                reason = f"clocked by {', '.join(sorted(str(root) for root in roots))}"
            else:
                for name in asynchronous:
                    reason = self.net_aligned(pins.get(name, ""), stack + (instance,))
                    if reason:
                        reason = f"{name} {reason}"
                        break
        self.aligned_memo[instance] = reason
        return reason

    def net_aligned(self, net, stack=()):
        for kind, name, _ in self.combinational_sources(net):
            if kind == "port" and name in self.async_ports:
                return f"from the port {name} through logic"
            if kind == "undriven":
                return f"from the undriven net {name}"
            if kind == "register":
                reason = self.aligned(name, stack)
                if reason:
                    return f"from {self.register_name(name)}, {reason}"
        return None

    def run(self, starts):
        """Walks back from the start nets. Returns (registers reached, faults, crossings) with faults as
        {register: (reason, start label)}."""
        reached = set()
        faults = {}
        crossings = set()
        stack = [(net, label, False) for net, label in starts]
        seen = set()
        while stack:
            net, label, sampling = stack.pop()
            if (net, sampling) in seen:
                continue
            seen.add((net, sampling))
            for kind, name, pin in self.combinational_sources(net):
                if kind == "port":
                    if name in self.async_ports:
                        faults.setdefault(f"port {name}", (f"reaches {label} through logic", label))
                    continue
                if kind == "undriven":
                    faults.setdefault(f"net {name}", ("has no driver", label))
                    continue
                if kind == "macro":
                    continue
                instance = name
                if sampling and instance in self.copy_sources():
                    self.sampled_by.add(sampling)
                    continue
                if instance in reached:
                    continue
                reached.add(instance)
                cell, pins = self.netlist.instances[instance]
                if cell in self.library.clock_gates:
                    gate = self.library.clock_gates[cell]
                    for enable in sorted(gate.get("enables", ())):
                        stack.append((pins.get(enable, ""), label, False))
                    stack.append((pins.get(gate.get("clock", "CLK"), ""), label, False))
                    continue
                data, asynchronous, clock_pins = self.register_pins(cell, pins)
                roots = {self.clock_root(pins.get(pin_name, "")) for pin_name in clock_pins}
                if roots != {self.clock}:
                    crossings.add(self.register_name(instance))
                    continue
                if self.is_copy(instance):
                    continue
                reason = self.aligned(instance)
                if reason:
                    # The reason names the reset's path, so the trace goes on through the data and clock only
                    faults.setdefault(self.register_name(instance), (reason, label))
                    asynchronous = []
                sampler = self.register_name(instance) if self.is_sampler(instance) else False
                for pin_name in data:
                    stack.append((pins.get(pin_name, ""), label, sampler))
                for pin_name in asynchronous + clock_pins:
                    stack.append((pins.get(pin_name, ""), label, False))
        return reached, faults, crossings


def macro_starts(netlist, masters):
    """Start nets of each macro: [(net, label)], and the list of macros found."""
    starts = []
    macros = []
    for instance, (cell, pins) in sorted(netlist.instances.items()):
        if not any(re.fullmatch(pattern, cell) for pattern in masters):
            continue
        macros.append(instance)
        for pin, net in sorted(pins.items()):
            base = re.sub(r"\[\d+\]$", "", pin)
            if base in WRITE_PINS or pin == MACRO_CLOCK:
                starts.append((net, f"{instance} {base}"))
    return starts, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat netlist")
    parser.add_argument("--liberty", required=True, nargs="+",
                        help="Liberty files of the cells and macros, for pins, functions and registers")
    parser.add_argument("--macro", action="append", default=[], help="master name pattern of the SRAM macros")
    parser.add_argument("--macros", type=int, required=True, help="count of macros the netlist must hold")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--async-port", action="append", default=[], help="asynchronous reset port")
    parser.add_argument("--copy", action="append", default=[], help="the register that samples the core reset")
    parser.add_argument("--sampler", action="append", default=[],
                        help="a register that takes the core reset at its data pins to hold its value")
    parser.add_argument("--case", action="append", default=[], help="PORT=VALUE of the functional mode")
    parser.add_argument("--list", type=int, default=40, help="how many faulty registers to name")
    args = parser.parse_args()

    try:
        cases = {}
        for item in args.case:
            port, _, value = item.partition("=")
            if value not in ("0", "1"):
                raise CheckError(f"case {item} is not PORT=0 or PORT=1")
            cases[port] = int(value)
        library = Library(args.liberty)
        netlist = Netlist(args.netlist, library)
        for port in list(cases) + args.async_port + [args.clock]:
            if netlist.ports.get(port) != "input":
                raise CheckError(f"the netlist has no input port {port}")
        starts, macros = macro_starts(netlist, args.macro)
        if len(macros) != args.macros:
            raise CheckError(f"{len(macros)} macros in the netlist, not {args.macros}")
        traced = sorted({label.split()[0] for _, label in starts})
        if not traced:
            raise CheckError("no macro left to trace")
        trace = Trace(netlist, cases, args.clock, args.async_port, args.copy, args.sampler)
        for copy in args.copy + args.sampler:
            if not any(trace.register_name(name) == copy for name in netlist.instances):
                raise CheckError(f"no register {copy} in the netlist")
        if args.sampler and not trace.copy_sources():
            raise CheckError("samplers named, but the copies sample no register")
        # One trace a macro, so that each fault names every macro it reaches
        reached, faults, crossings = set(), {}, set()
        for macro in traced:
            found, wrong, crossed = trace.run([(net, label) for net, label in starts if label.split()[0] == macro])
            reached |= found
            crossings |= crossed
            for register, (reason, _) in wrong.items():
                faults.setdefault(register, (reason, []))[1].append(macro)
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
    except OSError as error:
        print(f"FAIL cannot read {error.filename}: {error.strerror}")
        sys.exit(1)
    except RecursionError:
        print("FAIL the trace ran too deep")
        sys.exit(1)

    registers = {trace.register_name(name) for name in reached
                 if netlist.instances[name][0] in library.sequential}
    print(f"macros traced: {len(traced)} ({', '.join(traced)})")
    print(f"registers in the fan-in of their write pins: {len(registers)} "
          f"({sum(1 for name in reached if netlist.instances[name][0] in library.sequential)} bits), "
          f"{sum(1 for name in reached if netlist.instances[name][0] in library.clock_gates)} clock gates")
    print(f"crossing registers where the trace stops: {len(crossings)}")
    if args.sampler:
        unused = sorted(set(args.sampler) - trace.sampled_by)
        print(f"samplers that take the synchronized reset at their data pins: {len(trace.sampled_by)} of "
              f"{len(args.sampler)}" + (f" (not seen to: {', '.join(unused)})" if unused else ""))
    if not faults:
        print("PASS every register in the fan-in changes only just after clk_core edges")
        return
    by_unit = defaultdict(int)
    for register in faults:
        by_unit[register.split(".")[0]] += 1
    print(f"FAIL {len(faults)} registers in the fan-in can change between clk_core edges "
          f"({', '.join(f'{unit} {count}' for unit, count in sorted(by_unit.items()))})")
    for register, (reason, macros_reached) in sorted(faults.items())[:args.list]:
        print(f"  {register}: {reason}; reaches {len(macros_reached)} macros: {', '.join(macros_reached)}")
    if len(faults) > args.list:
        print(f"  ... and {len(faults) - args.list} more")
    sys.exit(1)


if __name__ == "__main__":
    main()
