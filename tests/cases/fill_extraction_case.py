#!/usr/bin/env python3
"""Writes the small extraction case of the fill: one 180 um Metal3 net alone, beside fill held by the database, and
beside the same fill as shapes of the ground net, at 0.42 um and 1.5 um."""

import argparse
from pathlib import Path

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fill_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
PINS 2 ;
- a + NET a + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 10000 50190 ) N ;
- b + NET a + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -100 ) ( 100 100 ) + FIXED ( 190000 50190 ) N ;
END PINS
"""

NET = """NETS 1 ;
- a ( PIN a ) ( PIN b ) + USE SIGNAL
  + ROUTED Metal3 ( 10000 50190 ) ( 190000 50190 ) ;
END NETS
"""

# The wire is 0.2 um wide on y = 50.19 um, so its edges lie at 50.09 and 50.29 um
WIRE_TOP = 50290
WIRE_BOTTOM = 50090


def squares(gap):
    """5 x 2 um squares every 6 um along the wire, above and below it, gap in nm"""
    boxes = []
    for x in range(20000, 180000, 6000):
        boxes.append((x, WIRE_TOP + gap, x + 5000, WIRE_TOP + gap + 2000))
        boxes.append((x, WIRE_BOTTOM - gap - 2000, x + 5000, WIRE_BOTTOM - gap))
    return boxes


def as_fill(boxes):
    lines = [f"FILLS {len(boxes)} ;"]
    lines += [f"- LAYER Metal3 RECT ( {x0} {y0} ) ( {x1} {y1} ) ;" for x0, y0, x1, y1 in boxes]
    return "\n".join(lines + ["END FILLS", ""])


def as_ground(boxes):
    lines = ["SPECIALNETS 1 ;", "- VSS + USE GROUND"]
    lines += [f"  + RECT Metal3 ( {x0} {y0} ) ( {x1} {y1} )" for x0, y0, x1, y1 in boxes]
    return "\n".join(lines + ["  ;", "END SPECIALNETS", ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)

    cases = {"none": HEADER + NET, "fill_0p42": HEADER + NET + as_fill(squares(420))}
    for name, gap in (("ground_0p42", 420), ("ground_1p5", 1500)):
        cases[name] = HEADER + as_ground(squares(gap)) + NET
    for name, text in cases.items():
        (folder / f"{name}.def").write_text(text + "END DESIGN\n")
    print(" ".join(cases))


if __name__ == "__main__":
    main()
