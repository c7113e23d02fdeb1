The scan_enable tree
====================

scan_enable drives the SCE pin of 9,867 scan flops and of 1,590 clock gates. A tree of fanout 8 needs about
1,640 buffers for these 11,457 pins, and release 1.0 had 2,536 on the net. The timing-driven global placement
put 2,093 buffers and inverters on it, repair_design added 312 more, and the repair after placement took 505 of
them out and put 655 inverters in, each step rebuilding what the one before had made.

Fix
---

``flow/scan_enable_tree.tcl`` builds the net anew in the hook before repair_design, once the unit bands have
served the placement. It removes every repeater on the net, checks that each sink is an SCE pin that sees the
port in phase, and groups the sinks in eights by place, splitting at the median of the longer side, level by
level up to one root buffer on the port. Each buffer stands at the middle of its loads. About 850 sinks move
when the clock tree step places the gates, so those are grouped where they will stand. The tree's nets are then
kept from further buffering, while the repairs may still size its cells.

Results
-------

Run F of the tree's development, ``make THREADS=4 grt`` on release 1.0's RTL and flow with the tree:

=====================  =======  ============================  ============================
Level                  Cells    After placement repair        After global route (run F)
=====================  =======  ============================  ============================
1 (root, on the port)  1        buf_8                         buf_16
2                      3        2 buf_4, 1 buf_8              3 buf_16
3                      23       19 buf_1, 4 buf_2             1 buf_4, 22 buf_8
4                      180      176 buf_1, 4 buf_2            3 buf_1, 173 buf_2, 4 buf_4
5 (leaves)             1,433    1,410 buf_1, 18 buf_2, ...    1,411 buf_1, 18 buf_2, ...
Total                  1,640    1,640                         1,640
=====================  =======  ============================  ============================

No later step adds or removes a buffer on the net. Its area is 12,844 um2 at global route against 17,061 um2
in release 1.0. At the slow corner, on the global routes, the worst slew on the net is 1.215 ns (at a clock
gate's SCE pin, against a limit of 2.507 ns), the least capacitance slack 0.146 pF (0.154 of 0.300 pF on a
leaf), and the worst setup slack from the port 24.28 ns under the four-cycle bound of the flow's constraints.
The shift mode holds scan_enable at 1 by case analysis, so sign-off times no path from it there.

Placement timing did not get worse: clk_core slack after placement repair was 0.943 ns against 0.944 ns.

In the release layout (record 016) the tree keeps its 1,640 buffers through the ECO, which may now buffer its
nets, and the worst slew at its loads at the slow corner, on the hand-off's slow SPEF, is 1.608 ns, at the SCE
pin of the fetch unit's root gate.

Notes
-----

- At first the tree lost its shape: without the nets kept, repair_design and the repair after placement
  rebuilt it to 2,486 repeaters by global route.
- A leaf broke its capacitance limit (0.382 against 0.300 pF) until the sinks that the clock tree step moves
  were grouped at their new places.
- The new cells' supply pins were left open until the script connected them; ``make layout-checks`` found
  3,280 open pins.
- The root stands at the middle of the die, about 900 um from the pin, so the port carries about 0.24 pF.
- The equivalence check holds scan_enable at 0 and does not cover the tree; the scan shift check of the final
  netlist does.
