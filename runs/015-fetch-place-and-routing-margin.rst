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
Attempt (candidate of records 013 and 014)      Overflow      Spine,        Setup at
                                                (tracks)      vertical      global route
==============================================  ============  ============  ============
Placement density 0.62                          582           385           -
Swelling aimed at 85% of the routing capacity   618           -             -
Placement density 0.58                          143           -             +1.141 ns
Placement density 0.54                          -             -             -
==============================================  ============  ============  ============
