Clock tree and hold repair
==========================

Release 1.0 (record 012) had 4,038 cells in the clk_core tree and 3,072 hold buffers, against 2,059 and
1,590 in record 009. We built the two changes between them on their own, then looked for the cause of each
growth on release 1.0's placement. Every run here is ``make THREADS=4 final`` from the stage that changed, and
the figures come from the project's clock check, ``make cell-breakdown`` and ``make hold-report`` on the
final layout after the ECO.

Which change grew the tree
--------------------------

Build A is release 1.0's RTL (record 008's clock gates) on record 007's floorplan, bands and layer
settings. Build B is record 007's RTL on release 1.0's floorplan. Both use release 1.0's flow otherwise.

==========================================  ==============  ==============  ==============  ==============
Figure (final layout, slow corner unless    Record 009      A: 008's gates  B: 010's        Release 1.0
marked)                                                     on 007's plan   floorplan
==========================================  ==============  ==============  ==============  ==============
clk_core tree cells                         2,059           2,088           2,161           4,038
Cells behind the 1,550 inferred gates       -               1,204           1,260           3,263
Hold buffers                                1,590           2,354           2,022           3,072
Hold buffers added at the tree / at         -               889 / 1,305     890 / 880       1,164 / 1,831
global route
clk_core insertion delay                    2.20 (mean)     2.057-2.688     1.972-2.398     2.106-2.657
clk_core skew                               0.45            0.631           0.426           0.552
clk_core skew, fast corner                  -               0.216           0.186           0.250
Global-route overflow (tracks)              -               7,208           27              559
==========================================  ==============  ==============  ==============  ==============

Neither change grows the tree on its own: each gives about 2,100 cells, made of buffers, with one buffer
behind most inferred gates. Only the two together, on release 1.0's placement, gave a tree of inverters:
an inverter after each inferred gate and two or three more before its five flops. The tree builder picks its
cells for itself and says so only when it keeps to buffers (``tools/README.rst`` quotes the line), and its
log for release 1.0 lacks that line. The gated branches, the gate placement and the bands are the same in
all three builds, so the growth is the tree builder's choice of cells. On the same placement, with the
tree kept to buffers (``tools/tools.mk``), it built 2,142 cells.

The hold buffers grew for another reason. Both A and B need 2,000 or more, and in each build global route
adds as many as the tree's repair or more. The report of the hold buffers on release 1.0 gives the cause::

    added at           buffers   spare  for skew  needed  no path
    placement_repair        56      25         5      26        0
    clock_tree            1164     928       235       1        0
    global_route          1831    1705       106      20        0

