"""Builds and runs the top-level testbench for the project's own checks."""

import json
import os
import re
import shutil
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ROOT
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_MODELS = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
SRAM_MODELS = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
FIGURE = re.compile(r"^FIGURE (\w+) (-?[\d.]+)")


class CheckError(Exception):
    """A check that cannot run, which counts as a failure."""


def use_sources(folder):
    """Takes design.json and the check harnesses from another source tree, such as the patched copy of an ECO."""
    global SOURCES
    SOURCES = ROOT / folder if folder else ROOT
    if not (SOURCES / "design.json").is_file():
        raise SystemExit(f"FAIL no design.json in {folder}")


def source(name):
    """A file of the source tree, as a path from the repository root."""
    return os.path.relpath(SOURCES / name, ROOT)


DESIGN = None


def use_design(path):
    """Takes the design description from another file, such as a speed grade's, with the sources unchanged."""
    global DESIGN
    DESIGN = ROOT / path if path else None
    if DESIGN and not DESIGN.is_file():
        raise SystemExit(f"FAIL no design description {path}")


def design():
    return json.loads((DESIGN or SOURCES / "design.json").read_text())


def bench_files(override=None):
    """The bench sources, from design.json unless given."""
    bench = design()["bench"]
    files = override or bench["files"]
    missing = [name for name in files if not (ROOT / name).is_file()]
    if missing:
        raise CheckError(f"bench file missing: {' '.join(missing)} (design.json lists {' '.join(bench['files'])})")
    return files


def rtl_files(replace=None):
    """The RTL in design.json order, with some files swapped for copies."""
    replace = replace or {}
    files = []
    for name in design()["files"]:
        files.append(str(replace.get(name, ROOT / name)))
    return files


def kit_models(macros=True):
    """Verilog models of the standard cells and of the design's SRAM macros."""
    models = [CELL_MODELS / "sg13g2_udp.v", CELL_MODELS / "sg13g2_stdcell.v"]
    if macros:
        models.append(SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
        models += [SRAM_MODELS / f"{macro}.v" for macro in design()["macros"]]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        raise CheckError(f"kit model missing: {' '.join(missing)}")
    return [str(path) for path in models]


def verilator_build(folder, top, sources, threads, options=(), log_name="build.log"):
    """Compiles sources into folder/top with Verilator and returns the executable."""
    if shutil.which("verilator") is None:
        raise CheckError("verilator is not on PATH")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", "1ns/1ps", "--top-module", top, "--Mdir", str(folder / "obj"), "-o", top,
               *options, *sources]
    log = folder / log_name
    started = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = "".join(log.read_text().splitlines(keepends=True)[-20:])
        raise CheckError(f"Verilator build failed, see {log}\n{tail}")
    return folder / "obj" / top, time.monotonic() - started


def run(executable, plusargs, log, period_ns=None, timeout=1800):
    """Runs one bench run from the project root; returns its output and run time."""
    command = [str(executable), *plusargs.split()]
    if period_ns is not None:
        command.append(f"+period_ns={period_ns}")
    started = time.monotonic()
    with open(log, "w") as handle:
        subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return Path(log).read_text(), time.monotonic() - started


def figures(output):
    values = {}
    for line in output.splitlines():
        match = FIGURE.match(line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def verdict(output):
    """PASS or FAIL as the bench's last verdict line says, else NONE."""
    found = "NONE"
    for line in output.splitlines():
        if line.startswith("BENCH PASS"):
            found = "PASS"
        elif line.startswith("BENCH FAIL"):
            found = "FAIL"
    return found


def core_period():
    return design()["clocks"][0]["period_ns"]
