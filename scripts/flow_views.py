"""The layout views that the checks read: the flow's latest DEF, its netlist, parasitics and kit files."""

import os
import shutil
import subprocess
from pathlib import Path

from bench_runs import ROOT, PDK_ROOT, CheckError, design

RESULTS = ROOT / "build" / "flow" / "results"
HANDOFF = ROOT / "build" / "handoff"
LAYOUTS = ["final.def", "routed.def", "5_1_grt.def", "4_cts.def", "placed.def"]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"
SRAM = PDK_ROOT / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"


def latest_layout():
    for name in LAYOUTS:
        if (RESULTS / name).is_file():
            return RESULTS / name
    raise CheckError(f"no layout in {RESULTS} ({', '.join(LAYOUTS)})")


def typical_spef(layout):
    """Extracted typical parasitics of the final layout, where they are newer than it."""
    spef = HANDOFF / "ist_top_typ.spef"
    if layout.name == "final.def" and spef.is_file() and spef.stat().st_mtime >= layout.stat().st_mtime:
        return spef
    return None


def routed(layout):
    return Path(layout).name in ("final.def", "routed.def")


# The flow's rules, which sign-off also extracts with at the typical corner
def typical_rc_rules():
    return PLATFORM / "rcx_patterns.rules"


def tech_lef():
    return PLATFORM / "lef" / "sg13g2_tech.lef"


def cell_lefs():
    return [PLATFORM / "lef" / "sg13g2_stdcell.lef"] + [SRAM / "lef" / f"{macro}.lef" for macro in design()["macros"]]


def typical_liberty():
    return ([PLATFORM / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
            + [SRAM / "lib" / f"{macro}_typ_1p20V_25C.lib" for macro in design()["macros"]])


def wire_rc():
    return PLATFORM / "setRC.tcl"


def shown(path):
    path = Path(path).absolute()
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def write_netlist(layout, netlist, threads=1):
    """The netlist of a DEF, written by OpenROAD, so that netlist and layout always agree."""
    if shutil.which("openroad") is None:
        raise CheckError("openroad is not on PATH")
    netlist = Path(netlist)
    netlist.parent.mkdir(parents=True, exist_ok=True)
    netlist = netlist.absolute()
    script = netlist.with_suffix(".tcl")
    lines = [f"read_lef {tech_lef()}"] + [f"read_lef {lef}" for lef in cell_lefs()]
    lines += [f"read_def {Path(layout).resolve()}", f"write_verilog {netlist.resolve()}"]
    script.write_text("\n".join(lines) + "\n")
    log = netlist.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(threads), str(script.absolute())],
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"OpenROAD wrote no netlist from {layout}, see {log}")
    return netlist
