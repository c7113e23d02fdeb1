Release 2.1: version 3 in the spare cells of release 2.0
========================================================

Version 3 adds the abandoned-test flags STATUS[59:56] and reads 3 in ID[15:8]. Release 2.1 makes it as a metal-only
change of release 2.0's routed database: ``eco/abandoned.tcl`` wires spare cells into the command unit's logic and
routes the touched nets again, and no cell of release 2.0 is added, removed, moved or resized. This record gives the
mapping, the four trial mappings on a scratch copy of the database that led to it, the review that followed, and the
sign-off of the change at both grades.

Where the new bits enter
------------------------

In release 2.0's netlist the output word flops ``u_command.out_data[59:56]`` and ``out_data[8]`` exist, because
other reply words drive those bits, and the outcome flags enter bits 55:48 of the same flops through AND-OR cells
on a STATUS select (``_15602_`` and its five buffered copies). So the new bits enter at the same stage and no stage
flop is missing (R28). The select and the old next value of each of bits 59:56 are never high together, which
``eco/read_select.py`` shows on the start netlist, so one mux2 a bit adds the flag::

    bit 56: select and old next value never be high together
    bit 57: select and old next value never be high together
    bit 58: select and old next value never be high together
    bit 59: select and old next value never be high together
    bit 48: select and old next value can be high together
    bits 56 57 58 59 may take the flag through a mux2 on _15602_

ID bit 8 takes ``_15697_``, with which bit 9 reads its constant 1.

Trial mappings
--------------

