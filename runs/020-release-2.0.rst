Release 2.0: version 2 at 120 MHz and 133 MHz
=============================================

Release 2.0 is version 2 built from its RTL as one netlist and one layout at the 133 MHz grade's clk_core period of
7.5 ns, signed off as the 120 MHz part (``signoff/ist_top.toml``) and as the 133 MHz part
(``signoff/ist_top_133.toml``). Records 018 and 019 give the runs that led to it.

The release run
---------------

A fresh clone of commit fbf07a4 with an empty build folder ran ``make signoff SIGNOFF_FLAGS=--release THREADS=7``
from 19:59 to 20:54 on 2026-12-21. It rebuilt synthesis, the layout, its hand-off views and pictures, ran both
sign-off configurations with the release bars and then every check of the project on the final database::

    PASS  faults       10 of 10 items passed, 175 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ist_top: 31 passed; not applicable: frozen, rebuilt, levels
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ist_top_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sign-off of both grades and every check of the project passed on the final database

Each check of the project and the test of each with its planted fault passed. Some of their lines::

    floorplan and scan targets met
    gating share met
    clock report complete, clock fanout within the limit
    hold report: 1090 hold buffers (12567 um2) on 1060 paths, ...
    slow: 62 ports, 0 checks off
    ist_top_133_func.sdc: 133 MHz func, clk_core 7.5 ns, clk_fabric 10 ns, crossings 7 ns, 26 port budgets, 0 faults
    spares: 0 faults
    scan shift passed: every chain delivers its data after exactly its length, no domain reset
    no control output unknown after reset
    enable counts met: no SRAM enabled in idle, at most one pattern bank read per cycle
    power ratios met

Its synthesized netlist and final DEF are byte for byte those of record 019's run 4, which was built on eight
threads, so every figure of that run holds for the release database. Its hand-off GDS differs from run 4's only in
the header's time stamp, and KLayout's layout comparison finds them identical (it finds release 1.2's different).
The sign-off figures of both configurations equal those of run 4's ``--record`` run, which the record check
confirmed. Release 2.0 is commit a484f2e (tagged ``v2.0`` where tags are present), whose sources and scripts equal
those of fbf07a4.

Against release 1.2
-------------------

Release 1.2's figures at 8.333 ns are its sign-off's (record 017). Its figures at 7.5 ns come from an own timing run
of its final database with the 133 MHz grade's constraints and its hand-off parasitics (``flow/bank_read.tcl`` and a
worst-slack report), not from sign-off. Release 2.0's come from its sign-off and the project's checks (record 019).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - Setup, slow corner, 8.333 ns
     - +0.258 ns
     - +1.107 ns
   * - Setup, slow corner, 7.5 ns
     - -0.574 ns (header macro address)
     - +0.274 ns (EDF tree, first stage)
   * - Hold, fast corner (the same at both periods)
     - +0.083 ns
     - +0.053 ns
   * - Bank read setup at 7.5 ns, slow corner, worst bank
     - +0.553 ns
     - +0.634 ns
   * - Bank read hold, fast corner
     - +1.996 ns
     - +1.960 ns
   * - Macro clocked ahead of its capture registers, slow corner
     - 0.36 to 0.59 ns (plan)
     - 0.356 to 0.729 ns (banks 0.544 to 0.729 ns)
   * - clk_core skew, slow corner
     - 0.620 ns
     - 0.498 ns
   * - Register clock pins with a buffer of their own
     - 67 (release 1.1)
     - 0
   * - Hold buffers
     - 2,207
     - 1,090
   * - clk_core tree cells
     - 2,036
     - 2,209
   * - Cell area (sign-off)
     - 1.0384 mm2
     - 1.0532 mm2, spares 0.0107 mm2 of it
   * - Utilization of the free area, scan-inserted cells
     - 56.0%
     - 55.9%, spares apart
   * - Full-load standard-cell power, 120 MHz bench
     - 32.05 mW
     - 32.33 mW
   * - Full-load standard-cell power, 133 MHz bench
     - -
     - 34.75 mW
   * - Idle and quarter rate against full load, 120 MHz
     - 11.1%, 34.8%
     - 11.6%, 36.7%
   * - Idle and quarter rate against full load, 133 MHz
     - -
     - 11.6%, 37.5%
   * - Static IR drop at full load
     - 0.50%
     - 0.55% (120 MHz), 0.59% (133 MHz)
   * - Spare cells
     - none
     - 42 groups, 630 cells, 10,745 um2

.. list-table:: Skew inside the root branches of clk_core, slow corner (aim 0.35 ns)
   :header-rows: 1

   * - Branch
     - Release 1.2
     - Release 2.0
   * - ``u_scheduler.u_table_gate``
     - 0.380 ns
     - 0.402 ns
   * - ``u_scheduler.u_gate``
     - 0.491 ns
     - 0.326 ns
   * - ``u_fetch.u_gate``
     - 0.460 ns
     - 0.354 ns
   * - clk_core ungated
     - 0.434 ns
     - 0.304 ns
   * - ``u_command.u_gate``
     - 0.345 ns
     - 0.299 ns
   * - ``u_checker.u_gate``
     - 0.266 ns
     - 0.446 ns (4 spare groups on it)
   * - channel units
     - 0.208 to 0.252 ns
     - 0.221 to 0.331 ns
   * - bank gates
     - 0.039 to 0.071 ns
     - 0.036 to 0.126 ns

The kit's extra DRC decks
-------------------------

The kit's 39 rule decks, the extra rules included, ran on the GDS of run 4, which is the release GDS by layout
comparison (``scripts/drc_extra.py`` as ``make drc-extra`` runs it, five-hour limit, two decks at a time on two
threads each), from 19:59 to 21:29::

    deck density: finished, 37 markers (AFil.g 1, M1.j 1, M2.j 1, M2Fil.h 9, M3.j 1, M4.j 1, M5.j 1, M5Fil.h 20, TM1.c 1, TM2.c 1)
    deck offgrid: finished, 9728 markers (metal1_pin_Offgrid 9728)
    deck sg13g2_maximal: finished, 0 markers
    result: every deck finished, 9765 markers in 5378 s

The other 37 decks found no marker, sg13g2_maximal among them, which took 4,938 s. As on releases 1.1 and 1.2, the density markers
come from the missing metal fill and the off-grid ones are Metal1 pin boxes inside the kit's SRAM macro views, 9,728
as before. Release 1.2 had 38 density markers.

What is open
------------

Skew inside three root branches misses the aim of 0.35 ns: the scheduler's descriptor table, the checker, whose
branch gained the spare groups of its part of the die, and the fetch unit by 4 ps. Full-load standard-cell power is
32.33 mW against the aim of 30.5 mW. Global routing ends 410 tracks over its adjusted capacity, and detailed routing
leaves no marker. There is no metal fill.