"Spare" buffers sit on paths that still meet hold at the fast corner on the final layout without them: 88%
of all. The same report places them (``make hold-report`` on release 1.0's final layout and fast SPEF)::

    mode        buffers  area um2
    functional     2273     26672
    shift           799      8800

    launching unit -> capturing unit  buffers      capturing branch           buffers
    u_scheduler -> u_command              405      port                           819
    u_channel3 -> port                    312      u_command.u_gate               617
    u_fetch -> u_fetch                    262      u_channel0.u_sample_gate       194
    u_command -> u_command                212      u_scheduler.u_gate             194
    u_scheduler -> u_scheduler            211      u_channel3.u_sample_gate       166
    u_channel2 -> port                    206      u_channel1.u_sample_gate       153

    mode               paths skew>hold  spare for skew mean skew  sum skew  sum buf   worst
    functional (func)   1954       83%    87%      11%     0.089    173.30   347.35  +0.070
    shift (shift)        615      100%    93%       7%     0.123     75.88    95.81  +0.050

Clock skew, capture less launch at the fast corner, is 0.097 ns on the mean buffered path, against 0.172 ns of
hold buffer delay on it, and on 10% of the paths the buffers are needed only because of skew. Most of the
delay that the buffers add was not needed at all. We then read each register's clock arrival on the same layout three ways, estimated after the tree,
estimated on the global routes, and extracted after the ECO. The estimate on the global routes priced the
clock trunks by their layers and came out 0.25 ns late at the median, with 0.45 ns between the 1st and 99th
percentile of the differences, so the repair at global route saw hold misses that routing never made. The
same estimate taken with the flow's extraction rules, which the final extraction uses too, came within
0.09 ns:

==========================================  =========================  =========================
Final less estimate, per register           Slow corner (ns)           Fast corner (ns)
(median; 1st to 99th percentile)
==========================================  =========================  =========================
After the tree, without the rules           +0.071; -0.019 to +0.163   -0.142; -0.241 to -0.005
Global route, without the rules             -0.253; -0.454 to 0.000    -0.267; -0.476 to -0.026
Global route, with the rules                +0.062; +0.013 to +0.132   -0.056; -0.090 to -0.013
==========================================  =========================  =========================

Fix
---

The tree is built of buffers alone, and the tree and every repair after it estimate wires from the extraction
rules (both settings live in ``tools/``). The hold margin of the repairs after the tree and at global route
drops from 0.1 to 0.05 ns. The constraints already carry sign-off's hold uncertainty of 0.05 ns and its 5%
derates on cells and nets, which are the fast corner's on-chip variation, so the margin has only to cover
the estimate's error. That is under 0.09 ns at the fast corner and shifts every register the same way
(0.08 ns between the 1st and 99th percentile), and the ECO repairs the rest on the extracted layout with a
margin of 0.03 ns.

Attempts on release 1.0's placement
-----------------------------------

===  ===============================================  ========  =========  ===========  ========  =========
No.  Change (cumulative from 1)                       Tree      Hold       Skew, slow   Setup     Overflow
                                                      cells     buffers    (ns)         (ECO)     (tracks)
===  ===============================================  ========  =========  ===========  ========  =========
0    release 1.0, rebuilt                              4,038     3,072      0.552        -         559
1    tree of buffers alone                             2,142     2,325      0.421        +0.271    334
2    1, estimates from the rules, hold margin 0.05     2,044     1,524      0.397        +0.428    300
3    2, skew bounded to 0.1 ns in the tree builder     2,388     1,483      0.514        +0.343    290
4    2, the leaves aim at 0.2 ns of slew               1,227     1,344      0.494        +0.420    336
===  ===============================================  ========  =========  ===========  ========  =========

Attempt 3 pulled the tree's own skew down to 142 ps but lengthened every branch by 0.3 ns, and one branch
behind the fetch unit's root gate ended 0.42 ns wide after routing. The tree builder's repair of a routed
tree, tried on attempt 2's routed layout, took back its only round: by its own measure, which counts the
clock gates as sinks, skew was 810 ps before and 889 ps after, with hold at -2.9 ps.

Attempt 2's skew sits inside the branches, not between them. Each branch spreads over 0.16 to 0.30 ns at
the slow corner, and the registers behind the SRAM gates come last: the gate stands at its macro's clock pin
and reaches 65 capture registers along the macro's edge through a tree of its own.

Sign-off on the full flow
-------------------------

The first release candidate (commit 3165487, records 014 and 015 in its flow) passed every sign-off check but
two. Its clocks check found 8 register clock pins at up to 190.5 ps of slew at typical, against the
specification's 150 ps, and its hold slack was +0.033 ns, under the 0.05 ns that this release aims for.

Each of the 8 pins was the far end of a leaf that one buffer drove across up to a millimetre. Synthesis gives a
gate to every set of registers that share an enable, and the placer puts each register by its data, so one of
the five flops of ``u_scheduler.descriptor[11]``'s gate stood 590 um from the other four. The tree builder's
estimate kept such a wire within its aim, and the layout tool's extraction put it at 134 ps, but sign-off's
extraction, which OpenROAD repeats for the hand-off SPEF, gave 190 ps. We read the same layout with that SPEF
and found the same 8 pins, then tried three cures on the candidate's placement:

===============================================  ==========  ====================  =============
Cure                                             Tree cells  Pins over 150 ps,     Skew, slow
                                                             typical               (ns)
===============================================  ==========  ====================  =============
None (candidate)                                 1,968       8 (190 ps)            0.543
Sink clusters at most 150 um across              2,560       1 (166 ps)            0.408
Sink clusters at most 300 um across              2,215       3 (181 ps)            -
Leaves aimed at 120 ps                           2,432       1 (170 ps)            0.409
Long clock wires buffered at 300 um              2,375       1 (152 ps)            3.200
A buffer beside each flop over 400 um away       2,035       0 (133 ps)            0.515
===============================================  ==========  ====================  =============

The buffering of long clock wires also cut the root's trunk and unbalanced the tree. The flow now gives each
register clock pin that lies more than 400 um from its driver a buffer of its own beside it
(``flow/post_cts.tcl``), 67 of them, before the repair that follows the tree.

Hold at sign-off read 0.04 ns less than the ECO's own view on the worst path, a scan hop from
``u_channel0.u_compactor.misr[56]`` into the isolation reset synchronizer (+0.033 against +0.075 ns). The ECO
now extracts the routed layout with OpenROAD, as sign-off and the hand-off SPEF do, and repairs hold to 0.05 ns
in that view. On the candidate's layout that took 1,213 hold buffers, since many scan hops and short paths end
between +0.04 and +0.05 ns once the extraction is sign-off's; a margin of 0.06 ns took 1,580. The aim of at most
1,600 hold buffers and +0.05 ns of hold is therefore not met together; record 016 gives the release's figures.

Not checked
-----------

The attempts on release 1.0's placement did not run sign-off. The power of attempts 2 and 4 comes from
``make power-ratio`` and is in record 016.