Each trial ran the script on a scratch copy of release 2.0's database, with routing and the script's own extraction
(the flow's nominal rules, 12% more capacitance at the slow corner and 12% less at the fast one), at 7.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 8 42 12 12 26

   * - Trial
     - Mapping
     - Setup
     - Hold
     - What failed
   * - 1
     - each cell the nearest free spare of its kind to a point, the read path as an a21oi and an inverter a bit
     - -1.072 ns
     - +0.053 ns
     - cells strewn over groups 22 to 38, detours of 200 to 360 um, the read path 0.8 ns longer
   * - 2
     - groups by role, read bits through a mux2, the second gate on the nearest clk_core leaf
     - -0.182 ns
     - -0.087 ns
     - that leaf (``clknet_leaf_5``) arrives 1.2 ns before the flags' leaf, which failed the gate's enable and a
       scan hop; the decode's o21ai drove three far groups at the slew limit (4 misses)
   * - 3
     - the decode driven by the group's buffer and inverter pair, the second gate's leaf chosen by arrival
     - +0.275 ns
     - +0.053 ns
     - none in timing; the review then found the scan enables hung at the top of their tree (R32)
   * - 4
     - trial 3 with a scan enable leaf of its own, the read muxes ordered for the shortest flag nets, every cell
       barred from the router's repair
     - +0.245 ns
     - +0.052 ns
     - none

Trials 1 and 2 show that a greedy choice by cell type strews the logic and that a leaf chosen by distance can sit
on an early branch of the clock tree. Trial 3 closed timing. The review of the plan (R31 to R35 in the design
review) was held after trial 3 and before the release database was wired. It found the core polarities missing
from the plan's text, which the script already took from release 2.0's own inverters, the scan enables hung at
the top of their tree, the long flag nets and the counts of the table of groups. Trial 4 carries its fixes.

The first sign-off of the change
--------------------------------

Trial 4's mapping was then wired into the release database (``make change-layout``) and signed off at 120 MHz.
Every check passed but two::

    FAIL  frozen       8 of 9 items passed, 285 s
            fail base_layers: 5 changes: FILLER_425_2398 (sg13g2_fill_8 gone from 1161.12 1617.84 MX),
            ANTENNA_80 (sg13g2_antennanp new at 1162.56 1617.84 MX), FILLER_ANT_1 (sg13g2_fill_2 new ...), ...
    ERROR record       0 of 1 items passed, 0 s

The incremental global route repairs antennas when its session ends, and beside two layer jumps it had put in a
diode with three fill cells in place of one. The layer comparison of the two GDS files failed on the same cells
(``FAIL instance ANTENNA_80 (sg13g2_antennanp) added``, with Activ, GatPoly, Cont and the diode's recognition layer
differing). The script now bars every kit cell from the router and stops on any cell added, removed, moved or
resized, which leaves the repair its two layer jumps for three nets. The record check wanted the change's figures
in ``runs/signoff.csv``.

The change
----------

Thirty-eight spare cells in nine groups carry version 3 (the list is ``build/change/results/used_spares.txt``, and
the hand-off spare list marks them). ``doc/change_spares.png``, written by ``make change-picture``
(``eco/picture.py``), shows them over release 2.0's placement.

.. list-table::
   :header-rows: 1

   * - Kind
     - Used
     - Function
   * - ``sdfrbpq_1``, ``slgcp_1``
     - 4, 2
     - the four flags in groups 30 and 37, each pair behind its group's gate, on leaves 62 and 36
   * - ``mux2_1``
     - 7
     - the four read bits, the code-4 term, two sets
   * - ``nor2_1``
     - 5
     - the code-3 term, valid with c3, two core halves, ID bit 8
   * - ``nand2_1``
     - 4
     - the code pair, two inverted sets, the gates' enable
   * - ``a21oi_1``, ``o21ai_1``
     - 3, 3
     - the code-4 NOR and the decode, two next values each
   * - ``inv_1``
     - 7
     - the decode's driver pair, two inverted flags, two next values, ID bit 8
   * - ``buf_1``
     - 3
     - the decode's driver, the clear's copy, the scan enable leaf

The script's own timing of the touched paths, on its extraction at 7.5 ns (setup at the slow corner, hold at the
fast corner), gives the slacks that R27 asks for. The version 2 flags' enable and next values keep more than
2.7 ns of setup and their hold, and their clock is untouched::

    path                                         setup before  after    hold before  after
    clockgate$_151/GATE                                 3.232  2.784         0.311  0.529
    u_command.outcome[0]$_DFFE_PP0P_/D                  3.376  2.952         0.242  0.255
    u_command.outcome[7]$_DFFE_PP0P_/D                  3.684  3.301         0.299  0.458
    u_command.out_data[59]$_DFFE_PP_/D                  1.154  0.288         0.334  0.573
    spare_30_flop0/SCD                                      -  6.284             -  0.140
    spare_37_gate/GATE                                      -  1.568             -  1.048

The worst path of the block moved from +0.274 to +0.246 ns at 7.5 ns: it is the STATUS read into
``out_data[53]``, whose select nets now also drive the four read muxes. The flags' nets to the read muxes have
0.130 to 0.241 pF at the slow corner, against the flop's limit of 0.3 pF.

Sign-off of the change
----------------------

On commit f16ec64's tree, both configurations passed with ``--record``::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       9 of 9 items passed
    PASS  goals        8 of 8 items passed
    PASS  faults       14 of 14 items passed
    SIGNOFF PASS ist_top_eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS ist_top_eco_133: 31 passed; not applicable: rebuilt, levels, record

The layer comparison lists ``Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0,
Via3.drawing 49/0, Metal4.drawing 50/0, Via4.drawing 66/0, Metal5.drawing 67/0`` as the layers that differ, with
no instance moved, added or removed, and every base and grid layer the same.

The release run
---------------

A fresh clone of commit f16ec64, beside the lock and with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--release THREADS=7`` from 00:04 to 02:00 on 2026-12-22. It rebuilt release 2.0's
layout and hand-off views, the version 3 sources, their synthesis, the change on release 2.0's database and the
change's views, ran the four sign-off configurations with the release bars and then every check of the project on
both databases::

    SIGNOFF PASS ist_top: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS ist_top_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ist_top_eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ist_top_eco_133: 32 passed; not applicable: rebuilt, levels
    sign-off of release 2.0 and of the version 3 change at both grades and every check of the project passed

