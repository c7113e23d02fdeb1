#!/usr/bin/env python3
"""Writes the small layouts of the cell breakdown's test: one of each kind of cell, and a copy cut short in its nets."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
FLOPS = [f"f{index}" for index in range(11)]
CLOCK_NETS = {"clk_a", "n_clk0", "n_gclk", "n_gclk_leaf"}


def pins(pin, flops):
    return [f"( {flop} {pin} )" for flop in flops]


def layout():
    components = [
        ("input1", "sg13g2_buf_1"), ("input2", "sg13g2_buf_1"), ("input3", "sg13g2_buf_1"), ("output1", "sg13g2_buf_1"),
        ("clkbuf_0_clk_a", "sg13g2_buf_8"), ("clockgate$_1", "sg13g2_slgcp_1"), ("clkbuf_leaf_0", "sg13g2_buf_2"),
    ]
    components += [(flop, "sg13g2_sdfrbpq_1") for flop in FLOPS]
    components += [
        ("rebuffer1", "sg13g2_buf_1"), ("rst_and", "sg13g2_and2_1"), ("fanout12", "sg13g2_buf_2"),
        ("hold1", "sg13g2_dlygate4sd3_1"), ("tie1", "sg13g2_tiehi"), ("load_slew1", "sg13g2_buf_1"),
        ("FILLER_0", "sg13g2_fill_2"), ("ANTENNA_1", "sg13g2_antennanp"),
    ]

    # Clock through a gate, scan enable and reset over the fanout limit, a hold and a slew buffer, a tied reset
    nets = [
        ("clk_a", ["( PIN clk_a )", "( clkbuf_0_clk_a A )"]),
        ("n_clk0", ["( clkbuf_0_clk_a X )", "( clockgate$_1 CLK )"]),
        ("n_gclk", ["( clockgate$_1 GCLK )", "( clkbuf_leaf_0 A )"]),
        ("n_gclk_leaf", ["( clkbuf_leaf_0 X )"] + pins("CLK", FLOPS)),
        ("se", ["( PIN se )", "( input2 A )"]),
        ("n_se", ["( input2 X )", "( clockgate$_1 SCE )", "( rebuffer1 A )"]),
        ("n_se_buf", ["( rebuffer1 X )"] + pins("SCE", FLOPS)),
        ("din", ["( PIN din )", "( input1 A )"]),
        ("n_din", ["( input1 X )", "( clockgate$_1 GATE )", "( f0 D )"] + pins("D", FLOPS[3:])
         + ["( ANTENNA_1 A )", "( rst_and B )"]),
        ("rst_n", ["( PIN rst_n )", "( input3 A )"]),
        ("n_rst", ["( input3 X )", "( rst_and A )"]),
        ("n_rst_int", ["( rst_and X )", "( fanout12 A )"]),
        ("n_rst_buf", ["( fanout12 X )"] + pins("RESET_B", FLOPS[:10])),
        ("n_tie", ["( tie1 L_HI )", "( f10 RESET_B )"]),
        ("n_q0", ["( f0 Q )", "( hold1 A )", "( output1 A )"]),
        ("n_q0h", ["( hold1 X )", "( f1 D )"]),
        ("n_q1", ["( f1 Q )", "( load_slew1 A )"]),
        ("n_q1b", ["( load_slew1 X )", "( f2 D )"]),
        ("dout", ["( output1 X )", "( PIN dout )"]),
    ]
    ports = [("clk_a", "INPUT"), ("se", "INPUT"), ("rst_n", "INPUT"), ("din", "INPUT"), ("dout", "OUTPUT")]

    lines = ["# Written by tests/cases/cell_breakdown_case.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN breakdown_case ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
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
    text = layout()
    (HERE / "cell_breakdown.def").write_text(text)
    (HERE / "cell_breakdown_truncated.def").write_text(text[:text.index("    - n_rst_int")])


if __name__ == "__main__":
    main()
