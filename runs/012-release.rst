Release 1.0
===========

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit f0e1b99 with an empty build
folder, started 01:18, finished after 56 minutes. The flow rebuilt the layout from synthesis, the ECO ran
with its new setup margin of 0.3 ns (record 011), ``make handoff`` wrote every view, and then sign-off and
every check of the project ran on the same final database. The figures went into ``runs/signoff.csv``
(commit 2d58b5d), and ``signoff run signoff/ist_top.toml --release`` ran on the same build.

Sign-off::

    PASS  slack        57 of 57 items passed, 488 s
    PASS  clocks       24 of 24 items passed, 1235 s
    PASS  ir           2 of 2 items passed, 1476 s
    PASS  mutants      2 of 2 items passed, 1591 s
    PASS  lvs          12 of 12 items passed, 1952 s
    PASS  drc          3 of 3 items passed, 2036 s
    SIGNOFF PASS ist_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks, from ``build/signoff_checks.txt``::

    floorplan and scan targets met
    share 97.3% (target 90%)
    clock nets 5736, largest fanout 8
    abstract: 1227 pins, 0 faults
    slow: 62 ports, 0 checks off          (and typ, fast)
    chain 15 clk_fabric  703 flops, complete
    scan shift passed: every chain delivers its data after exactly its length, no domain reset
    no control output unknown after reset (RTL and final netlist)
    enable counts met: no SRAM enabled in idle, at most one pattern bank read per cycle
    power ratios met
    sign-off and every check of the project passed on the final database

Each check's ``test-`` target also found its planted faults in the same run.

``signoff run signoff/ist_top.toml --release --out build/signoff/release -j 6`` on the same build, at commit
2d58b5d, which is release 1.0 (tagged ``v1.0`` where tags are present), with an empty pending list, started
02:04::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ist_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

It read the same figures: setup +0.174 ns, hold +0.050 ns, 39.46 mW.

==========================================  ==================  ==================
Figure                                      Record 007          This run
==========================================  ==================  ==================
Setup slack, slow corner (sign-off)         +0.424 ns           +0.174 ns
Hold slack, fast corner (sign-off)          +0.088 ns           +0.050 ns
Global-route overflow after repair          3,622 tracks        559 tracks
Cells without fill                          55,709              56,578
Cell area (sign-off)                        1.067 mm2           1.073 mm2
Power of the full-load window (sign-off)    41.48 mW            39.46 mW
Full load, standard cells (power check)     35.04 mW            32.89 mW
Idle over full load (15%)                   13.7%               11.4%
Quarter rate over full load (40%)           42.5%               34.7%
IR drop, VDD                                0.57%               0.59%
Coverage, lines and branches                100%, 99.4%         100%, 98.9%
Mutants caught, all and control             29 of 30, 17 of 20  29 of 30, 17 of 20
==========================================  ==================  ==================

Record 007's power-check figures are from its layout measured in record 008 with the committed check.

Power by kind of cell and by unit, quarter-rate window, in mW (abridged)::

    kind           packet_port  command  scheduler   fetch  channel1  checker   root   total
    clock tree           0.000    0.000      1.265   0.880     0.418    0.000  2.092   4.656
    clock gates          0.003    0.119      0.345   0.258     0.427    0.026  0.000   1.253
    registers            1.037    0.054      0.827   0.882     1.365    0.023  0.000   4.309
    total                1.041    0.174      2.443   2.530     2.695    0.050  2.092  11.433

Cells of the final layout by kind (``scripts/cell_breakdown.py`` on this run's final DEF)::

    synthesized logic                               20339       191973
    flops                                            9867       630259
    clock gates, RTL and inferred                      40 + 1550
    clock tree, clk_core                             4038        31527
    fanout buffers, data                             6302        45594
    fanout buffers, scan enable (scan_enable)        2536        17061
    slew and capacitance buffers                     2106        20218
    hold buffers                                     3072        35472
    tie cells, reset pins and others                 2125 + 2299
    standard cells without fill                     56578      1075917

The clk_core tree has 4,038 cells here, against 2,059 in record 009 on record 007's RTL and floorplan, and
hold buffers rose from 1,590 to 3,072. Record 008's gates and record 010's floorplan came in between;
which of them grew the tree was not traced.

The kit's extra DRC rules
-------------------------

``make drc-extra`` started the kit's decks, the extra rules included, on the release GDS at 02:14, two decks
at a time with two threads each and a limit of 6 hours. By 03:17, when this record was written:

- The density deck finished after 1,377 s with 38 markers, all of them density and fill rules: Activ
  32.89% (at least 35%), Metal1 to Metal5 between 19.60% and 31.08% (at least 35%), TopMetal1 and TopMetal2
  6.60% and 5.66% (at least 25%), and the fill rules M2Fil.h (10), M5Fil.h (20) and AFil.g (1). The block
  has no metal fill.
- The schottkydiode deck (170 s), the activ deck (148 s) and the nwell deck (1,565 s) finished with no
  marker.
- The sg13g2_maximal deck, which holds the main and the extra rules, had run for 62 minutes and not
  finished, the activfiller deck had started, and the kit's remaining decks had not.

The run's own summary (``build/drc_extra/summary.txt``) is written only at its end, which this record
does not reach, so the extra rules stand unjudged except for the two decks above.

Open
----

- Global routing ends 559 tracks over its adjusted capacity on 509 gcell edges, all with free tracks, 357 of
  them vertical in the spine where the scheduler stands (record 011). Detailed routing clears it.
- Setup and hold margins of +0.174 ns and +0.050 ns. The worst setup path runs from the scheduler's
  ``job_index`` through the descriptor select into ``read_deadline``; a read register fed by its own
  select would take ``job_index`` off it, which is an RTL change.
- Four mutants survive; none can change a port (``tb/README.rst``).
- The block has no metal fill and is below the kit's minimum densities; fill is left to the chip or to a
  fill step that the flow does not yet have.
- The extra DRC rules of the sg13g2_maximal deck and the kit's later decks had not finished on the release
  GDS when the record was written.
