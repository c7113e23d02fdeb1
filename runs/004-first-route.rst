First route at twelve descriptors
=================================

Flow of commit d7f8611 (RTL of 1390fec), ``make clean-flow; make signoff`` on 8 threads, about five
minutes from synthesis to the final GDS.

The first try kept the earlier aspect ratio (a 2040 x 1685.88 um core with a 170 um spine). Global
route overflowed by about 45,000 tracks, nearly all vertical and in the spine: some 700 north-south
wires join the north and south strips there, and the macros block Metal1 to Metal4 on either side.
We widened the outline to the 1.3 limit with a 230 um spine and let the vertical layers keep back
less (Metal2 0.2, Metal4 0.1). The overflow fell to 2,709 tracks on 1,970 edges, and detailed route
ended with no violation.

The flow's own extraction called the routed design met, but the sign-off of an earlier layout (18:43)
read -0.244 ns on the bank select into the prefetch FIFO::

    fail setup/func/slow_1p08V_125C: -0.24405 ns (at least 0), u_fetch.select_bank[0]$_DFF_P_/Q to
    u_fetch.fifo_word[1][62]$_DFFE_PP_/D; 16 of 22139 endpoints miss, by 1.973 ns in all

The flow extracts every corner with the kit's nominal rules, while sign-off raises the slow corner's
RC by 11%. The ECO now reads the extraction with that scaling, which came within 0.1 ns of sign-off
on this path, and the global-route repair aims 0.5 ns above zero.

=====================================  ===================  ====================
Stage                                  Setup WNS, slow      Hold, slow / fast
=====================================  ===================  ====================
Placement, ideal clocks                +0.80 ns             -
Clock tree and repair                  +1.14 ns             +0.147 / +0.100 ns
Global route and repair                +0.50 ns             +0.250 / +0.100 ns
ECO before (extracted, slow RC +11%)   -0.037 ns            +0.200 / +0.009 ns
ECO after (35 cells, 67 nets)          +0.136 ns            +0.306 / +0.098 ns
=====================================  ===================  ====================

Outline: core 2112.00 x 1629.18 um, die 2132.16 x 1651.86 um (3,522,030 um2, aspect ratio 1.291),
56.0% of the free area taken by the scan-inserted cells. Clock skew at the slow corner is 0.36 ns on
clk_core (9,163 flops) and each SRAM clock pin runs 0.3 to 0.4 ns ahead of its capture register.
