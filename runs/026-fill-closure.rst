Release 2.2 closure: holes in the fill pieces, the setup path gap and the timing with the free-area fill
========================================================================================================

Record 025 gave the second fill attempt, pieces cut from the free area, at 35.66% (Metal2) and 36.67% (Metal3) by the
stage's own count, with no timing yet. This record times it, fixes a fault in how its pieces were written, keeps the
full gap beside the tightest setup paths, and gives the density, power and IR figures of the fill that release 2.2
now carries.

What was run
------------

All on one build from an empty build folder on 2026-12-22, with the default thread counts (``THREADS=8``,
``FILL_THREADS=4``):

- ``make change-inputs``: release 2.0, the version 3 change on it and its views (17 min).
- ``make fill-layout`` and ``make fill-timing`` on commit 428e2c7 (the fill of record 025, its density bound counted
  in one pass): the stage took 233 s against 11 min, with the same shapes and figures as record 025.
- A timing session of the 133 MHz grade, func mode, slow corner, with and without the grounded fill, that lists every
  endpoint under 0.8 ns with the nets of its worst path (a script outside the project, run once for this record).
- ``make fill-layout``, ``fill-gaps``, ``fill-timing``, ``fill-power-ratio`` and ``fill-power-ratio-133`` on commit
  bea01e8, the scripts density check (``scripts/density.py``) on its filled GDS, and ``scripts/drc_extra.py`` with
  the kit's 39 decks on the same GDS.
- ``make test-fill-cases``: passed in 53 s.

``fill-timing`` ends with FAIL on this build, because it compares its no-fill figures with sign-off's report of
release 2.1 and sign-off had not run here. Its table was read all the same. Its no-fill slacks equal those of record
023, which agreed with sign-off's to within 0.002 ps. The release run (record 027) ran every check with sign-off.

Fill drawn over metal
---------------------

A piece of the free area can surround drawn metal, a via landing or a short stub, as a ring around a hole. The stage
wrote every non-rectangular piece as its outline alone, so the ring became a solid square over that metal. On release
2.1's layout, the fill of record 025 overlapped drawn metal of its own layer in 16 places on Metal2 (2.40 um2) and 4
on Metal3 (0.88 um2), and none on the other metals. The kit's MxFil.c is a separation check and reports no overlap,
and the stage's own rule check ran on the merged region, which still had the holes, so neither saw it. Such fill
joins the metal it covers, so the net carries the whole piece's capacitance, and a piece across two nets shorts them.

``flow/fill.py`` now writes each polygon with its holes. ``make fill-gaps`` checks every fill shape as drawn on the
real layout against the drawn metal of its layer at the pass's gap, the macro views, the edge strip and the wiring
that keeps 1.5 um, and it passes on the new fill. The small case gains a walled lattice cell with a 0.5 um island in
it, whose piece must come out as a ring, and a copy with the ring drawn without its hole, which both checks fail::

  FAIL 1 Metal2 fill shapes outside the free area at 0.45 um, the first at (87.655 163.955) (91.745 168.045)
  FAIL no Metal2 fill ring around the island in the cell at (87.200 163.500) (92.200 168.500)
  FAIL 1 Metal2 fill shapes within 0.45 um of drawn Metal2

The same target now also draws two L-shaped corridors, checks that each gets an L-shaped piece and that every fill
shape as drawn lies in the free area, runs the kit's two decks that hold the metal filler rules (MxFil.a1, a2, b and
c, about 8 s) on the forced fill and fails on any marker, and compares the fill on 2, 3 and 4 workers byte for byte.
The planted faults (pieces drawn as their boxes, an arm narrowed to 0.89 um, a piece grown to 0.255 um from its wall,
a truncated file) each fail.

Timing with the free-area fill
------------------------------

With the fill of record 025, grounded, the 133 MHz grade's setup slack at 7.5 ns fell from +0.246 to +0.078 ns, under
the aim of +0.10 ns, on the same path as in record 023 (``u_packet_port.u_egress.u_read_sync.q[3]`` to
``u_command.out_data[53]``). Hold kept its bound above zero (+0.006 ns). The session of all endpoints under 0.8 ns
found 685 endpoints on both sides: the fill took 0.041 ns from them on average and at most 0.322 ns
(``u_channel0.u_xmask.next_mask[118]``, +0.676 to +0.354 ns). Only one endpoint fell under +0.10 ns.

The fix is in the fill, as the specification asks. The stage now times release 2.1's layout without fill at the
133 MHz grade's slow corner in every mode (``flow/fill_setup_nets.tcl``, set up as the timing with fill) and lists the
nets of the worst path to every endpoint under 0.45 ns, which is the aim plus the largest loss above, rounded up. Their
wiring joins the clock and bank read nets, whose fill keeps 1.5 um in the closer pass. From the stage's log::

  setup nets: func, worst 0.246 ns, 27 endpoints under 0.45 ns, 219 nets
  setup nets: shift, worst 0.847 ns, 0 endpoints under 0.45 ns, 0 nets
  setup nets: capture, worst 0.246 ns, 27 endpoints under 0.45 ns, 219 nets
  fill query: 12 macros, 4125 clock nets (182418 shapes), 717 bank read nets (7606 shapes),
    173 setup path nets (8466 shapes), 24 supply taps and straps

