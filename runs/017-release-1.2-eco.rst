Release 1.2: outcome flags by ECO
=================================

Release 1.2 is version 2 of the block: release 1.1 with the per-core test outcome flags (STATUS[55:48]), the
outcome clear (CONTROL[3]) and version 2 in ID. Release 1.1's sources and flow stay as they were at commit
c2433d4 (tagged ``v1.1`` where tags are present) and rebuild its database. The change is ``eco/rtl.patch`` with
the patches of the reference model and the testbench, and ``eco/outcome.tcl``, a script on release 1.1's final
database.

Plan
----

The gates were derived by hand from the patched RTL of the command unit and checked against it by sign-off's
equivalence with the synthesis of the patched RTL. Every register and net that the change joins is found by
query: the event valid, code and core registers of the scheduler, the command unit's state, index, active and
event-sending registers, the CONTROL write strobe (the other input of the AND that loads the events-lost clear),
request word bit 3 (the D net of QUIESCE_TIMEOUT[3]) and the D nets of output word bits 8, 9 and 48 to 55.

.. list-table:: Cells of the change
   :header-rows: 1
   :widths: 40 10 50

   * - Group
     - Cells
     - Function
   * - Test end decode
     - 17
     - TEST_PASS and TEST_FAIL codes, core decode, one set per flag
   * - Outcome clear
     - 2
     - AND of strobe and word bit 3, and its flop beside the events-lost clear
   * - Flags
     - 19
     - clock gate, enable OR, keep inverter, eight next-state AND-ORs, eight flops
   * - Register read decode
     - 8
     - register-send state without an event word finishing, index 0 and index 2
   * - Output word
     - 10
     - bits 8 and 9 (version 2) and bits 48 to 55 (flags), each between its old logic and its flop
   * - Drivers east
     - 10
     - buffers for the selects and the flags on their 0.6 mm and 1.4 mm way to the output word
   * - Scan enable
     - 2
     - new leaf buffers, since no tree net near the command unit has a free load

That is 68 cells, nine of them flops, plus a buffer for each net of release 1.1 that the change takes over the
fanout limit of 8 (three) and whatever repair the new paths need on sign-off's extraction. The targets in
``signoff/ist_top_eco.toml`` follow: at most 80 cells added, none of release 1.1 removed or moved, and at most 600
nets routed again. Each new flop goes into a different clk_core chain, so that the chains stay balanced within one
flop (611 or 612), and the flags' clock gate takes the free-running leaf whose arrival matches the command unit's.

The targets were first written as at most 70 cells added, from the 68 of the plan. Trial 1 below, with
sign-off's frozen group run alone on its database, counted 78 cells added, 20 of them needless repair buffers,
and the cell target was raised to 80 before the first full sign-off run of this configuration, for the plan's
cells, the buffers of the nets that the change takes over the fanout limit and room for repair. That full run
(trial 6) added one cell to the plan, the leaf buffer of the flags' clock gate, and the targets stayed as they
were.

Trials
------

Trials 1 to 5 ran the ECO script on release 1.1's database before the script was committed (commit 4fc1ff8),
on four threads, in about three minutes each. Trial 6 and later ran on a rebuild of release 1.1's database from its
frozen sources, in a build folder that started empty.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Trial
     - Result and cause
   * - 1: the tool's own repair of slew, load and fanout with 10% margins
     - 78 cells added (20 of them repair buffers on nets within every limit), 584 nets routed again. Without
       margins the tool still added 20, so nets over the fanout limit are now split by the script.
   * - 2: the selects and flags driven east by the gates that make them
     - 6 slew and load misses (3.04 ns against 2.51 ns on the index decode to the read selects, 0.31 pF on a
       flag). The selects are now decoded beside the state register and buffered east.
   * - 3: the flags' gate on the nearest clk_core net with room
     - hold -0.051 ns at the fast corner on a path of release 1.1: the net was a trunk, and the new load delayed
       its whole subtree. The gate now takes only leaves.
   * - 4: the flags' gate on the nearest leaf
     - hold -0.061 ns on the scan hop from the outcome clear to a flag: the flags' clock came 0.41 ns after the
       outcome clear's. The leaf is now chosen by arrival.
   * - 5: all nine flops into the nearest chain
     - the floorplan check failed: clk_core chains 610 to 620 flops long, not balanced. Each flop now goes into
       a different chain.
   * - 6: first full sign-off run, commit e8401ce
     - ``SIGNOFF FAIL ist_top_eco``: 30 passed, clocks failed. The eight flags' clock pins had 304 ps of slew at
       the typical corner against 150 ps: the flags' clock gate, an ``sg13g2_slgcp_1``, drove the eight flops
       alone, and the layout had spread them over 140 um. Every other check passed, the goals with 77 cells
       added, none removed, resized or moved, and 420 nets routed again. The gate now drives a leaf buffer
       (``sg13g2_buf_4``) that drives the flags, as each clock gate of release 1.1 drives leaves of the tree, and
       the ECO script stops if a new flop's clock slew exceeds the worst of release 1.1's flops (0.175 ns at the
       slow corner). ``make test-eco-clock-slew`` runs the script with the flags clocked straight from their
       gate, and the script stopped with ``clock slew at the new flops 0.495 ns, over release 1.1's worst
       0.175 ns``.
   * - 7: the flags' leaf chosen also by its latest arrival at the slow corner
     - With the leaf buffer the flags were the latest clk_core registers at the slow corner (2.602 ns against
       2.580 ns), which added 0.022 ns to clk_core's skew. The script now prefers leaves that clock the flags no
       later than release 1.1's latest register. No leaf with a free load within 400 um of the gate does (the
       chosen leaf gave 2.391 ns against 2.370 ns on the estimate before routing), so the same leaf was chosen,
       and the routed DEF's hash at four threads equalled that of the layout of trial 6's fix at eight. The skew stays as a listed
       miss below.
   * - 8: sign-off with ``--record`` on the layout of trial 6's fix, which commit 601c475's script rebuilds
     - ``SIGNOFF PASS ist_top_eco: 31 passed; not applicable: rebuilt, levels, record``. The figures went into
       ``runs/signoff.csv`` at commit fcef82d.

