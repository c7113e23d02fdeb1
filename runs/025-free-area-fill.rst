Release 2.2 closure: the measurement of the free area and the fill that follows it
===================================================================================

Release 2.2's fill (record 023) drew a fixed set of rectangles on a lattice, and its trials changed only the gap to
drawn metal: they are variants of one method, one attempt. It left global Metal2 at 29.75% and Metal3 at 32.51%
against the kit's 35% (M2.j, M3.j). This record measures the free area of release 2.1's layout and gives the second
attempt, which differs in kind: the closer pass of Metal2 and Metal3 now draws pieces cut from the free area itself.

What was run
------------

All on one build of this commit's parent, rebuilt from an empty build folder (release 2.0, the version 3 change on it,
release 2.1's GDS), on 2026-12-22:

- ``make fill-layout FILL_THREADS=4``: the keep-out query and ``flow/fill.py`` with the new closer pass (11 min 6 s;
  the stage's density bound, below, takes most of it on Metal1).
- Release 2.2's fill, redrawn by the committed ``flow/fill.py`` of commit b2ef00d on the same GDS and keep-outs (86 s).
- ``scripts/fill_measure.py`` on release 2.1's GDS and keep-outs, with both filled GDSs (199 s).
- ``make test-fill-cases``: passed, 10 s.
- The kit's own density deck alone on the new filled GDS (its ``run_drc.py --density_only --density_thr=8``, 355 s):
  all 37 density rules ran (AFil.g to AFil.g3, GFil.g, M1.j to M5.k, M1Fil.h to M5Fil.k, TM1.c to TM2.d, LBE.i,
  Slt.i of every metal) and it reported no violation, so M2.j and M3.j pass on this GDS by the kit's count.

Not run on the new fill: ``make fill-timing``, the power and IR figures, the hand-off views, the kit's decks
(``make fill-drc-extra``) and both filled sign-offs. The first ``make fill-timing`` was started beside
``make fill-density`` with another thread count; both went back into the layout stages, collided there and stopped,
so neither gave a figure. The density figures below are the stage's own count and the measurement script's; the
kit's density deck, run alone, passed the same GDS (above).

Measurement (step 1)
--------------------

The free area is that of the closer pass: 0.45 um from drawn metal of the layer, 1.5 um from clock and bank read
wiring, nothing over the macro views or within 0.45 um of them, nothing in the 2 um edge strip. Opened: what a
1 x 1 um square fits into. Cut: the opened area less a lattice of cuts 0.45 um wide at a 5.45 um pitch, opened again.
From ``scripts/fill_measure.py`` (die 3.5220 mm2, macro views 1.4881 mm2, logic area 2.0188 mm2)::

  Metal2: drawn 0.8305 mm2 (23.58% of the die), in the logic area 0.2662 mm2 (13.19%)
  Metal2: fill needed for 35% global 0.4022 mm2
  Metal2: free at the gaps         0.7355 mm2, global if all filled 44.46%
  Metal2: opened by 0.5 um         0.6297 mm2, global if all filled 41.46%
  Metal2: cut at 5 um and opened   0.4889 mm2, global if all filled 37.46%
  Metal2: free area in parts under 1 um   0.1058 mm2 ( 14.4%)
  Metal2: free area in parts 1 to 2 um    0.1370 mm2 ( 18.6%)
  Metal2: free area in parts 2 to 5 um    0.2587 mm2 ( 35.2%)
  Metal2: free area in parts over 5 um    0.2341 mm2 ( 31.8%)
  Metal2: release-2.2 fill 0.2174 mm2, inside the free area 0.2174 mm2 (29.6% of it), global 29.75%
  Metal2: free-area fill 0.4254 mm2, inside the free area 0.4254 mm2 (57.8% of it), global 35.66%
  Metal3: drawn 0.9830 mm2 (27.91% of the die), in the logic area 0.3690 mm2 (18.28%)
  Metal3: fill needed for 35% global 0.2497 mm2
  Metal3: free at the gaps         0.5733 mm2, global if all filled 44.19%
  Metal3: opened by 0.5 um         0.4530 mm2, global if all filled 40.77%
  Metal3: cut at 5 um and opened   0.3568 mm2, global if all filled 38.04%
  Metal3: free area in parts under 1 um   0.1203 mm2 ( 21.0%)
  Metal3: free area in parts 1 to 2 um    0.0872 mm2 ( 15.2%)
  Metal3: free area in parts 2 to 5 um    0.1803 mm2 ( 31.5%)
  Metal3: free area in parts over 5 um    0.1855 mm2 ( 32.4%)
  Metal3: release-2.2 fill 0.1621 mm2, inside the free area 0.1621 mm2 (28.3% of it), global 32.51%
  Metal3: free-area fill 0.3085 mm2, inside the free area 0.3085 mm2 (53.8% of it), global 36.67%

On Metal2, 14.4% of the free area lies in parts under 1 um wide, which no filler may take, and 18.6% in parts 1 to
2 um wide, where a lattice of 2 um or larger squares fits only by chance. Release 2.2's tiles took 29.6% of the free
area; the cut pieces could take 66.5% of it (0.4889 mm2, 37.46% global). Metal3 is alike: 28.3% taken, 62.2%
available, 38.04% global at most.

The second attempt: pieces that follow the free area (step 2)
-------------------------------------------------------------

``flow/fill.py --close-fill free`` (the default, on ``--free-layers Metal2,Metal3``): the first pass keeps release
2.2's tiles at 1.5 um; in what is left at the closer gaps, the free area is opened by 0.5 um, cut by the lattice,
opened again, and every diagonal neck under 1 um (the Euclidean width check the kit's deck uses) is cut out, up to
four rounds. A piece that still would raise MxFil.a1, .a2, .b or .c in the stage's own check of the same rules is
dropped. Pieces are written as the polygons they are; a rectangle as a box. ``scripts/fill_def.py`` already splits
each polygon into rectangles for the DEF. The stage bounds its own densities: any 800 um window at a 100 um step over
75% or a global figure over 60% makes it take fill out, closer-pass pieces first; on this layout it took none.

Stage log, Metal1 to Metal5 (shapes, fill area and share of the die, closer-pass mode, polygons that are not
rectangles, necks cut, pieces dropped, global figure with drawn metal, highest 800 um window)::

  Metal1   38121 shapes 0.2901 mm2 ( 8.24%)  tiles                                          global 39.18%  window 41.09%
  Metal2   59137 shapes 0.4254 mm2 (12.08%)  free  polygons 23498  necks 1572  dropped 1395  global 35.66%  window 39.55%
  Metal3   40473 shapes 0.3085 mm2 ( 8.76%)  free  polygons 11204  necks  462  dropped  441  global 36.67%  window 41.32%
  Metal4   42618 shapes 0.3312 mm2 ( 9.40%)  tiles                                          global 38.95%  window 47.70%
  Metal5  107749 shapes 0.6933 mm2 (19.69%)  tiles                                          global 37.47%  window 44.98%

Against release 2.2's fill on the same GDS and keep-outs:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 2.2 fill
     - Free-area fill
     - Global, release 2.2
     - Global, free-area fill
   * - Metal2
     - 0.2174 mm2, 29,897 shapes
     - 0.4254 mm2, 59,137 shapes
     - 29.75%
     - 35.66%
   * - Metal3
     - 0.1621 mm2, 24,763 shapes
     - 0.3085 mm2, 40,473 shapes
     - 32.51%
     - 36.67%

Metal1, Metal4, Metal5, the top metals, Activ and GatPoly are unchanged from release 2.2's fill.

Open
----

- The kit's density deck alone passes the new fill, but neither filled sign-off nor ``make fill-drc-extra`` (the
  filler width and space rules, MxFil.a1 to .c among them) has run on it; M2.j and M3.j stay pending until a sign-off
  counts them.
- Timing with the new fill is not measured. The fill at 0.45 um roughly doubles on Metal2 and Metal3, so the added
  capacitance will exceed release 2.2's +3.61%; the 133 MHz grade had +0.101 ns of setup with grounded fill.
- The stage takes 11 min against 1.5 min, because the density bound's tile areas are counted by a clip per tile.
- 1,395 Metal2 and 441 Metal3 pieces are dropped by the stage's own rule check, most at diagonal necks that four
  rounds of cuts did not clear.
- The small generated case with an L-shaped free area is not yet in ``make test-fill-cases``.
