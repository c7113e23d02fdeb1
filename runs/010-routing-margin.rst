Routing margin in the spine
===========================

Flow of commit 7a7e626 with the changes below, ``make THREADS=4 grt`` for each attempt and
``make THREADS=4 final`` once for the chosen one. The overflow is the global router's count of tracks
over the adjusted capacity after repair, from the 5_1_grt log, split into vertical and horizontal by
``make spine-report``. Timing is the flow's own report ``5_1_timing.txt``.

Cause
-----

On the layout of 7a7e626 the global route ended 3,806 tracks over its adjusted capacity, 1,190 of them
vertical in the spine and 2,321 horizontal. The spine report finds 748 nets across the spine at its
busiest row (the middle of banks 1 and 5) on 906 free vertical tracks, but only one of them runs from
the north strip to the south strip. The others belong to logic that stands in the spine itself::

    Nets across the spine at y 764.73: 748
      189  u_scheduler (spine) -> u_scheduler (spine)
       96  u_scheduler (south strip) -> u_scheduler (spine)
       57  u_fetch (spine) -> u_fetch (spine)
       55  u_scheduler (spine) -> u_scheduler (south strip)
       50  u_command (spine) -> u_scheduler (spine)

The scheduler climbs from the south strip up the spine to the middle of the columns, with the command
unit above it, so their own wires run along the spine. Part of the reason is the unit bands. The
placer closes a region to every cell outside its group, as its log says, so the channel and packet port
bands, sized at 2.5 times their named cells, ran at 40% while the rest of the core ran at 72%
(GPL-0019 of ``3_3_place_gp``). Unnamed logic, the units' own included, had to find room outside them.

No bus between the strips crosses the spine. Most of the scheduler's wires to the command unit start
at its registers (``read_deadline``, ``read_release``, ``timebase``) and end at the command unit's reply
words, so a register at the spine would add a cycle without saving a wire.

The horizontal overflow lay along the pair channels, the north strip above the spine and the south
strip below the signature macro. Every gcell there still had free tracks: it was over Metal3's reserve
of 40% and Metal5's of 15%.

Fix
---

The unit bands are now 1.6 times their named cells deep, core 0's band 2.0 times, and the rest of the
core runs at 57% during global placement. At 1.6 core 0's band overflowed vertically along the west
edge, where the edge straps' via stacks take their tracks. The SRAM bands still fill their half of each
pair channel. When they were made thinner, other logic moved into the channels and 1,443 tracks
overflowed at their mouths.

The east strip carried at most 240 nets on 576 free tracks (about 490 after the layer adjustments), so
it is now 110 um, enough for core 2's band of 72 um and its halo. The spine takes the 46 um that the
east strip gave up and is 276 um wide, with 1,080 free vertical tracks. The placement density is 0.62.
Metal3 keeps back 0.15, Metal4 0.05 and Metal5 0.1. Metal2 keeps its 0.2 for pin access.

