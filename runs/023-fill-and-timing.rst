Release 2.2: the fill stage, its densities and the timing with fill
=====================================================================

The fill stage (``make fill-layout``) reads release 2.1's database, saves it unchanged as its own, queries the
keep-outs from it (``flow/fill_query.tcl``: 12 macros with their halos, 1,033 rows, 4,125 clock nets with 182,418
shapes, 717 bank read nets with 7,606 shapes, 24 supply taps and straps) and draws the fill into a copy of release
2.1's GDS (``flow/fill.py``, 4 workers, 91 s). This record gives the fill trials, the densities, the global Metal2
and Metal3 figures that stay short, and the timing, power and sign-off with the fill.

Fill trials
-----------

Every trial used the same keep-outs. The first pass keeps 1.5 um from drawn metal of its layer. Where a layer's
global figure is still under 37%, a closer pass fills what is left at 0.45 um from drawn metal, and always 1.5 um
from clock and bank read nets. Squares are at least 1 um wide, as in the kit's own generator, and at most 5 um.

.. list-table::
   :header-rows: 1

   * - Trial
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Result
   * - 1.5 um gap alone
     - 35.72%
     - 27.15%
     - 30.39%
     - 36.11%
     - 32.04%
     - Metal2, Metal3 and Metal5 short, Metal2's 100 um windows down to 25.27%
   * - closer pass at 0.45 um, fill 0.225 um off the macro abstracts
     - 40.40%
     - 30.48%
     - 32.89%
     - 39.41%
     - 37.69%
     - markers of M1Fil.c to M4Fil.c at the macro edges, where the macro views reach 0.225 um past the
       abstract
   * - closer pass at 0.45 um, macro keep-out from the views (release 2.2)
     - 39.18%
     - 29.75%
     - 32.51%
     - 38.95%
     - 37.47%
     - filler decks clean, Metal2 and Metal3 short
   * - closer pass at the rule's 0.425 um
     - 40.38%
     - 29.78%
     - 32.90%
     - 38.98%
     - 37.98%
     - gains 0.0009 mm2 of Metal2 and 0.0139 mm2 of Metal3, still short

Each row is ``scripts/density.py`` on the trial's GDS. The first and last rows are scratch copies made with
``flow/fill.py --target-margin -1`` (no closer pass) and ``--close-gap 0.425`` from the release's keep-outs, and the
second is the stage before the macro keep-out was measured from the views, whose filler deck run gave 3,147,
10,046, 3,458 and 2,718 markers of M1Fil.c to M4Fil.c. The release keeps the third.

Metal2 and Metal3
-----------------

The twelve macros cover 42.3% of the die and carry their own Metal2 and Metal3 at 37.8% and 41.2% of their area.
Between them the routing of release 2.1 is dense, and the free area left by the closer pass is mostly slivers
between wires, narrower than a 1 um square with a 0.45 um gap on each side. With the fill the area outside the
macros reaches 23.8% on Metal2 and 26.2% on Metal3 (both measured on the filled GDS by region). So 35% globally
would need 0.185 mm2 more Metal2 and 0.088 mm2 more Metal3, which only fill inside the macro views or looser
routing could give. The plan allows neither, because the macros carry their own Metal1 to Metal4 and release
2.1's wiring is frozen. The global rule counts the whole chip, and every 800 um window of both layers meets its
bound (lowest 27.88% and 31.82%, and 27.84% and 31.58% at a 100 um step), so a chip can make up the global figure
elsewhere. The two rules stand in signoff/pending with these figures.

Densities with the fill
-----------------------

``make fill-density`` (``scripts/density.py`` on ``build/fill/results/final.gds``, 4 threads, 94 s):

.. list-table::
   :header-rows: 1

   * - Layer
     - Global
     - 800 um windows, deck's step
     - 100 um step
     - Fill shapes
     - Fill area (mm2)
   * - Activ
     - 37.15%
     - 36.56 to 38.41%
     - 36.19 to 38.41%
     - 12,978
     - 0.1500
   * - GatPoly
     - 19.78%
     - 18.59 to 20.40%
     - 18.59 to 20.40%
     - 3,261
     - 0.0064
   * - Metal1
     - 39.18%
     - 38.68 to 41.09%
     - 38.68 to 41.09%
     - 38,121
     - 0.2901
   * - Metal2
     - 29.75% (short)
     - 27.88 to 36.99%
     - 27.84 to 37.69%
     - 29,897
     - 0.2174
   * - Metal3
     - 32.51% (short)
     - 31.82 to 39.47%
     - 31.58 to 39.67%
     - 24,763
     - 0.1621
   * - Metal4
     - 38.95%
     - 37.06 to 47.30%
     - 37.04 to 47.70%
     - 42,618
     - 0.3312
   * - Metal5
     - 37.47%
     - 34.60 to 43.86%
     - 34.60 to 44.98%
     - 107,749
     - 0.6933
   * - TopMetal1
     - 36.51%
     - 35.87 to 36.91%
     - 35.72 to 36.92%
     - 16,741
     - 1.0534
   * - TopMetal2
     - 33.13%
     - 32.57 to 33.90%
     - 32.57 to 33.91%
     - 17,892
     - 0.9676

The GDS grows from 81,572,144 to 100,393,328 bytes.

