#!/usr/bin/env python3
"""Writes the design description of the patched sources, with every path moved under the copy."""

import json
import sys

source, copy = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(paths):
    return [f"{copy}/{path}" for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"])
bench["data"] = moved(bench["data"])
design["model"] = f"{copy}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
