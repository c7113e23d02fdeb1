Release 2.2 closure: the release run of commit 9da2f5c and the filled sign-offs of commit a4f2680
=================================================================================================

The release run of the free-area fill (record 026) signed off releases 2.0 and 2.1 at both grades and failed both
filled configurations on one fault of the fill alone: pieces with vertices off the kit's 5 nm grid. Commit a4f2680
fixes it, and both filled configurations were signed off again on that commit with the release bars. A release run
of a4f2680 from a fresh clone has not yet been made.

Release run of commit 9da2f5c
-----------------------------

A fresh clone of commit 9da2f5c beside the project's folders, with ``build/`` linked to an empty cache folder, ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2 THREADS=6`` from 19:21 on 2026-12-22. The layout of release 2.0
was rebuilt to its final DEF by 19:27, the version 3 change by 19:32 and the fill by 19:40. The filled GDS is byte for
byte the one of the development build of record 026. The six sign-offs, two at a time::

  sign-off of ist_top_133 ended at 20:19:30: SIGNOFF PASS ist_top_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  sign-off of ist_top ended at 20:27:00: SIGNOFF PASS ist_top: 31 passed; not applicable: frozen, rebuilt, levels
  sign-off of ist_top_eco ended at 20:59:06: SIGNOFF PASS ist_top_eco: 32 passed; not applicable: rebuilt, levels
  sign-off of ist_top_eco_133 ended at 21:05:24: SIGNOFF PASS ist_top_eco_133: 32 passed; not applicable: rebuilt, levels
  sign-off of ist_top_fill ended at 21:56:23: SIGNOFF FAIL ist_top_fill (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels
  sign-off of ist_top_fill_133 ended at 22:00:58: SIGNOFF FAIL ist_top_fill_133 (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels

In both filled configurations the deck ran 590 rules with the density rules, and M2.j and M3.j passed. Only the
off-grid rules of the fill failed::

  fail rule/metal2_filler_Offgrid: 2166 of '3.1 metal2_filler_Offgrid: metal2_filler layer is Offgrid (All features
    are on a drawing grid of 5 nm)' at (2073.25, 1625.45) in ist_top, ...
  fail rule/metal3_filler_Offgrid: 608 of '3.1 metal3_filler_Offgrid: ...' at (1865.55, 1333.79) in ist_top, ...

The project's checks then ran one after another. When this record was written (23:35), 62 had run and none had
failed, and the run had not ended, so its duration and its last checks are not recorded here.

Cause and fix
-------------

The closer pass cuts a piece where a diagonal neck is narrower than 1 um, and took the cut's box from the edge pair
of the width check. Those edge pairs end anywhere on the 1 nm database grid, so 861 Metal2 and 251 Metal3 pieces
had vertices off the 5 nm grid. Neither the stage's own rule check, the filler decks of the small case (run without
the off-grid table) nor ``fill-gaps`` looked at the grid. Commit a4f2680 widens every cut to the grid, drops any
piece still off grid, and makes ``fill-gaps`` fail every fill shape with a vertex off grid. On the GDS of 9da2f5c
that check reports::

  FAIL 861 Metal2 fill shapes off the 5 nm grid
  FAIL 251 Metal3 fill shapes off the 5 nm grid

and on a Metal4 box planted 1 nm off grid in the small case ``FAIL 1 Metal4 fill shapes off the 5 nm grid``. The
new fill has no shape off grid, drops no piece for it, and keeps Metal2 at 35.64% and Metal3 at 36.64%. It holds
one Metal2 and one Metal3 shape fewer than the fill of record 026.

Filled sign-offs of commit a4f2680
----------------------------------

On the development build of record 026 (releases 2.0 and 2.1 rebuilt from an empty folder, the same bytes as the
release run's), ``make fill-layout``, ``fill-gaps`` and ``fill-inputs`` ran on commit a4f2680, then
``make -j 2 signoff-level-ist_top_fill signoff-level-ist_top_fill_133 SIGNOFF_FLAGS=--release THREADS=5`` from
22:30::

  sign-off of ist_top_fill ended at 23:32:32: SIGNOFF PASS ist_top_fill: 32 passed; not applicable: rebuilt, levels
  sign-off of ist_top_fill_133 ended at 23:33:32: SIGNOFF PASS ist_top_fill_133: 32 passed; not applicable: rebuilt, levels

DRC with the density rules passed in 3,308 s and 3,397 s, LVS with the fill in 3,252 s and 2,624 s. ``fill-gaps``
passed on the same GDS, with no fill shape off grid.

``make fill-timing`` on the same build, with sign-off's release 2.1 reports of the release run, passed (``timing with
fill met in 18 mode and corner pairs``, no-fill figures within 0.002 ps of sign-off's) with the figures of record 026:
setup with grounded fill +0.945 ns at 120 MHz and +0.112 ns at 133 MHz, hold bound +0.006 ns, hold with grounded fill
+0.043 ns.

The kit's extra decks
---------------------

``scripts/drc_extra.py`` ran the kit's 39 decks on the filled GDS of commit bea01e8 (2 decks at once on 2 threads
each, beside the release run, 10,287 s). 38 decks finished. Only the off-grid deck found anything: the 9,728
``metal1_pin_Offgrid`` boxes inside the SRAM views that release 2.1 already had, and the 2,166 Metal2 and 608 Metal3
filler markers that commit a4f2680 fixes. The filler decks (metalnfiller, topmetal1filler, topmetal2filler,
activfiller, gatpolyfiller), density and sg13g2_maximal found none. The pin deck did not finish: the fill stage of
a4f2680 removed the GDS it was reading. The same run on the GDS of a4f2680 started at 22:23 and had not finished
when this record was written, so the extra decks have not yet been seen on the fixed fill.

CI
--

``.ci/run`` in a fresh clone of commit 9da2f5c with an empty HOME passed in 11 min 42 s
(``ci: model tests, the document check, sign-off function checks of both grades of releases 2.0, 2.1 and 2.2, the
fill stage's small cases and the flow through placement passed``).
The same on commit a4f2680 passed in 19 min 12 s, beside the sign-offs.

Open
----

- A release run of one commit that holds the grid fix, from a fresh clone, is still to be made. Releases 2.0 and
  2.1 signed off in the run of 9da2f5c, and the filled view signed off on a4f2680 on a build whose releases 2.0 and
  2.1 are the same bytes, but not in one run.