The result is 29 tracks of overflow on 23 gcell edges, not zero. They lie at macro corners (the east
column's west edge beside the first pair channel, and both ends of the high log) and above the spine
in the north strip, and every one has free tracks. Global route kept Metal4 on its tracks in this run,
while the layout of 7a7e626 had needed it routed off its tracks.

========================================  ==============  ==============
Spine report                              7a7e626         This layout
========================================  ==============  ==============
Spine width                               230.24 um       276.00 um
Free tracks, Metal2 and Metal4            453 + 453       540 + 540
Tracks covered by the grid, each          26              34
Nets across the busiest row               748             792
All nets across the busiest row           1,275           1,348
Nets from the north to the south strip    1               2
Overflow, vertical / horizontal           1,485 / 2,321   19 / 10
========================================  ==============  ==============

Metal3 and Metal5 run horizontally, so the spine offers vertical tracks only on Metal2 and Metal4.
The SRAM grid's Metal5 stripes end at the macros' edges, and the grid's only shapes in the spine are the
via stacks under its TopMetal1 stripes.

Attempts
--------

Each attempt was run from the floorplan, unless only the layer adjustments changed. "Off track" marks
the runs in which the global router, once its overflow stayed high, routed Metal4 off its tracks, which
gives that layer about 15% more capacity.

===  ================================================  ================  ==========  ===============  =========
No.  Change                                            Overflow (V / H)  Setup slow  Hold slow/fast   Off track
===  ================================================  ================  ==========  ===============  =========
0    layout of 7a7e626                                 3,806 (1,485 /    +0.428      +0.264 / +0.101  yes
                                                       2,321)
1    fetch's select and FIFO in a region in the        16,846 before     -           -                -
     middle of the spine                               repair, failed
2    south strip 0.75 of the height, command and       over 53,000       -           -                -
     checker regions in it                             after 13 rounds,
                                                       stopped
3    spine 270 um, side strips 136.5 um                6,189 (1,633 /    +1.094      +0.221 / +0.102  yes
                                                       4,556)
4    Metal3 0.25 (placement of 0)                      1,466 (1,056 /    +0.711      +0.265 / +0.100  yes
                                                       410)
5    4 and a scheduler region over the south strip     placement failed  -           -                -
     and the foot of the spine                         (GPL-0301)
6    4 and unit bands at 1.6 times their cells         2,990 (1,237 /    +0.547      +0.307 / +0.100  yes
                                                       1,753)
7    6, SRAM bands fill the channel, east strip 110    296 (184 / 112)   +0.960      +0.234 / +0.100  yes
     um, spine 276 um
8    7 and both side bands at 2.0                      727 (88 / 639)    +0.714      +0.221 / +0.086  yes
9    8 and the logs at the outer ends of the columns   12,827 before     -           -                -
                                                       repair, failed
10   8 with core 2's band back at 1.6                  797 (65 / 732)    +0.680      +0.273 / +0.101  yes
11   10 and Metal3 0.15                                266 (51 / 215)    +1.033      +0.264 / +0.101  yes
12   11 and placement density 0.62                     247 (194 / 53)    +1.073      +0.256 / +0.101  no
13   12 and spine 296 um                               477 (70 / 407)    +0.940      +0.254 / +0.101  yes
14   13 and Metal5 0.1                                 307 (42 / 265)    +1.006      +0.200 / +0.102  yes
15   14, packet port band and pins east of the spine   2,351 before      -           -                -
                                                       repair, failed
16   12 and Metal5 0.1                                 64 (52 / 12)      +1.001      +0.316 / +0.100  yes
17   16 and Metal4 0.05 (chosen)                       29 (19 / 10)      +0.986      +0.269 / +0.100  no
18   17, inner column edges on the 7.2 um gcell grid   164 (20 / 144)    +1.064      +0.256 / +0.100  yes
19   18 and the high log 151.2 um east of the spine    281 (138 / 143)   +1.191      +0.311 / +0.101  no
20   17 with the unit bands of 7a7e626                 6,479 before      -           -                -
                                                       repair, failed
===  ================================================  ================  ==========  ===============  =========

Attempt 20 puts the bands of 7a7e626 back into the chosen setting: the rest of the core ran at 71%
again and the global route failed, so the smaller bands are needed. Attempt 1 filled the spine with the
fetch unit's own wires (333 nets across one row). Attempt 2 left the scheduler in the spine and pushed
the packet port into the top of it. Attempt 5 showed that the regions are closed to other cells: the
rest of the core ran out of rows (102.6%). Attempts 9 and 15 drew the scheduler, or the packet port's
unnamed logic, into the room that they opened at the top of the spine. Between attempts that change the placement, the overflow moves by a few hundred tracks from
one spot to another, most often to the north strip where the packet port crosses the west end of the
high log (attempts 8, 10, 13, 14, 18 and 19).

Attempt 17 through detailed route and the ECO (``make THREADS=4 final``, run twice with the same
result): the detailed router ended with 0 violations and 0 antenna violations in under a minute. The
ECO added 67 cells and resized one::

    figure                       before      after
    slow setup slack              0.244      0.244
    fast hold slack               0.071      0.101
    slew, load, fanout misses      0.000      0.000
    Router markers after the ECO: 0

``make check-floorplan`` passed with the die unchanged (2132.16 x 1651.86 um, utilization 56.0%, 16
chains).

Congestion
----------

The pictures show OpenROAD's own global route of each layout, with the flow's layer adjustments of that
layout and two rounds of rip-up and reroute, coloured where a gcell is above 80% of its capacity. They
were drawn by ``make congestion-image`` (``scripts/congestion_image.tcl``) and reduced to 600 pixels
with ``convert -resize 600x -colors 64``. The layout tool draws no pictures, so these are not the
routes of the flow itself.

.. image:: 010-congestion-before.png

.. image:: 010-congestion-after.png

Open and unchecked
------------------

- The overflow is 29 tracks, not zero. Attempts that changed the placement moved it rather than
  removed it, and it may come back in another place with the RTL's clock-gating change.
- The chosen setting keeps back less than 7a7e626 on Metal3 (0.15 for 0.4), Metal4 (0.05 for 0.1) and
  Metal5 (0.1 for 0.15). It was not tried with the old layer adjustments; attempt 3, the last with them,
  overflowed by 6,189 tracks.
- The effects of the spine width, the density and each layer adjustment were not separated. The smaller
  bands alone (attempt 6) made the overflow worse, and the chosen setting fails without them (attempt 20).
- The scheduler still stands in the spine (288 of its own nets across the busiest row).
- The whole sign-off and the project's other checks were not run on this layout.