Slack in ns with the fill as grounded metal, worst of every mode, from ``make fill-timing``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (record 023)
     - Free-area fill (record 025)
     - With the setup path gap
   * - Setup, 120 MHz, slow
     - +0.934
     - +0.911
     - +0.945
   * - Setup, 133 MHz, slow
     - +0.101
     - +0.078
     - +0.112
   * - Hold bound, fast, both grades
     - +0.010
     - +0.006
     - +0.006
   * - Hold with grounded fill, fast
     - +0.043
     - +0.043
     - +0.043
   * - Hold without fill, fast (sign-off, release 2.1)
     - +0.052
     - +0.052
     - +0.052
   * - Setup, 133 MHz, shift, slow
     - +0.737
     - +0.717
     - +0.720
   * - Wire capacitance added, every corner
     - +3.61%
     - +4.63%
     - +4.62%
   * - Mean and median added per net
     - 0.772, 0.139 fF
     - 0.990, 0.244 fF
     - 0.987, 0.242 fF
   * - Most added on a net
     - +53.1 fF (``scan_enable_tree_L1_0_out``)
     - +68.4 fF (``net15041``)
     - +68.4 fF (``net15041``)
   * - Most added on the ten tightest paths
     - +37.1 fF (``clknet_leaf_5_clk_core``)
     - +40.2 fF (same net)
     - +40.2 fF (same net)
   * - Clock pin slew at typical, registers and macros
     - 107.6, 147.5 ps
     - 107.7, 147.5 ps
     - 107.7, 147.5 ps
   * - Worst bank read at 7.5 ns (bank 7, slow, estimate)
     - +0.647
     - +0.647
     - +0.647
   * - Worst macro input setup (bank 2, slow, estimate)
     - +0.919
     - +0.884
     - +0.884

On the worst path with the fill of record 025, the launch and capture clocks arrived 0.082 and 0.087 ns later and
nearly cancelled, and the data from clock pin to D took 0.173 ns longer (6.445 to 6.618 ns through 21 cells after
the launch flop). With the setup path gap the same path loses 0.134 ns; that loss was not broken down further. Every
net of it keeps 1.5 um from closer-pass fill, and the first pass's fill at 1.5 um lies beside it as before. The
hold bound's worst endpoint is ``u_channel2.u_wrapper.active``'s scan input at the fast corner, whose capture
clock rises by 0.049 ns. The bank read and macro figures rest on the SRAM models and are estimates.

Densities and fill
------------------

The setup path gap costs 0.0008 mm2 of Metal2 and of Metal3 fill. From ``scripts/density.py`` on the filled GDS
(global, lowest and highest 800 um window at the deck's 400 um step, and at a 100 um step):

.. list-table::
   :header-rows: 1

   * - Layer
     - Global, release 2.2
     - Global
     - Windows, deck's step
     - Windows, 100 um step
   * - Activ
     - 37.15%
     - 37.15%
     - 36.56 to 38.41%
     - 36.19 to 38.41%
   * - GatPoly
     - 19.78%
     - 19.78%
     - 18.59 to 20.40%
     - 18.59 to 20.40%
   * - Metal1
     - 39.18%
     - 39.18%
     - 38.68 to 41.09%
     - 38.68 to 41.09%
   * - Metal2
     - 29.75%
     - 35.64%
     - 34.23 to 39.30%
     - 34.06 to 39.55%
   * - Metal3
     - 32.51%
     - 36.64%
     - 35.24 to 41.02%
     - 34.88 to 41.31%
   * - Metal4
     - 38.95%
     - 38.92%
     - 37.04 to 47.29%
     - 37.00 to 47.70%
   * - Metal5
     - 37.47%
     - 37.44%
     - 34.59 to 43.86%
     - 34.59 to 44.96%
   * - TopMetal1
     - 36.51%
     - 36.51%
     - 35.87 to 36.91%
     - 35.72 to 36.92%
   * - TopMetal2
     - 33.13%
     - 33.13%
     - 32.57 to 33.90%
     - 32.57 to 33.91%

Fill of the metals that changed, from the stage's log: Metal2 0.4246 mm2 in 59,028 shapes (23,436 of them polygons
other than rectangles, 1,566 necks cut, 1,383 pieces dropped), Metal3 0.3077 mm2 in 40,360 shapes (11,173 polygons,
456 necks, 441 dropped). Metal1, Metal4 and Metal5 lose 20, 216 and 212 tiles beside the setup path nets. The filled
GDS is 104.3 MB (release 2.1's 81.6 MB). The stage took 297 s with the timing query.

Power and IR drop
-----------------

``make fill-power-ratio`` and ``fill-power-ratio-133`` on the grounded-fill parasitics:

.. list-table::
   :header-rows: 1

   * - Grade
     - Full-load standard-cell power, no fill, release 2.2, now
     - Idle
     - Quarter rate
     - IR drop (estimate), release 2.2, now
   * - 120 MHz
     - 32.353, 32.838, 32.927 mW
     - 11.6%
     - 36.7%
     - 0.563%, 0.564%
   * - 133 MHz
     - 34.780, 35.302, 35.398 mW
     - 11.6%
     - 37.6%
     - 0.601%, 0.603%

The IR drop is release 2.1's sign-off figure (0.554% and 0.592%) scaled by the ratio of standard-cell power, an
estimate and not a new analysis of the grid. SRAM power comes from the models and is an estimate.

Open
----

- The hold bound with fill is +0.006 ns at the fast corner. It puts the grounded fill's largest capacitance on the
  capture clock and none on the data and launch clock, so it is a lower bound, but a thin one.
- 1,383 Metal2 and 441 Metal3 pieces are still dropped by the stage's rule check, most at diagonal necks.
- The bound of 0.45 ns rests on the largest loss seen among endpoints under 0.8 ns; an endpoint above 0.8 ns would
  need to lose over 0.7 ns to fall under the aim, and ``fill-timing`` measures every endpoint's worst slack again.
