#!/usr/bin/env python3
"""Cells of a placed or routed DEF by kind, with count and area, and the step that added each repeater."""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

CLOCK_GATE_NAME = re.compile(r"^clockgate")
HOLD_NAME = re.compile(r"^hold\d")
SLEW_NAMES = re.compile(r"^(load_slew|max_cap|wire|max_length)\d")
PORT_NAMES = re.compile(r"^(input|output)\d")
DRIVE_SUFFIX = re.compile(r"_\d+$")
SPARE_NAME = re.compile(r"^spare_\d+_")


class InputError(Exception):
    pass


# ---------------------------------------------------------------- Liberty

def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    """Groups of a Liberty file as nested dicts: {'type', 'args', 'attrs', 'groups'}."""
    try:
        tokens = liberty_tokens(Path(path).read_text())
    except OSError as error:
        raise InputError(f"cannot read Liberty file {path}: {error.strerror}")
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        if index + 1 < count and tokens[index + 1] == ":":
            value = tokens[index + 2] if index + 2 < count else ""
            stack[-1]["attrs"][token] = value.strip('"')
            index += 3
            continue
        if index + 1 < count and tokens[index + 1] == "(":
            end = index + 2
            while end < count and tokens[end] != ")":
                end += 1
            args = [item.strip('"') for item in tokens[index + 2:end] if item != ","]
            if end + 1 < count and tokens[end + 1] == "{":
                group = {"type": token, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1
            continue
        index += 1
    if len(stack) != 1:
        raise InputError(f"{path}: the file ends inside a group")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if not libraries:
        raise InputError(f"{path}: no library group")
    return libraries[0]


class Cell:
    def __init__(self, name, area):
        self.name = name
        self.area = area
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.reset_pins = set()
        self.scan_enable_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.gate_output = None
        self.macro = False
        self.filler = False

    @property
    def kind(self):
        if self.macro:
            return "macro"
        if self.clock_gate:
            return "clock gate"
        if self.sequential:
            return "flop"
        if self.filler or (not self.inputs and not self.outputs):
            return "fill"
        if not self.outputs:
            return "antenna"
        if not self.inputs and len(self.outputs) == 1 and self.functions.get(self.outputs[0]) in ("0", "1"):
            return "tie"
        if len(self.inputs) == 1 and len(self.outputs) == 1:
            function = re.sub(r"[\s()]", "", self.functions.get(self.outputs[0], ""))
            if function == self.inputs[0]:
                return "buffer"
            if function in (f"!{self.inputs[0]}", f"{self.inputs[0]}'"):
                return "inverter"
        return "logic"


def read_cells(paths):
    cells = {}
    fanout_limit = None
    for path in paths:
        library = parse_liberty(path)
        if fanout_limit is None and "default_max_fanout" in library["attrs"]:
            fanout_limit = int(float(library["attrs"]["default_max_fanout"]))
        for group in library["groups"]:
            if group["type"] != "cell" or not group["args"]:
                continue
            cell = Cell(group["args"][0], float(group["attrs"].get("area", 0.0)))
            cell.filler = group["attrs"].get("is_filler_cell") == "true"
            cell.clock_gate = "clock_gating_integrated_cell" in group["attrs"]
            for item in group["groups"]:
                if item["type"] in ("ff", "latch", "ff_bank", "latch_bank"):
                    cell.sequential = True
                    for attribute in ("clear", "preset"):
                        cell.reset_pins.update(re.findall(r"\w+", item["attrs"].get(attribute, "")))
                elif item["type"] == "memory":
                    cell.macro = True
                elif item["type"] in ("pin", "bus"):
                    pins = [item] if item["type"] == "pin" else [sub for sub in item["groups"] if sub["type"] == "pin"]
                    for pin in pins:
                        attrs = pin["attrs"] if pin is item else {**item["attrs"], **pin["attrs"]}
                        name = pin["args"][0]
                        direction = attrs.get("direction")
                        if direction == "input":
                            cell.inputs.append(name)
                        elif direction in ("output", "inout"):
                            cell.outputs.append(name)
                            if "function" in attrs:
                                cell.functions[name] = attrs["function"]
                        if attrs.get("clock") == "true" or attrs.get("clock_gate_clock_pin") == "true":
                            cell.clock_pins.add(name)
                        if attrs.get("nextstate_type") == "scan_enable" or attrs.get("clock_gate_test_pin") == "true":
                            cell.scan_enable_pins.add(name)
                        if attrs.get("clock_gate_out_pin") == "true":
                            cell.gate_output = name
            cells[cell.name] = cell
    if not cells:
        raise InputError("the Liberty files hold no cells")
    return cells, fanout_limit or 8


# ---------------------------------------------------------------- DEF

def def_name(name):
    return name.replace("\\", "")


def section(text, name, path, required=True):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        if required:
            raise InputError(f"{path}: no complete {name} section")
        return 0, []
    statements = [item.strip() for item in match.group(2).split(";")]
    return int(match.group(1)), [item for item in statements if item.startswith("-")]


def read_def_components(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    return text, component_list(text, path)


def component_list(text, path):
    declared, statements = section(text, "COMPONENTS", path)
    components = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3:
            raise InputError(f"{path}: unreadable component '{statement[:60]}'")
        components[def_name(words[1])] = words[2]
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} cells, {len(components)} read")
    return components


def read_def(path):
    text, components = read_def_components(path)
    declared, statements = section(text, "PINS", path)
    ports = {}
    for statement in statements:
        words = statement.split()
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
        net = re.search(r"\+\s*NET\s+(\S+)", statement)
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not direction or not net:
            raise InputError(f"{path}: pin {words[1]} has no NET or DIRECTION")
        ports[def_name(words[1])] = (def_name(net.group(1)), direction.group(1))
    declared, statements = section(text, "NETS", path)
    nets = {}
    for statement in statements:
        head = statement.split(" + ", 1)[0]
        words = head.split(None, 2)
        name = def_name(words[1])
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = [(def_name(inst), def_name(pin)) for inst, pin in pins]
    if len(nets) != declared:
        raise InputError(f"{path}: NETS declares {declared} nets, {len(nets)} read")
    return components, ports, nets


# ---------------------------------------------------------------- reference netlist

def read_verilog_instances(path):
    """Instance name and master of each cell of a flat structural Verilog netlist."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read netlist {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    instances = {}
    for master, name in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(", text, re.M):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances[name.lstrip("\\")] = master
    if not instances:
        raise InputError(f"{path}: no cell instances found")
    return instances


# ---------------------------------------------------------------- tracing

class Design:
    def __init__(self, components, ports, nets, cells):
        missing = sorted({master for master in components.values() if master not in cells})
        if missing:
            raise InputError(f"no Liberty view for {', '.join(missing[:5])}")
        self.components = components
        self.cells = cells
        self.ports = ports
        self.nets = nets
        self.driver = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        port_of_net = {}
        for port, (net, direction) in ports.items():
            port_of_net.setdefault(net, []).append((port, direction))
        for net, pins in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    direction = ports.get(pin, (None, None))[1]
                    if direction == "INPUT":
                        self.driver[net] = ("port", pin)
                    else:
                        self.loads[net].append(("port", pin))
                    continue
                if inst not in components:
                    raise InputError(f"net {net} names cell {inst}, which COMPONENTS lacks")
                cell = cells[components[inst]]
                self.pin_net[inst, pin] = net
                if pin in cell.outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def cell(self, inst):
        return self.cells[self.components[inst]]

    def is_repeater(self, inst):
        return inst != "port" and self.cell(inst).kind in ("buffer", "inverter")

    def repeater_output(self, inst):
        return self.pin_net.get((inst, self.cell(inst).outputs[0]))

    def repeater_input(self, inst):
        return self.pin_net.get((inst, self.cell(inst).inputs[0]))

    def source(self, net):
        """The driver behind a net, through repeaters: ('port', name), (instance, pin) or None."""
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] != "port" and self.is_repeater(driver[0]):
                net = self.repeater_input(driver[0])
                continue
            return driver
        return None

    def end_loads(self, net, memo):
        """Pins behind a net through repeaters, as (instance, pin) or ('port', name)."""
        if net in memo:
            return memo[net]
        memo[net] = []
        found = []
        for inst, pin in self.loads.get(net, []):
            if inst != "port" and self.is_repeater(inst):
                output = self.repeater_output(inst)
                if output is not None:
                    found.extend(self.end_loads(output, memo))
                continue
            found.append((inst, pin))
        memo[net] = found
        return found

    def role(self, load):
        inst, pin = load
        if inst == "port":
            return "port"
        cell = self.cell(inst)
        if pin in cell.clock_pins:
            return "clock"
        if pin in cell.reset_pins:
            return "reset"
        if pin in cell.scan_enable_pins:
            return "scan_enable"
        if cell.kind == "antenna":
            return "antenna"
        return "data"

    def clock_root(self, driver):
        """The port of a clock, through clock gates and repeaters."""
        seen = set()
        while driver is not None and driver not in seen:
            seen.add(driver)
            if driver[0] == "port":
                return driver[1]
            cell = self.cell(driver[0])
            if not cell.clock_gate:
                return None
            clock_pin = next(iter(cell.clock_pins), None)
            driver = self.source(self.pin_net.get((driver[0], clock_pin)))
        return None


# ---------------------------------------------------------------- classification

def stage_of(inst, stages):
    for name, instances in stages:
        if inst in instances:
            return name
    return "later"


def net_kind(design, source, loads, fanout_limit):
    roles = Counter(design.role(load) for load in loads if design.role(load) != "antenna")
    total = sum(roles.values())
    if roles["clock"]:
        return "clock"
    if source is None:
        return "undriven"
    label = source[1] if source[0] == "port" else source[0]
    if total and roles["scan_enable"] * 2 >= total:
        return f"scan enable ({label})"
    if total and roles["reset"] * 2 >= total:
        return f"reset ({label})"
    if source[0] == "port" and total > fanout_limit:
        return f"port {source[1]}"
    return "data"


def read_used(path, components):
    """Spare cells that a change wired into the logic, checked against the layout's components."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the used list {path}: {error.strerror}")
    used = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 4:
            raise InputError(f"{path}:{number}: {len(words)} fields, not group, instance, master and function")
        _, name, master, _ = words
        if not SPARE_NAME.match(name):
            raise InputError(f"{name} of the used list is not a spare cell")
        if name not in components:
            raise InputError(f"{name} of the used list is not in the layout")
        if components[name] != master:
            raise InputError(f"{name} is {components[name]} in the layout and {master} in the used list")
        used.add(name)
    return used


def classify(design, fanout_limit, reference, stages, used=()):
    """Class of every instance: (class, detail) pairs, where detail names the step or the net."""
    memo = {}
    source_memo = {}
    classes = {}
    origin = {}

    def tree_of(net):
        if net not in source_memo:
            source = design.source(net)
            if source is None:
                root = net
            elif source[0] == "port":
                root = design.ports[source[1]][0]
            else:
                root = design.pin_net[source]
            loads = design.end_loads(root, memo)
            source_memo[net] = (source, loads)
        return source_memo[net]

    for inst, master in design.components.items():
        cell = design.cells[master]
        kind = cell.kind
        synthesized = reference is not None and inst in reference
        # Spares stay out of the total, so that it still compares with runs made before they were added.
        if SPARE_NAME.match(inst) and inst not in used:
            classes[inst] = ("spare cells (left out)", "")
            continue
        if inst in used:
            if kind == "flop":
                classes[inst] = ("flops", "used spare")
            elif kind == "clock gate":
                classes[inst] = ("clock gates, used spares", "used spare")
            else:
                classes[inst] = ("logic in used spares", "used spare")
            continue
        if kind == "fill":
            classes[inst] = ("fill (left out)", master)
            continue
        if kind == "macro":
            classes[inst] = ("SRAM macros (left out)", master)
            continue
        if kind == "flop":
            classes[inst] = ("flops", "")
            continue
        if kind == "clock gate":
            if CLOCK_GATE_NAME.match(inst):
                classes[inst] = ("clock gates, inferred", "")
            elif synthesized or reference is None:
                classes[inst] = ("clock gates, RTL", "")
            else:
                classes[inst] = ("clock gates, copies", "")
            continue
        if kind == "antenna":
            classes[inst] = ("antenna diodes", "")
            continue
        if kind == "tie":
            net = design.pin_net.get((inst, cell.outputs[0]))
            roles = Counter(design.role(load) for load in design.end_loads(net, memo)) if net else Counter()
            target = "reset pins" if roles["reset"] and roles["reset"] * 2 >= sum(roles.values()) else "other pins"
            classes[inst] = (f"tie cells, {target}", "")
            continue
        if kind == "logic" or synthesized:
            resized = synthesized and DRIVE_SUFFIX.sub("", reference[inst]) == DRIVE_SUFFIX.sub("", master) \
                and reference[inst] != master
            if synthesized or reference is None:
                classes[inst] = ("synthesized logic, resized" if resized else "synthesized logic", "")
            else:
                classes[inst] = ("logic added by repair", "")
            continue

        # Repeaters: by the net they repeat, and then by the step that added them
        step = stage_of(inst, stages) if stages else ""
        origin[inst] = step
        input_net = design.repeater_input(inst)
        output_net = design.repeater_output(inst)
        source, loads = tree_of(input_net)
        kind_of_net = net_kind(design, source, loads, fanout_limit)
        if kind_of_net == "clock":
            root = design.clock_root(source)
            if root is None:
                root = "unknown clock"
            behind = source is not None and source[0] != "port" and design.cell(source[0]).clock_gate
            classes[inst] = (f"clock tree, {root}", "behind gates" if behind else "ahead of gates")
            continue
        # Hold repair puts its cells between a port and the port's own buffer too, so hold comes first.
        if (HOLD_NAME.match(inst) or master.startswith("sg13g2_dlygate")) and not PORT_NAMES.match(inst):
            classes[inst] = ("hold buffers", step)
            continue
        driver = design.driver.get(input_net)
        if driver is not None and driver[0] == "port":
            classes[inst] = ("port buffers", "input")
            continue
        if any(load[0] == "port" for load in design.loads.get(output_net, [])):
            classes[inst] = ("port buffers", "output")
            continue
        if len(loads) > fanout_limit:
            classes[inst] = (f"fanout buffers, {kind_of_net}", step)
            continue
        if SLEW_NAMES.match(inst) or step == "placement":
            classes[inst] = ("slew and capacitance buffers", step)
            continue
        if stages:
            classes[inst] = ("setup repair buffers", step)
        else:
            classes[inst] = ("slew, capacitance or setup buffers", step)
    return classes, origin


ORDER = [
    "synthesized logic", "synthesized logic, resized", "logic added by repair", "logic in used spares", "flops",
    "clock gates, RTL", "clock gates, inferred", "clock gates, copies", "clock gates, used spares",
]
TAIL = [
    "slew and capacitance buffers", "setup repair buffers", "slew, capacitance or setup buffers",
    "hold buffers", "port buffers", "tie cells, reset pins", "tie cells, other pins", "antenna diodes",
]


def row_order(name):
    if name in ORDER:
        return (0, ORDER.index(name), name)
    if name.startswith("clock tree"):
        return (1, 0, name)
    if name.startswith("fanout buffers"):
        return (2, 0, name)
    if name in TAIL:
        return (3, TAIL.index(name), name)
    return (4, 0, name)


def open_spare_inputs(design):
    """Inputs of spare cells that no net reaches, as instance/pin names."""
    found = []
    for inst in sorted(design.components):
        if SPARE_NAME.match(inst):
            found += [f"{inst}/{pin}" for pin in design.cell(inst).inputs if (inst, pin) not in design.pin_net]
    return found


def summarize(design, classes, origin):
    table = defaultdict(lambda: [0, 0.0])
    detail = defaultdict(lambda: [0, 0.0])
    by_prefix = defaultdict(Counter)
    for inst, (name, extra) in classes.items():
        area = design.cells[design.components[inst]].area
        table[name][0] += 1
        table[name][1] += area
        if name.startswith("clock tree") or name == "port buffers":
            detail[f"{name}, {extra}"][0] += 1
            detail[f"{name}, {extra}"][1] += area
        if inst in origin:
            prefix = re.sub(r"[\d_]+$", "", re.split(r"\d", inst, 1)[0]) or "(numbered)"
            by_prefix[prefix][name] += 1
    return ({key: tuple(value) for key, value in table.items()}, {key: tuple(value) for key, value in detail.items()},
            {key: dict(value) for key, value in by_prefix.items()})


def print_rows(names, table, before, width):
    total = [0, 0.0, 0, 0.0]
    for name in names:
        count, area = table.get(name, (0, 0.0))
        old_count, old_area = before.get(name, (0, 0.0)) if before is not None else (0, 0.0)
        total = [total[0] + count, total[1] + area, total[2] + old_count, total[3] + old_area]
        if before is not None:
            print(f"{name:{width}s} {old_count:8d} {count:8d} {old_area:12.0f} {area:12.0f}")
        else:
            print(f"{name:{width}s} {count:8d} {area:12.0f}")
    return total


def print_table(table, detail, by_prefix, before=None):
    classes = before["classes"] if before else None
    if before:
        print(f"{'class':44s} {'before':>8s} {'after':>8s} {'area before':>12s} {'area after':>12s}")
    else:
        print(f"{'class':44s} {'cells':>8s} {'area um2':>12s}")
    names = sorted(set(table) | set(classes or {}), key=row_order)
    total = print_rows([name for name in names if "(left out)" not in name], table, classes, 44)
    if before:
        print(f"{'standard cells without fill':44s} {total[2]:8d} {total[0]:8d} {total[3]:12.0f} {total[1]:12.0f}")
    else:
        print(f"{'standard cells without fill':44s} {total[0]:8d} {total[1]:12.0f}")
    print_rows([name for name in names if "(left out)" in name], table, classes, 44)

    print("\nClock tree and port buffers in detail")
    old_detail = before.get("detail", {}) if before else None
    print_rows(sorted(set(detail) | set(old_detail or {})), detail, old_detail, 44)

    print("\nRepeaters by instance-name prefix and class")
    for prefix in sorted(by_prefix, key=lambda key: -sum(by_prefix[key].values())):
        parts = ", ".join(f"{name} {count}" for name, count in sorted(by_prefix[prefix].items(), key=lambda item: -item[1]))
        print(f"  {prefix:14s} {sum(by_prefix[prefix].values()):6d}  {parts}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF", help="placed or routed layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--synthesized", help="the synthesized netlist, which tells synthesized and resized cells")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="an earlier layout; a repeater counts as added by the first stage whose DEF holds it")
    parser.add_argument("--json", help="write the table to this file")
    parser.add_argument("--before", help="a table written by --json, printed beside this one")
    parser.add_argument("--used", help="spare cells that a change wired into the logic, counted in their rows")
    args = parser.parse_args()

    try:
        cells, fanout_limit = read_cells(args.liberty)
        components, ports, nets = read_def(args.def_file)
        if not components:
            raise InputError(f"{args.def_file}: no cells")
        design = Design(components, ports, nets, cells)
        used = read_used(args.used, components) if args.used else set()
        reference = read_verilog_instances(args.synthesized) if args.synthesized else None
        stages = []
        if reference is not None:
            stages.append(("synthesis", set(reference)))
        for item in args.stage:
            name, separator, path = item.partition("=")
            if not separator or not path:
                raise InputError(f"--stage wants NAME=DEF, not '{item}'")
            stages.append((name, set(read_def_components(path)[1])))
        before = None
        if args.before:
            try:
                before = json.loads(Path(args.before).read_text())
                before = {part: {name: tuple(value) for name, value in before[part].items()} for part in ("classes", "detail")}
            except (OSError, ValueError, KeyError, TypeError) as error:
                raise InputError(f"cannot read the earlier table {args.before}: {error}")
    except InputError as error:
        print(f"ERROR {error}")
        sys.exit(1)

    classes, origin = classify(design, fanout_limit, reference, stages, used)
    table, detail, by_prefix = summarize(design, classes, origin)
    print(f"layout {args.def_file}: {len(components)} instances, fanout limit {fanout_limit}")
    print_table(table, detail, by_prefix, before)
    if args.used:
        rows = Counter(classes[inst][0] for inst in used)
        area = sum(design.cell(inst).area for inst in used)
        print(f"\nUsed spares: {len(used)} cells, {area:.0f} um2, in the rows "
              + ", ".join(f"'{name}' {count}" for name, count in sorted(rows.items(), key=lambda item: row_order(item[0]))))
    if args.json:
        Path(args.json).write_text(json.dumps({"layout": args.def_file, "classes": table, "detail": detail,
                                               "prefixes": by_prefix}, indent=1) + "\n")

    # A floating spare input draws current, so every one must be tied.
    floating = open_spare_inputs(design)
    if floating:
        print(f"\nFAIL {len(floating)} spare inputs are open, such as {', '.join(floating[:3])}")
        sys.exit(1)


if __name__ == "__main__":
    main()
