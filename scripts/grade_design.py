#!/usr/bin/env python3
"""Writes the design description of the 133 MHz grade: design.json with clk_core at 7.5 ns."""

import json
import sys

CORE_PERIOD_NS = 7.5

source, target = sys.argv[1], sys.argv[2]
design = json.load(open(source))
core = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(core) != 1 or design["clocks"][0] is not core[0]:
    sys.exit(f"{source}: clk_core is not the first and only core clock")
core[0]["period_ns"] = CORE_PERIOD_NS
core[0]["target_ns"] = CORE_PERIOD_NS
with open(target, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
