#!/usr/bin/env python3
"""Writes copies of hand-off views with known faults, for the tests that show each view check failing."""

import argparse
import re
import sys
from pathlib import Path


def lef(source, target):
    """Swaps the shapes of ch1_chain_in[5] and ch1_chain_out[5], moves one VDD tap to TopMetal1 and drops the Metal4 obstruction."""
    text = Path(source).read_text()
    ports = {}
    for name in ("ch1_chain_in[5]", "ch1_chain_out[5]"):
        match = re.search(rf"^  PIN {re.escape(name)}\n.*?(    PORT\n.*?    END\n)", text, re.M | re.S)
        if not match:
            raise SystemExit(f"no pin {name} in {source}")
        ports[name] = match
    first, second = ports["ch1_chain_in[5]"], ports["ch1_chain_out[5]"]
    if first.start(1) > second.start(1):
        first, second = second, first
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])
    text, count = re.subn(r"(  PIN VDD\n.*?PORT\n\s*LAYER )TopMetal2", r"\1TopMetal1", text, count=1, flags=re.S)
    if not count:
        raise SystemExit(f"no VDD tap on TopMetal2 in {source}")
    text, count = re.subn(r"\n    LAYER Metal4 ;\n     RECT [^\n]*;", "", text, count=1)
    if not count:
        raise SystemExit(f"no Metal4 obstruction in {source}")
    Path(target).write_text(text)


def liberty(source, target, pin, delta):
    """Adds delta (ns) to every delay of the late clock-to-output group of one pin, the one without an sdf_cond."""
    text = Path(source).read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"no pin {pin} in {source}")
    stop = text.find("\n    }\n", start)
    group = None
    for match in re.finditer(r"\n      timing\(\) \{\n(.*?)\n      \}(?=\n)", text[start:stop + 1], re.S):
        if "timing_type : rising_edge" in match.group(1) and "sdf_cond" not in match.group(1):
            group = (start + match.start(1), start + match.end(1))
            break
    if group is None:
        raise SystemExit(f"no late clock-to-output group for {pin} in {source}")

    def shifted(match):
        values = [f"{float(value) + delta:.5g}" for value in match.group(1).split(",")]
        return '"' + ",".join(values) + '"'

    body = text[group[0]:group[1]]
    for table in ("cell_rise", "cell_fall"):
        table_start = body.find(table)
        if table_start < 0:
            raise SystemExit(f"no {table} for {pin} in {source}")
        table_end = body.find("}", table_start)
        part = re.sub(r'"([-\d.,e]+)"', shifted, body[table_start:table_end])
        body = body[:table_start] + part + body[table_end:]
    Path(target).write_text(text[:group[0]] + body + text[group[1]:])


def spef(source, target, net, factor):
    """Scales every capacitance of one net."""
    lines = Path(source).read_text().splitlines(keepends=True)
    index = next((line.split()[0] for line in lines if line.startswith("*") and line.split()[1:2] == [net]), None)
    if index is None:
        raise SystemExit(f"no net {net} in {source}")
    inside = section = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["*D_NET"]:
            inside = words[1] == index
            if inside:
                words[2] = f"{float(words[2]) * factor:.6g}"
                lines[number] = " ".join(words) + "\n"
            section = False
        elif inside and words[:1] == ["*CAP"]:
            section = True
        elif inside and words and words[0].startswith("*"):
            section = False
        elif inside and section and words:
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            lines[number] = " ".join(words) + "\n"
    Path(target).write_text("".join(lines))


def sdc(source, target, clock, period, port, delay, hold):
    """Gives a clock another period and a port another max delay, or holds a port at a case value."""
    text = Path(source).read_text()
    if hold is not None:
        name, value = hold.split("=")
        text += f"set_case_analysis {value} [get_ports {{{name}}}]\n"
    if period is not None:
        text, count = re.subn(rf"^(create_clock -name {re.escape(clock)} -period )\S+", rf"\g<1>{period:.4f}", text,
                              count=1, flags=re.M)
        if not count:
            raise SystemExit(f"no clock {clock} in {source}")
    if delay is not None:
        pattern = rf"^(set_(?:in|out)put_delay )\S+( [^\n]*-max [^\n]*\[get_ports \{{{re.escape(port)}\}}\])$"
        text, count = re.subn(pattern, rf"\g<1>{delay:.4f}\g<2>", text, flags=re.M)
        if not count:
            raise SystemExit(f"no max delay of port {port} in {source}")
    Path(target).write_text(text)


def spares(source, target, move, distance, remove):
    """Moves one spare cell to the right and leaves out another."""
    lines = Path(source).read_text().splitlines(keepends=True)
    found = set()
    kept = []
    for line in lines:
        words = line.split()
        if len(words) == 5 and words[1] == move:
            words[3] = f"{float(words[3]) + distance:.3f}"
            line = " ".join(words) + "\n"
            found.add(move)
        elif len(words) == 5 and words[1] == remove:
            found.add(remove)
            continue
        kept.append(line)
    for name in (move, remove):
        if name not in found:
            raise SystemExit(f"no spare {name} in {source}")
    Path(target).write_text("".join(kept))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", choices=["lef", "liberty", "spef", "sdc", "spares"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", default="ch1_chain_in[0]", help="Liberty: the pin whose arc changes")
    parser.add_argument("--delta", type=float, default=0.2, help="Liberty: ns added to the arc")
    parser.add_argument("--net", default="scan_out[0]", help="SPEF: the net whose capacitance changes")
    parser.add_argument("--factor", type=float, default=1.5, help="SPEF: factor on that capacitance")
    parser.add_argument("--clock", default="clk_core", help="SDC: the clock whose period changes")
    parser.add_argument("--period", type=float, help="SDC: the clock's new period in ns")
    parser.add_argument("--port", default="core2_wake", help="SDC: the port whose max delay changes")
    parser.add_argument("--delay", type=float, help="SDC: the port's new max delay in ns")
    parser.add_argument("--hold", help="SDC: PORT=VALUE, a case value added for that port")
    parser.add_argument("--move", default="spare_07_nand2", help="spares: the cell that moves")
    parser.add_argument("--distance", type=float, default=0.48, help="spares: um the cell moves to the right")
    parser.add_argument("--remove", default="spare_21_flop1", help="spares: the cell left out of the list")
    args = parser.parse_args()
    if args.view == "sdc":
        sdc(args.source, args.target, args.clock, args.period, args.port, args.delay, args.hold)
    elif args.view == "spares":
        spares(args.source, args.target, args.move, args.distance, args.remove)
    elif args.view == "lef":
        lef(args.source, args.target)
    elif args.view == "liberty":
        liberty(args.source, args.target, args.pin, args.delta)
    else:
        spef(args.source, args.target, args.net, args.factor)
    return 0


if __name__ == "__main__":
    sys.exit(main())
