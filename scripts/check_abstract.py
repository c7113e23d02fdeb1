#!/usr/bin/env python3
"""Reads the block's LEF abstract back and compares it with the final DEF and with the pin map of the integration notes."""

import argparse
import re
import sys
from pathlib import Path

SIGNAL_LAYERS = {"west": "Metal3", "east": "Metal3", "north": "Metal2", "south": "Metal2"}
SUPPLY_LAYER = "TopMetal2"
SUPPLY_TAPS = {"west": 3, "east": 3}
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def bits(name, width):
    return [f"{name}[{index}]" for index in range(width)]


def core_group(core):
    """A core's pins along its edge: the controls, then each channel's chain_in beside its chain_out."""
    names = [f"ch{core}_scan_enable", f"ch{core}_clock_enable", f"core{core}_quiesce_req", f"core{core}_isolate",
             f"core{core}_safe_state", f"core{core}_quiesce_ack", f"core{core}_wake"]
    for channel in range(128):
        names += [f"ch{core}_chain_in[{channel}]", f"ch{core}_chain_out[{channel}]"]
    return names


def pin_map():
    """Pins of each edge in order, west and east from south to north, north and south from west to east."""
    packet = (["rst_fabric_n", "clk_fabric", "pkt_in_valid", "pkt_in_last"] + bits("pkt_in_data", 64)
              + ["pkt_in_ready", "pkt_out_valid", "pkt_out_last"] + bits("pkt_out_data", 64) + ["pkt_out_ready"])
    test = ["clk_core", "rst_core_n", "timebase_tick", "test_mode", "scan_enable"]
    for chain in range(16):
        test += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    return {"west": core_group(0), "north": core_group(1) + packet, "east": core_group(2),
            "south": core_group(3) + test}


def read_lef(path, macro):
    text = Path(path).read_text()
    start = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$", text, re.M)
    if not start:
        raise SystemExit(f"FAIL no MACRO {macro} in {path}")
    body = text[start.end():text.index(f"END {macro}", start.end())]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    origin = re.search(r"ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        ports = []
        for port in re.finditer(r"PORT(.*?)END", pin_body, re.S):
            layer = None
            for line in port.group(1).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    ports.append((layer, tuple(float(value) for value in words[1:5])))
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
                      "ports": ports}
    obstructions = {}
    obs = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obs:
        layer = None
        for line in obs.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return {"size": tuple(float(value) for value in size.groups()) if size else None,
            "origin": tuple(float(value) for value in origin.groups()) if origin else (0.0, 0.0),
            "pins": pins, "obstructions": obstructions}


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = {}
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        ports = []
        for port in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry):
            layer = port.group(1)
            x0, y0, x1, y1, x, y = (float(port.group(index)) / units for index in range(2, 8))
            if port.group(8) != "N":
                raise SystemExit(f"FAIL pin {name} is placed {port.group(8)}, which this check does not turn")
            ports.append((layer, (x + x0 - die[0], y + y0 - die[1], x + x1 - die[0], y + y1 - die[1])))
        pins[name] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else "SIGNAL",
                      "ports": ports}
    special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")] if "\nSPECIALNETS" in text else ""
    grid_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+) ", special)) & set(ROUTING_LAYERS)
    return {"size": (die[2] - die[0], die[3] - die[1]), "pins": pins, "grid_layers": grid_layers}


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    touching = [edge for edge, hit in (("west", x0 <= 1e-6), ("east", abs(x1 - width) <= 1e-6),
                                         ("south", y0 <= 1e-6), ("north", abs(y1 - height) <= 1e-6)) if hit]
    return touching[0] if len(touching) == 1 else "none" if not touching else "+".join(touching)