ECO run time
------------

Measured in trial 6's build on eight threads, with the build folder empty at the start: release 1.1's flow from
synthesis to its final database and GDS took 5 minutes 36 seconds (synthesis 10:07:26, final DEF 10:13:02).
``make eco-layout`` on that database, which runs the ECO script, the final report and the GDS of its flow variant
and writes the netlist, took 3 minutes 14 seconds. The ECO script spends 18 s of it in placement, routing and
repair commands; the rest is the extraction before and after each routing round and the timing queries. Each
configuration's sign-off then takes 20 to 26 minutes on seven threads (the release run's last checks ended at
1,216 s for release 1.1 and at 1,324 s, with 224 s of planted faults after, for the ECO), so a change made by ECO saves little time at this size:
what it saves is release 1.1's placement, tree and routing, which stay as they were.

Before and after
----------------

Release 1.1's column comes from its release record (record 016) where that gave the figure, and from the
release run below otherwise (the clock check, the cell breakdown, the hold report and the chain description,
whose figures equal record 016's). Release 1.2's column comes from the release run below, whose sign-off figures
equal trial 8's.

============================================  ==================  ==================  ===============
Figure                                        Release 1.1         Release 1.2         Aim or target
============================================  ==================  ==================  ===============
Cells added by the ECO (sign-off, frozen)     -                   76                  <= 80
Cells of release 1.1 removed                  -                   0                   0
Cells of release 1.1 resized                  -                   0                   -
Cells of release 1.1 moved                    -                   0                   0
Nets routed again (sign-off, frozen)          -                   420                 <= 600
Nets whose pins changed (ECO script)          -                   120                 -
Setup slack, slow corner (sign-off)           +0.259 ns           +0.258 ns           >= +0.15 ns
Hold slack, fast corner (sign-off)            +0.083 ns           +0.083 ns           >= +0.05 ns
New paths: setup, slow (ECO, extracted)       -                   +2.952 ns           >= +0.3 ns
New paths: hold, fast and slow (ECO)          -                   +0.204, +0.684 ns   >= +0.05 ns
Cell area (sign-off)                          1.0371 mm2          1.0384 mm2          <= 1.045 mm2
Standard cells without fill                   52,115              52,191              -
Full-load power, sign-off (SRAM estimated)    38.55 mW            38.59 mW            -
Full-load standard-cell power (power check)   32.01 mW            32.05 mW            <= 30.5 mW
Idle over full load                           11.1%               11.1%               <= 15%
Quarter rate over full load                   34.8%               34.8%               <= 40%
clk_core chains (traced)                      610, 14 x 611       7 x 611, 8 x 612    balanced
clk_fabric chain                              703                 703                 -
clk_core tree cells                           2,035               2,036               <= 2,500
clk_core skew, slow corner (clock check)      0.598 ns            0.620 ns            <= 0.35 ns
clk_core latency, slow corner                 1.982 to 2.580 ns   1.982 to 2.602 ns   -
Clock slew at register pins, typical          132.5 ps            132.0 ps            <= 150 ps
Hold buffers (hold report)                    2,203               2,207               <= 1,600
scan_enable buffers                           1,640               1,642               about 1,400
Flops behind clock gates                      97.3% (262 free)    97.3% (262 free)    >= 90%
IR drop, VDD and VSS                          0.50%, 0.50%        0.50%, 0.50%        <= 1.6%
DRC, LVS, router, antennas (sign-off)         0, pass, 0, 0       0, pass, 0, 0       0
============================================  ==================  ==================  ===============

The ECO's 76 cells: 9 flops (the eight flags and the outcome clear), the flags' clock gate and its leaf buffer,
46 gates of the set, clear and read logic, 10 buffers that drive the read selects and the flags east to the output
word, 3 buffers that split nets of release 1.1 that the change took over the fanout limit, 2 scan-enable leaf
buffers and 4 hold buffers from the repair of the new paths (``eco/picture.py`` counts 9 flops, 2 clock cells, 19
buffers and 46 gates; the cell breakdown counts the 4 as hold buffers added after routing). The fill of release
1.1 lost 134 cells under the new cells and gained 76 in the sites left over, which sign-off does not count as
cells added.

Release run
-----------

A fresh clone of commit 0215394, whose sources and scripts equal commit fcef82d's (the commit after it changes
only the tools' notes), with an empty build folder, ran ``make signoff SIGNOFF_FLAGS=--release THREADS=7`` from
13:20 to 14:41 on 2026-12-21, 1 hour 21 minutes. It rebuilt release 1.1's layout, the ECO and both sets of
hand-off views, ran both sign-off configurations with the release bars and every check of the project on both
final databases, and ended with ``sign-off and every check of the project passed on the final databases of
release 1.1 and of the ECO``. Its routed DEFs of release 1.1 and of the ECO are byte for byte those of a build of
the same commit on eight threads (the ECO's SHA-256 starts 80ea7434), and its pictures equal those of that
build, which ``doc/layout.png`` and ``doc/eco_cells.png`` are copies of. Release 1.2 is commit f9bd552 (tagged
``v1.2`` where tags are present), whose RTL, constraints and flow equal those of 0215394.

Release 1.1's sign-off in the release run ended ``SIGNOFF PASS ist_top: 30 passed; not applicable: frozen,
rebuilt, levels, faults``, its record compared within bounds (setup +0.2588 ns, hold +0.0828 ns, 38.555 mW). The
ECO configuration's, from its report::

    PASS  frozen       7 of 7 items passed, 489 s
           ports, pins, pin_order, outline, placement, clock_tree : 0 changes each
    PASS  clocks       24 of 24 items passed, 830 s
           slew/func/typ_1p20V_25C : 131.95 ps (at most 150), u_scheduler.read_deadline[18]$_DFFE_PP_/CLK; 0 of 9876 pins over
    PASS  equiv        6 of 6 items passed, 296 s
           registers : 9890 of 9890 registers' next states proved equal to the synthesised netlist
    PASS  ir           2 of 2 items passed, 1145 s
           drop/VDD : 0.50225 % (at most 1.6), 6.03 mV at clockgate$_78 (1204.53, 1308.24)
           drop/VSS : 0.49917 % (at most 1.6), 5.99 mV at u_command.word1[45]$_DFFE_PP_ (1207.62, 1327.08)
    PASS  lvs          12 of 12 items passed, 1267 s
    PASS  drc          3 of 3 items passed, 1269 s
    PASS  mutants      2 of 2 items passed, 1324 s
           all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    PASS  goals        7 of 7 items passed, 0 s
           cells_added : 76 (at most 80)
           cells_removed : 0 (at most 0)
           cells_moved : 0 (at most 0)
           nets_rerouted : 420 (at most 600)
    PASS  faults       10 of 10 items passed, 224 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ist_top_eco: 32 passed; not applicable: rebuilt, levels

    figures: setup_slack_ns=0.2577 hold_slack_ns=0.083115 power_mw=38.589 cell_area_um2=1.0384e+06

The four surviving mutants are in release 1.1's RTL (the pattern fetch, a channel unit, an SRAM wrapper and the
EDF tree), as in record 016; none is in the command unit. The ten faults planted in the changed RTL
(``eco/faults/``) each failed the patched testbench.

The project's checks on the ECO database, from the release run's ``build/eco/signoff_checks.txt``::

    9876 scan flops in 16 chains: 612, 611, 612, 612, 612, 612, 612, 611, 611, 611, 611, 612, 612, 611, 611, 703
    floorplan and scan targets met
    scan shift passed: every chain delivers its data after exactly its length, no domain reset
    no control output unknown after reset
    enable counts met: no SRAM enabled in idle, at most one pattern bank read per cycle
    full_load  32.048 mW; idle 3.546 mW, 11.1%; quarter_rate 11.155 mW, 34.8%: power ratios met
    gating share met
    aim: clk_core skew at the slow corner 0.620 ns, at most 0.35 ns: missed
    aim: clk_core tree 2036 cells, at most 2500: met
    layout build/eco/results/final.def: 2207 hold buffers, 20534 um2
    hold report: 2207 hold buffers (20534 um2) on 1877 paths, skew over the hold time on 94%, spare 85%, for skew alone 15%, skew 192.4 ns against buffer delay 227.6 ns, worst hold slack +0.056 ns at fast
    abstract: 1227 pins, 0 faults
    Error: outcome.tcl, 718 clock slew at the new flops 0.495 ns, over release 1.1's worst 0.175 ns
    the ECO's clock slew check stopped the layout with the flags clocked straight from their gate

In the release run each check's ``test-`` target found its planted fault, ``test-check-spef`` included, which
reads release 1.1's sign-off parasitics and could not run in trial 8's build before that sign-off had run.

The kit's extra DRC decks
-------------------------

``make eco-drc-extra``'s script, ``scripts/drc_extra.py``, started on the ECO's GDS of the eight-thread build at 13:32
on 2026-12-21, with a limit of 5 hours and three decks at a time of two threads each. That build's DEF equals the
release run's, and KLayout's layout comparison found its GDS identical to the release run's. Every one of the kit's 39 decks finished, the last at 15:23, and the script's summary
(``build/eco/drc_extra/summary.txt``) ends ``result: every deck finished, 9766 markers in 6688 s``:

- density (956 s): 38 markers, all density and fill rules (M1.j to M5.j, TM1.c, TM2.c, AFil.g, M2Fil.h 10 and
  M5Fil.h 20), as many as on release 1.1's GDS (record 016). The block has no metal fill.
- offgrid (540 s): 9,728 markers of rule metal1_pin_Offgrid, as on release 1.1's GDS. 8,192 lie inside the eight
  512 x 64 pattern banks (1,024 each) and 1,536 are reported in the 256 x 64 and 256 x 32 macro cells
  themselves, in the cells' own coordinates; none lies in the block's own shapes. They are the zero-area Metal1
  pin boxes of the kit's macro views, and stay open as in record 016.
- activ, activfiller, cont, contbar, copperpillar, forbidden, gatpoly, gatpolyfiller, latchup, lbe, metal1,
  metaln, metalnfiller, metalslits, mim, nbulay, npnsubstratetie, nwell, pad, passiv, pin, psd, pwellblock,
  schottkydiode, sealring, solderbump, thickgateox, topmetal1, topmetal1filler, topmetal2, topmetal2filler,
  topvia1, topvia2, via1 and vian finished with no marker (65 s to 1,018 s each).
- angle (1,145 s) finished with no marker.
- sg13g2_maximal, which had not finished in two hours on release 1.1's GDS (record 016), finished in 6,680 s
  with no marker in any of the 272 rules of its report. It wrote no line between reading the layout and its end.
  A second run of that deck alone, with eight threads (``klayout -b -r`` on the kit's ``sg13g2_maximal.drc``
  with the script's switches), started at 14:43, used 45 minutes of processor time in its first 37 minutes,
  little more than one core, and was stopped. The deck holds loops of its own script over edge pairs, which
  run on one thread, so more threads need not shorten it.

The same script then ran on release 1.1's hand-off GDS of the eight-thread build (``make drc-extra``'s command, four decks at
a time of two threads each) from 15:51 to 17:38, and every one of the 39 decks finished there too (summary
``result: every deck finished, 9766 markers in 6393 s``): sg13g2_maximal in 6,384 s with no marker in its 272
rules, density with the same 38 markers, offgrid with the same 9,728, and the other 36 decks with none. The
sg13g2_maximal deck that record 016 left unjudged on release 1.1 thus found nothing on it.

What stays open
---------------

- clk_core skew at the slow corner: 0.620 ns, 0.022 ns more than release 1.1's 0.598 ns, against the aim of
  0.35 ns. The flags are the latest registers, behind their gate and its leaf buffer, and no leaf with a free
  load near the gate clocks them earlier (trial 7). Their paths keep 2.95 ns of setup slack; the port budgets
  count from the mean arrival, which is unchanged (2.231 ns).
- Hold buffers 2,207 and full-load standard-cell power 32.05 mW stay over their aims, as in release 1.1.
- The kit's extra DRC decks: the block has no metal fill and is below the kit's minimum densities (38 density
  and fill markers), and the kit's SRAM views hold 9,728 Metal1 pin boxes off the grid (section The kit's extra
  DRC decks). The other 37 decks, sg13g2_maximal among them, found nothing, on release 1.1's GDS as on release
  1.2's.
- Release 1.1's global route ends 143 tracks over its adjusted capacity (record 016); the ECO routes
  incrementally on it and detailed routing leaves no marker.
