Release 2.2: the release run
============================

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2 THREADS=6`` in a fresh clone of commit
b2ef00d beside the specification's lock, with an empty build folder, started at 04:45 on 2026-12-22. It rebuilt
release 2.0's layout, the version 3 change on it and the fill on that, ran the six sign-offs two at a time and then
every check of the project on the three databases. The filled GDS and the change's DEF came out byte for byte those
of the build on which records 022 and 023 were made.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Started
     - Ended
     - Verdict
   * - ``ist_top`` (release 2.0, 120 MHz)
     - 04:55:00
     - 05:15:58
     - SIGNOFF PASS, 31 passed
   * - ``ist_top_133`` (release 2.0, 133 MHz)
     - 04:55:00
     - 05:13:00
     - SIGNOFF PASS, 30 passed
   * - ``ist_top_eco`` (release 2.1, 120 MHz)
     - 05:13:00
     - 05:35:20
     - SIGNOFF PASS, 32 passed
   * - ``ist_top_eco_133`` (release 2.1, 133 MHz)
     - 05:15:58
     - 05:38:42
     - SIGNOFF PASS, 32 passed
   * - ``ist_top_fill`` (release 2.2, 120 MHz)
     - 05:35:20
     - 06:05:54
     - SIGNOFF FAIL, 31 passed, drc failed
   * - ``ist_top_fill_133`` (release 2.2, 133 MHz)
     - 05:38:42
     - 06:06:10
     - SIGNOFF FAIL, 31 passed, drc failed

Both filled configurations passed every check but drc, whose main and density decks found only the two global
rules of the pending list (main deck and density deck in 1,597 s at 120 MHz and 1,428 s at 133 MHz)::

    FAIL  drc          3 of 5 items passed, 1597 s
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1066.08, 825.93) in ist_top [open: ...]
            fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (1066.08, 825.93) in ist_top [open: ...]
    SIGNOFF FAIL ist_top_fill (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels

Without the release bars the same two items are open (SIGNOFF OPEN in the recorded run of ``ist_top_fill_133``,
record 023), and the release bars allow nothing open, so they fail here. LVS with the fill, frozen (20 items),
goals (no cell added, removed, moved or resized, no net routed again), antennas, routing, timing and the function
checks pass in both. The sign-offs of release 2.0 and 2.1 pass as in their own release runs, with the same counts.

Checks of the project
---------------------

The 72 checks and tests of the project ran after the sign-offs, on release 2.0's, release 2.1's and release 2.2's
databases, and only ``fill-density`` failed, on the two global figures of the pending list::

    FAIL Metal2 global density 29.75% outside 35..60%
    FAIL Metal3 global density 32.51% outside 35..60%
    9 of 9 layers measured, 2 failures

Among the others, ``fill-timing`` printed the same slack table as record 023 ("timing with fill met in 18 mode and
corner pairs"), ``fill-power-ratio`` and ``-133`` printed "power ratios met", the layer comparison found only the
filler datatypes and the keep-out markers added, and each planted-fault test failed its fault. So ``make signoff``
ended with "sign-off or a check of the project failed", after 2 hours 23 minutes (``real 142m47s``) on two sign-offs
of six threads at a time.

The kit's extra decks
---------------------

``make fill-drc-extra`` ran the kit's 39 decks, the extra rules included, on the filled hand-off GDS of the main
build (the same bytes as the release run's) from 04:04, two decks at a time on two threads each::

    deck density: finished, 2 markers (M2.j 1, M3.j 1)
    deck offgrid: finished, 9728 markers (metal1_pin_Offgrid 9728)
    result: every deck finished, 9730 markers in 5219 s

The other 37 decks, the five filler decks and sg13g2_maximal among them, found nothing. Release 2.1's GDS took
5,230 s with 37 density markers, so the fill costs the decks no time. The 9,728 off-grid markers are the Metal1 pin
boxes inside the kit's SRAM views, as in every release.

Release 2.2 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Global density, Activ, GatPoly
     - 32.89%, 19.59%
     - 37.15%, 19.78%
   * - Global density, Metal1 to Metal5
     - 30.94, 23.58, 27.91, 29.54, 17.79%
     - 39.18, 29.75, 32.51, 38.95, 37.47%
   * - Global density, TopMetal1, TopMetal2
     - 6.60%, 5.66%
     - 36.51%, 33.13%
   * - Lowest 800 um window, deck's step (layer)
     - 5.66% (TopMetal2)
     - 18.59% (GatPoly, no window rule), 27.88% (Metal2)
   * - Lowest 800 um window, 100 um step (layer)
     - 5.41% (TopMetal1)
     - 18.59% (GatPoly, no window rule), 27.84% (Metal2)
   * - Fill shapes, GDS size
     - none, 81,572,144 bytes
     - 294,020 shapes, 100,393,328 bytes
   * - Setup at 7.5 ns and at 8.333 ns, slow corner
     - +0.246, +1.079 ns
     - +0.101, +0.934 ns (grounded fill)
   * - Hold, fast corner, both grades
     - +0.052 ns
     - +0.010 ns (bound), +0.043 ns (grounded fill)
   * - Worst bank read at 7.5 ns, slow corner (estimate)
     - +0.636 ns
     - +0.647 ns
   * - Clock-pin slew at typical, registers, macros
     - 105.4, 142.8 ps
     - 107.6, 147.5 ps
   * - Full-load standard-cell power, 120 and 133 MHz
     - 32.35, 34.78 mW
     - 32.84, 35.30 mW
   * - Idle and quarter rate, 120 MHz; 133 MHz
     - 11.6%, 36.7%; 11.6%, 37.5%
     - 11.6%, 36.7%; 11.7%, 37.6%
   * - IR drop at full load, 120 and 133 MHz
     - 0.554%, 0.592%
     - 0.563%, 0.601% (estimate, scaled by power)
   * - The kit's 39 decks: markers, time
     - 9,765 (37 density), 5,230 s
     - 9,730 (2 density), 5,219 s

What was not run or stays open
------------------------------

* The global Metal2 and Metal3 rules fail, so both filled configurations are open on drc, and with the release
  bars, which allow nothing open, they fail. Release 2.2 is not signed off.
* The fill was never extracted as floating metal, since neither sign-off's extraction nor the project's can model
  it. Setup is bounded with grounded fill and hold with the bound of record 023.
* The IR drop with fill is scaled from release 2.1's analysis, not analysed again.