Some lines of the change's checks::

    layers that differ: Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, ...
    utilization 56.0% (scan-inserted cell area 971664 um2, of which used spares 622 um2)
    used spares: 38, of which 4 flops on the chains (spare_30_flop0 on 8, spare_30_flop1 on 8, ...)
    share 97.3% (target 90%)
    hold report: 1090 hold buffers (12567 um2) on 1060 paths, ... worst hold slack +0.052 ns at fast
    scan shift passed: every chain delivers its data after exactly its length, no domain reset
    no control output unknown after reset
    power ratios met

The run's final DEFs of release 2.0 and of the change are byte for byte those of the build on which the figures
above and the ``--record`` runs were made, and the layer comparison finds no layer that differs between the two
builds' GDS files of the change, so the extra DRC decks' record holds for the release GDS. Each sign-off's record
check confirmed the figures of ``runs/signoff.csv``. Release 2.1 is commit f16ec64. The commits after it add only
this record, the README and other documents.

Against release 2.0
-------------------

Release 2.0's figures are its sign-off's and checks' (record 020); release 2.1's come from the change's sign-off
and checks on commit f16ec64's tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, slow corner, 8.333 ns
     - +1.107 ns
     - +1.079 ns
   * - Setup, slow corner, 7.5 ns
     - +0.274 ns
     - +0.246 ns
   * - Hold, fast corner, both grades
     - +0.053 ns
     - +0.052 ns
   * - Spare cells used, by kind
     - none
     - 4 flops, 2 gates, 7 mux2, 5 nor2, 4 nand2, 3 a21oi, 3 o21ai, 7 inv, 3 buf
   * - Nets with changed pins; nets routed again (sign-off)
     - -
     - 86; 386
   * - Layers that differ from release 2.0's GDS
     - -
     - Metal2 to Metal5, Via1 to Via4
   * - Chain lengths
     - 611 and 612 on clk_core, 703 on clk_fabric
     - the same, chain 8 615
   * - Gating share
     - 97.3% of 9,876 flops
     - 97.3% of 9,880 flops
   * - Utilization of the free area
     - 55.9% (spares apart)
     - 56.0% (971,664 um2 with 622 um2 of used spares)
   * - Full-load standard-cell power, 120 and 133 MHz
     - 32.33 and 34.75 mW
     - 32.35 and 34.78 mW
   * - Idle and quarter rate, 120 MHz
     - 11.6% and 36.7%
     - 11.6% and 36.7%
   * - Idle and quarter rate, 133 MHz
     - 11.6% and 37.5%
     - 11.6% and 37.5%
   * - Full-load power with SRAM (estimate), 120 and 133 MHz
     - 38.85 and 41.14 mW
     - 38.88 and 41.17 mW
   * - Static IR drop, 120 and 133 MHz
     - 0.554% and 0.592%
     - 0.554% and 0.592%

The kit's extra DRC decks
-------------------------

``make drc-extra`` (its script, five-hour limit, two decks at once on two threads each) ran on the change's hand-off
GDS, ``build/change/handoff/ist_top.gds``. Every deck finished in 5,230 s, with the same markers as on release 2.0's
GDS (record 020)::

    deck density: finished, 37 markers (AFil.g 1, M1.j 1, M2.j 1, M2Fil.h 9, M3.j 1, M4.j 1, M5.j 1, M5Fil.h 20,
    TM1.c 1, TM2.c 1)
    deck offgrid: finished, 9728 markers (metal1_pin_Offgrid 9728)
    deck sg13g2_maximal: finished, 0 markers
    result: every deck finished, 9765 markers in 5230 s

The density markers are the missing metal fill and the off-grid ones the pin boxes inside the kit's SRAM views, as
before. The other 37 decks found nothing.

Not checked
-----------

Own equivalence jobs of the wired netlist ended undecided (the tools' notes say why), so only sign-off's
equivalence proves the change. Utilization rounds to the 56.0% limit: the unrounded figure is 55.97%.