def along(rect, edge):
    x0, y0, x1, y1 = rect
    return (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--macro", default="ist_top")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef, args.macro)
        layout = read_def(args.layout)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL cannot read the views: {error}")
        return 1
    faults = []
    size = layout["size"]

    # Outline
    if lef["size"] is None or any(abs(a - b) > 1e-6 for a, b in zip(lef["size"], size)):
        faults.append(f"size {lef['size']} differs from the die {size}")
    if any(abs(value) > 1e-6 for value in lef["origin"]):
        faults.append(f"origin {lef['origin']} is not 0 0")

    # Every pin of the DEF in the LEF, with the same direction, layer and shape
    missing = sorted(set(layout["pins"]) - set(lef["pins"]))
    extra = sorted(set(lef["pins"]) - set(layout["pins"]))
    if missing:
        faults.append(f"{len(missing)} pins of the DEF are not in the LEF, {missing[0]} among them")
    if extra:
        faults.append(f"{len(extra)} pins of the LEF are not in the DEF, {extra[0]} among them")
    for name in sorted(set(layout["pins"]) & set(lef["pins"])):
        mine, theirs = lef["pins"][name], layout["pins"][name]
        if mine["direction"] != theirs["direction"]:
            faults.append(f"pin {name} is {mine['direction']} in the LEF and {theirs['direction']} in the DEF")
        shapes = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in mine["ports"])
        placed = sorted((layer, tuple(round(value, 3) for value in rect)) for layer, rect in theirs["ports"])
        if shapes != placed:
            faults.append(f"pin {name} has other shapes in the LEF ({shapes[:1]}) than in the DEF ({placed[:1]})")

    # Signal pins against the pin map: edge, layer and order
    expected = pin_map()
    mapped = {name for names in expected.values() for name in names}
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unmapped = sorted(set(signals) - mapped)
    if unmapped:
        faults.append(f"{len(unmapped)} pins are not in the pin map, {unmapped[0]} among them")
    for edge, names in expected.items():
        found = []
        for name in names:
            pin = signals.get(name)
            if pin is None or not pin["ports"]:
                faults.append(f"pin {name} of the {edge} edge is not in the LEF")
                continue
            layer, rect = pin["ports"][0]
            place = edge_of(rect, size)
            if place != edge:
                faults.append(f"pin {name} is on the {place} edge, not the {edge} edge")
                continue
            if layer != SIGNAL_LAYERS[edge]:
                faults.append(f"pin {name} is on {layer}, not {SIGNAL_LAYERS[edge]}")
            found.append((along(rect, edge), name))
        order = [name for _, name in sorted(found)]
        wanted = [name for name in names if name in order]
        for position, (have, want) in enumerate(zip(order, wanted)):
            if have != want:
                faults.append(f"{edge} edge: position {position + 1} holds {have} where the pin map has {want}")
                break
        print(f"{edge:5} edge: {len(found)} of {len(names)} pins, on {SIGNAL_LAYERS[edge]}")

    # Supply taps
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(rail)
        if pin is None:
            faults.append(f"no supply pin {rail}")
            continue
        if pin["use"] != use:
            faults.append(f"{rail} has USE {pin['use']}, not {use}")
        count = {}
        for layer, rect in pin["ports"]:
            if layer != SUPPLY_LAYER:
                faults.append(f"{rail} has a tap on {layer}, not {SUPPLY_LAYER}")
            place = edge_of(rect, size)
            count[place] = count.get(place, 0) + 1
        if count != SUPPLY_TAPS:
            faults.append(f"{rail} taps by edge {count}, not {SUPPLY_TAPS}")
        print(f"{rail}: {len(pin['ports'])} taps, {count}")

    # Obstructions: the signal layers and the grid's layers, each over the whole outline
    wanted = set(ROUTING_LAYERS[:5]) | layout["grid_layers"]
    have = set(lef["obstructions"])
    for layer in sorted(wanted - have, key=ROUTING_LAYERS.index):
        faults.append(f"no obstruction on {layer}, which the layout uses")
    for layer in sorted(have - wanted):
        faults.append(f"obstruction on {layer}, which the layout does not use")
    for layer in sorted(wanted & have, key=ROUTING_LAYERS.index):
        covers = any(x0 <= 1e-6 and y0 <= 1e-6 and x1 >= size[0] - 1e-6 and y1 >= size[1] - 1e-6
                     for x0, y0, x1, y1 in lef["obstructions"][layer])
        if not covers:
            faults.append(f"the obstruction on {layer} does not cover the whole outline")
    print(f"size {lef['size'][0]} x {lef['size'][1]} um; obstructions on {', '.join(sorted(have, key=ROUTING_LAYERS.index))}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"abstract: {len(lef['pins'])} pins, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
