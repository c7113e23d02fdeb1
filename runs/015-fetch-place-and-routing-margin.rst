Broadcast registers and routing margin
======================================

Release 1.0's global route ended 559 tracks over its adjusted capacity, 357 of them vertical in the spine.
The prefetch FIFO and the broadcast bus registers, which feed all four channel units, had no band, and the
placer put them in the south-east corner. We placed them by script in four places, then looked at what
actually fills the spine.

Where the bus runs
------------------

Each attempt was a region in ``flow/regions.tcl`` that held the FIFO with its pointers, the bus registers, their
clock gates and the logic that feeds only them (1,327 cells), run with ``make THREADS=4 grt`` on release 1.0's
flow. The bus figures count its 104 registers' nets through every repeater up to the channel units' input
registers, from the global routes.

==============================================  =========  ==========  ==========  ==========  ==========
Figure (global route)                           Release    A: foot of  B: spine,   C: south    D: south-
                                                1.0        the spine   mid-column  edge band   east region
==============================================  =========  ==========  ==========  ==========  ==========
Overflow after repair (tracks)                  559        1,952       2,700       844         633
Vertical overflow in the spine                  357        536         1,805       406         225
Most nets across the spine                      808        856         862         882         840
Fetch nets across the spine at y 764.73         171        147         340         183         221
Bus wire length (um)                            560,691    572,660     564,499     561,201     564,656
Repeaters on the bus                            418        430         446         453         434
Setup, slow corner (ns)                         +0.817     +0.533      +0.481      +0.558      +0.575
Hold, fast corner (ns)                          +0.100     +0.095      +0.100      +0.092      +0.085
==============================================  =========  ==========  ==========  ==========  ==========

The bus does not cross the spine. At every cut through the bank rows only one of its nets passes, and its way
to cores 0, 1 and 3 runs west along the south strip and up the west strip. Each bus bit reaches the input
registers of all four channel units, which lie along their bands, so every bit runs round most of the die's
edge, about 5.4 mm, wherever it starts. The fetch unit's load on the spine comes from elsewhere: the pair
select, whose outputs run from the upper bank row to the lower (about 100 nets at y 764.73 and 976.41), and
the write data of the load path (36 nets).

A region at the foot of the spine split the scheduler and pushed part of it into the south-east corner, and
one between the bank rows filled the spine with the fetch unit's own wires. The south-east corner, where the
placer puts them, lies on the bus's way from core 3's band to core 2's band and takes no room from the
scheduler, so they stay there, placed by the placer. D, a region in that corner, came out within the spread
that one placement shows from another.

What fills the spine
--------------------

The scheduler stands in the spine and the south strip, and most nets across the spine are its own::

    Nets across the spine at y 764.73: 828
     236  u_scheduler (spine) -> u_scheduler (spine)
     123  u_scheduler (south strip) -> u_scheduler (spine)
      54  u_fetch (spine) -> u_fetch (spine)
      48  u_scheduler (spine) -> u_scheduler (south strip)

The placer judges congestion on the full track capacity, since the layer adjustments are set only for global
routing, so it packs the spine to the placement density. With the scan_enable tree and the new clock settings
(records 013 and 014) the layout had 582 tracks of overflow, 385 of them vertical in the spine.

==============================================  ============  ============  ============
Attempt (flow of records 013 and 014)           Overflow      Spine,        Setup at
                                                (tracks)      vertical      global route
==============================================  ============  ============  ============
Placement density 0.62                          582           385           -
Swelling aimed at 85% of the routing capacity   618           -             -
Density 0.62, 100 rounds of the global router   428           -             -
Placement density 0.58                          143           17            +1.141 ns
Placement density 0.54                          326           -             +0.735 ns
==============================================  ============  ============  ============

Each row is one placement from the same flow, ``make THREADS=4 grt`` from the stage that changed. The placer
was asked to swell cells until the estimated demand stays at 85% of capacity, which is about what the layer
adjustments keep back, and the overflow rose. The global router given 100 rounds in place of 30 was still
falling at the 30th round on the layout at 0.62 and ended at 428; at 0.58 it ended at 143 either way. At 0.58
the spine carries the scheduler with 17 tracks of overflow. At 0.54 the overflow rose again to 326; we did not
look into where, and one placement can differ from the next by a few hundred tracks (record 010). The density
is 0.58 (commit 538c6a7).

Result
------

The release run (record 016) places as the 0.58 attempt did and ends global routing 143 tracks over its
adjusted capacity on 135 gcell edges, all with free tracks, against 559 in release 1.0. ``make spine-report``
on both layouts::

                      release 1.0                       release 1.1
    direction   north  spine  west  east  cols  south   north  spine  west  east  cols  south
    vertical       47    357    11     6    18      6       6     17    18     2    10      6
    horizontal     61     22     0     0    18     13      78      2     0     0     2      2

    Most nets across the spine: 808 (1.0), 819 (1.1), on 1,080 free vertical tracks.

.. figure:: 015-congestion-before.png

   Global-route congestion of release 1.0 (``make congestion-image``), 80% to 100% of the adjusted capacity.

.. figure:: 015-congestion-after.png

   The same for release 1.1.

The spine keeps 19 tracks of overflow, against 379. Most of what is left lies in the north strip above the
spine, where the command unit, the packet port and core 1's band meet between the two log macros (78 tracks horizontal), and in single gcells along the
west strip and at macro corners. The aim of zero is not met; four attempts on placement and one on the router
are above, and the FIFO's four places did not help either. Detailed routing clears every edge (0 router
markers, record 016).
