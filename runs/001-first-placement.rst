First placement at full size
============================

Commit c3589cc, IST_DESCRIPTORS = 16, ``make ci-flow`` on 8 threads (273 s).

The whole RTL was synthesized and placed in the outline that the first synthesis gave. Every
clock met the placement target (worst setup slack at the slow corner no worse than -0.42 ns on
clk_core). The placed netlist was proved equal to the RTL with scan_enable held at 0, and the
early sign-off of the placed DEF passed lock, sdc, constrained and exceptions.

The plan's outline of 2000 x 1600 um did not fit. The first synthesis gave 0.978 mm2 of cells,
about 1.13 mm2 after the scan swap, which needs 2.02 mm2 of free area at 56%. With the macros and
their halos (1.705 mm2) the core had to be 3.73 mm2, so we took 2120.16 x 1757.70 um.

The worst clk_core paths were SRAM reads into their capture registers, as planned::

    u_fetch.u_bank4.u_macro/A_DOUT[49]   6.838  (clock to DOUT, slow corner, 5% derate)
    rebuffer16189/X (sg13g2_buf_8)       7.028
    u_fetch.u_bank4.read_data[49]/D      7.045  required 7.744  slack 0.700

===================================  ==================
Figure                               Value
===================================  ==================
Synthesized cells (buffers)          56,392 (4,933)
Flops                                10,612
Cell area before scan                0.932 mm2
Utilization (scan-inserted)          57.4%
Placed slack clk_core / clk_fabric   +0.80 / +1.98 ns
Flops behind a clock gate            6,736 (63.5%)
===================================  ==================

What failed: synthesis inferred no clock gates, so 36.5% of the flops ran free and about
20,000 cells were enable multiplexers (record 002). Not run: clock tree, routing, sign-off.
