#!/usr/bin/env python3
"""Writes the spare layouts of the cell breakdown's test: a spare group beside two flops, and a copy with an open input."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
CLOCK_NETS = {"clk_a", "n_clk", "spare_00_gclk"}
SPARES = [
    ("flop0", "sg13g2_sdfrbpq_1"), ("flop1", "sg13g2_sdfrbpq_1"), ("gate", "sg13g2_slgcp_1"), ("mux2", "sg13g2_mux2_1"),
    ("nand2", "sg13g2_nand2_1"), ("nor2", "sg13g2_nor2_1"), ("a21oi", "sg13g2_a21oi_1"), ("o21ai", "sg13g2_o21ai_1"),
    ("inv0", "sg13g2_inv_1"), ("inv1", "sg13g2_inv_1"), ("buf", "sg13g2_buf_1"), ("tielo0", "sg13g2_tielo"),
    ("tielo1", "sg13g2_tielo"), ("tielo2", "sg13g2_tielo"), ("tiehi", "sg13g2_tiehi"),
]
LOW_PINS = [
    ("flop0", "D"), ("flop0", "SCD"), ("flop0", "SCE"), ("flop1", "D"), ("flop1", "SCD"), ("flop1", "SCE"),
    ("gate", "SCE"), ("mux2", "A0"), ("mux2", "A1"), ("mux2", "S"), ("nand2", "A"), ("nand2", "B"),
    ("nor2", "A"), ("nor2", "B"), ("a21oi", "A1"), ("a21oi", "A2"), ("a21oi", "B1"), ("o21ai", "A1"), ("o21ai", "A2"),
    ("o21ai", "B1"), ("inv0", "A"), ("inv1", "A"), ("buf", "A"),
]


def layout(open_pin=None):
    components = [("clkbuf_0_clk_a", "sg13g2_buf_8"), ("f0", "sg13g2_sdfrbpq_1"), ("f1", "sg13g2_sdfrbpq_1"),
                  ("tie1", "sg13g2_tiehi")]
    components += [(f"spare_00_{role}", master) for role, master in SPARES]

    # Two design flops on the clock that also feeds the spare gate
    nets = [
        ("clk_a", ["( PIN clk_a )", "( clkbuf_0_clk_a A )"]),
        ("n_clk", ["( clkbuf_0_clk_a X )", "( f0 CLK )", "( f1 CLK )", "( spare_00_gate CLK )"]),
        ("din", ["( PIN din )", "( f0 D )", "( f0 SCD )"]),
        ("se", ["( PIN se )", "( f0 SCE )", "( f1 SCE )"]),
        ("n_q0", ["( f0 Q )", "( f1 D )", "( f1 SCD )"]),
        ("dout", ["( f1 Q )", "( PIN dout )"]),
        ("n_tie", ["( tie1 L_HI )", "( f0 RESET_B )", "( f1 RESET_B )"]),
    ]

    # Spare group, tied as the flow ties it
    nets += [
        ("spare_00_gclk", ["( spare_00_gate GCLK )", "( spare_00_flop0 CLK )", "( spare_00_flop1 CLK )"]),
        ("spare_00_high", ["( spare_00_tiehi L_HI )", "( spare_00_flop0 RESET_B )", "( spare_00_flop1 RESET_B )",
                           "( spare_00_gate GATE )"]),
    ]
    for tie in range(3):
        pins = [f"( spare_00_{role} {pin} )" for role, pin in LOW_PINS[8 * tie:8 * tie + 8] if (role, pin) != open_pin]
        nets.append((f"spare_00_low{tie}", [f"( spare_00_tielo{tie} L_LO )"] + pins))
    ports = [("clk_a", "INPUT"), ("se", "INPUT"), ("din", "INPUT"), ("dout", "OUTPUT")]

    lines = ["# Written by tests/cases/spare_breakdown_case.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN spare_breakdown ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {1000 + 2000 * index} 3780 ) N ;"
              for index, (name, master) in enumerate(components)]
    lines += ["END COMPONENTS", f"PINS {len(ports)} ;"]
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE {'CLOCK' if name in CLOCK_NETS else 'SIGNAL'} ;"
              for name, direction in ports]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"    - {name} {' '.join(items)} + USE {'CLOCK' if name in CLOCK_NETS else 'SIGNAL'} ;" for name, items in nets]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def main():
    (HERE / "spare_breakdown.def").write_text(layout())
    (HERE / "spare_breakdown_open.def").write_text(layout(open_pin=("nand2", "B")))


if __name__ == "__main__":
    main()