.. figure:: ../doc/fill_window.png
   :alt: One 800 x 800 um window of the filled layout over the south ends of the bank columns
   :width: 600

   One 800 x 800 um window (x 666 to 1466 um, y 0 to 800 um) drawn by ``make fill-picture``: Metal3 drawn in
   grey and its fill in blue, the Metal5 fill over the macros and the spine in orange, and the Activ fill of the
   halos in green. The dense south strip leaves Metal3 almost no room, as the Metal2 and Metal3 figures show.

One NoMetFiller box covers the outline, and 30 tiles of
Activ and GatPoly no-fill each cover it in squares of at most 400 um with 1 um between them. GatPoly has no window
rule in the deck and its fill goes only into the halos, so its windows are held to the global bound of 15% alone.
The kit's density deck on the same fill (``run_drc.py --density_only``, 2 threads, 407 s) flagged only M2.j
(29.752) and M3.j (32.511). ``test-fill-density`` takes the TopMetal2 fill out of a band 200 um wide at
x = 1600 to 1800 um, which the deck passes (TopMetal2 has no window rule, global 30.52%) and the check fails::

    FAIL TopMetal2 100 um step window (1000,0;1800,800) density 26.32% outside 27..70%

The kit's filler decks (22 rules) found nothing on the fill, and the main deck without its extra rules found only
the 9,728 ``metal1_pin_Offgrid`` markers inside the SRAM views that release 2.1 had before fill (4 threads,
1,894 s).

Timing with the fill
--------------------

``make fill-timing`` writes the fill as shapes of the ground net into a copy of the DEF (``scripts/fill_def.py``,
277,781 boxes), extracts it with the kit's rules, scales it by 1.12 and 0.88 for the slow and fast corners, and
times 36 sessions (both grades, three modes, three corners, with and without fill) set up as sign-off's are. The
no-fill sessions reproduce sign-off's slacks of release 2.1 to within 0.002 ps. Slack in ns:

.. list-table::
   :header-rows: 1

   * - Grade, corner
     - Setup, no fill
     - Setup, grounded fill
     - Hold, no fill
     - Hold, grounded fill
     - Hold bound
   * - 120 MHz, slow
     - +1.079
     - +0.934
     - +0.260
     - +0.258
     - +0.182
   * - 120 MHz, fast
     - +2.982
     - +2.973
     - +0.052
     - +0.043
     - +0.010
   * - 133 MHz, slow
     - +0.246
     - +0.101
     - +0.260
     - +0.258
     - +0.182
   * - 133 MHz, typical
     - +1.791
     - +1.772
     - +0.135
     - +0.142
     - +0.092
   * - 133 MHz, fast
     - +2.149
     - +2.140
     - +0.052
     - +0.043
     - +0.010

The figures are those of func and capture, which share their worst paths. Shift has more setup (+0.737 ns at
133 MHz with fill) and the same hold. The worst setup path is ``u_packet_port.u_egress.u_read_sync.q[3]`` to
``u_command.out_data[53]`` before and after fill, and it loses 0.145 ns. The hold bound is the no-fill slack
less the rise of the capture clock at each endpoint with grounded fill. Its worst endpoint at the fast corner is
``u_channel2.u_wrapper.active``'s scan input, whose capture clock rises by 0.044 ns. The bound is thin, but
floating fill adds less capacitance than grounded fill in the same place, and it slows the launch clock and the
data too, which the bound leaves out.

The fill adds 3.61% to the wire capacitance at every corner (1150.67 to 1192.24 pF typical), 0.772 fF per net on
average (median 0.139 fF). The largest additions are on ``scan_enable_tree_L1_0_out`` (+53.1 fF on 428.6 fF),
``net30027`` (+50.3 fF) and ``u_command.word1[59]`` (+49.3 fF). On the ten tightest setup paths the most is
+37.1 fF on the clock leaf ``clknet_leaf_5_clk_core``. The clock-pin slew at the typical corner goes from
105.4 to 107.6 ps on the registers and from 142.8 to 147.5 ps on the macros' clock pins.

The bank reads at 7.5 ns gain a little, because the capture clocks slow more than the macro clocks (the macro
clock offset grows by 0.006 to 0.019 ns). The worst read has +0.636 ns before and +0.647 ns after fill (bank 7,
slow corner). The macro inputs lose most: bank 2's worst input path goes from +1.130 to +0.919 ns at the slow
corner, and the smallest input hold is +0.059 to +0.061 ns (``u_checker.u_log_low``, fast corner). These rest
on the SRAM models' timing and are estimates.

``test-fill-timing`` plants a session cut short, an unreadable figure and every fast-corner capture clock of
func at 120 MHz raised by 0.1 ns into copies of the records, and the report fails all three.

Power and IR drop
-----------------

``make fill-power-ratio`` and ``fill-power-ratio-133`` repeat release 2.1's gate-level runs of the version 3
bench with the grounded-fill parasitics. Only the wire capacitance differs, so the enable counts and windows are
those of release 2.1.

.. list-table::
   :header-rows: 1

   * - Grade
     - Full-load standard-cell power
     - Idle
     - Quarter rate
     - IR drop (estimate)
   * - 120 MHz
     - 32.353 to 32.838 mW (+1.50%)
     - 11.6% to 11.6%
     - 36.7% to 36.7%
     - 0.554% to 0.563%
   * - 133 MHz
     - 34.780 to 35.302 mW (+1.50%)
     - 11.6% to 11.7%
     - 37.5% to 37.6%
     - 0.592% to 0.601%

The grid is unchanged and the fill floats, so the drop is release 2.1's sign-off figure scaled by the ratio of
standard-cell power, an estimate from scaling and not a new analysis of the grid.
