#!/usr/bin/env python3
"""Shows on release 2.0's netlist that the STATUS select and the old next value of each output word bit that the
change muxes are never high together, so that a mux2 on that select adds the flag to the bit without changing it
otherwise. Each bit's cone is written as SMT-LIB and handed to z3, with the outputs of flops, macros and ports as
free inputs. A control bit, which the outcome flags already enter through that select, must be satisfiable."""

import argparse
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"sdf|dfr|dll|lgcp|tie|^RM_")
OUTPUTS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or pin.startswith("A_DOUT"):
                drivers[net] = (name, pin)
    return cells, drivers


def function(kind, pin):
    inputs = " ".join(pin[name] for name in "ABCD" if name in pin)
    table = {
        "inv": lambda: f"(not {pin.get('A')})",
        "buf": lambda: pin.get("A"),
        "nand": lambda: f"(not (and {inputs}))",
        "and": lambda: f"(and {inputs})",
        "nor": lambda: f"(not (or {inputs}))",
        "or": lambda: f"(or {inputs})",
        "nor2b": lambda: f"(not (or {pin.get('A')} (not {pin.get('B_N')})))",
        "nand2b": lambda: f"(not (and (not {pin.get('A_N')}) {pin.get('B')}))",
        "a21oi": lambda: f"(not (or (and {pin.get('A1')} {pin.get('A2')}) {pin.get('B1')}))",
        "a21o": lambda: f"(or (and {pin.get('A1')} {pin.get('A2')}) {pin.get('B1')})",
        "o21ai": lambda: f"(not (and (or {pin.get('A1')} {pin.get('A2')}) {pin.get('B1')}))",
        "a22oi": lambda: f"(not (or (and {pin.get('A1')} {pin.get('A2')}) (and {pin.get('B1')} {pin.get('B2')})))",
        "a221oi": lambda: (f"(not (or (and {pin.get('A1')} {pin.get('A2')}) (and {pin.get('B1')} {pin.get('B2')})"
                           f" {pin.get('C1')}))"),
        "mux2": lambda: f"(ite {pin.get('S')} {pin.get('A1')} {pin.get('A0')})",
        "xor2": lambda: f"(xor {pin.get('A')} {pin.get('B')})",
        "xnor2": lambda: f"(not (xor {pin.get('A')} {pin.get('B')}))",
    }
    base = re.sub(r"\d+$", "", kind) if kind not in table else kind
    if base not in table:
        raise SystemExit(f"no function for cell kind {kind}")
    return table[base]()


class Cones:
    def __init__(self, cells, drivers):
        self.cells, self.drivers = cells, drivers
        self.names, self.lines, self.done = {}, [], set()

    def name(self, net):
        return self.names.setdefault(net, f"n{len(self.names)}")

    def build(self, net):
        if net in self.done:
            return
        self.done.add(net)
        source = self.drivers.get(net)
        if source is None or SEQUENTIAL.search(self.cells[source[0]][0]):
            self.lines.append(f"(declare-const {self.name(net)} Bool)")
            return
        master, pins = self.cells[source[0]]
        kind = master.replace("sg13g2_", "").rsplit("_", 1)[0]
        inputs = {}
        for pin, other in pins.items():
            if pin not in OUTPUTS:
                self.build(other)
                inputs[pin] = self.name(other)
        self.lines.append(f"(define-fun {self.name(net)} () Bool {function(kind, inputs)})")


def next_value(cells, bit):
    for name, (master, pins) in cells.items():
        if name.startswith(f"\\u_command.out_data[{bit}]$"):
            return pins["D"]
    raise SystemExit(f"no output word flop for bit {bit}")


def both_high(cones, select, old):
    query = "\n".join(cones.lines) + f"\n(assert (and {cones.name(select)} {cones.name(old)}))\n(check-sat)\n"
    result = subprocess.run(["z3", "-in"], input=query, capture_output=True, text=True)
    verdict = result.stdout.strip()
    if verdict not in ("sat", "unsat"):
        raise SystemExit(f"z3 gave no verdict: {verdict} {result.stderr.strip()}")
    return verdict == "sat"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--select", required=True, help="net of the STATUS select")
    parser.add_argument("--bits", type=int, nargs="+", default=[56, 57, 58, 59])
    parser.add_argument("--control", type=int, default=48, help="a bit that the select already drives")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    if args.select not in drivers:
        raise SystemExit(f"no driver of {args.select}")
    cones = Cones(cells, drivers)
    cones.build(args.select)
    failed = False
    for bit in args.bits + [args.control]:
        old = next_value(cells, bit)
        cones.build(old)
        together = both_high(cones, args.select, old)
        expected = bit == args.control
        print(f"bit {bit}: select and old next value {'can' if together else 'never'} be high together"
              + ("" if together == expected else "  FAIL"))
        failed |= together != expected
    if failed:
        sys.exit(1)
    print(f"bits {' '.join(map(str, args.bits))} may take the flag through a mux2 on {args.select}")


if __name__ == "__main__":
    main()
