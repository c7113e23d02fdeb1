Where the added cells go
========================

Synthesis gives 34,790 cells and the final layout of record 007 had 55,709. We counted every cell of that
layout by kind with ``make cell-breakdown``, which reads the DEF's nets and the Liberty views, traces each
buffer and inverter back to the driver whose net it repeats, and names the step that added it from the DEF of
each stage. Names alone mislead here: the 8,424 ``rebuffer`` cells that the timing-driven placement adds
are fanout buffers for the most part (4,795 on data nets, 1,688 on scan_enable, 230 on the two resets) and 1,394
slew buffers, with only 314 left for setup repair.

Cause
-----

The largest class with no limit behind it was the clk_core tree. Each of the 1,550 inferred gates clocks about
five flops, yet the tree put 2.9 cells behind each gate on average, an inverter into two or three leaf inverters
(``clockgate$_1`` drives four flops through four ``sg13g2_inv_1``). The tree builder's log gives the reason
(its lines are quoted in ``tools/README.rst``): its leaves aimed at a slew of 83.6 ps at the registers, the
libraries' own pace, and 620 of its leaves drove a single sink.

The flops behind one gate lie apart (the gate's net spans 106 um at the median and 293 um at the 90th
percentile), so 83.6 ps split them into leaves of one to three flops. The specification allows 150 ps of clock
slew at typical. The tree now aims at 150 ps at the slow corner, and each gate drives its flops through one
leaf: 1,319 leaves drive five sinks and only 82 drive one, the latency runs from 2.015 to 2.263 ns, and the
largest slew at a register is 161 ps at the corner the tree is built for.

Results
-------

============================================  ==========  ==========  ===============  ===============
Class (final layout)                          Before      After       Area before      Area after
============================================  ==========  ==========  ===============  ===============
Synthesized logic (resized among them)        20,845      20,860      197,755 um2      197,860 um2
Flops                                         9,866       9,866       628,907 um2      628,925 um2
Clock gates, RTL and inferred                 1,576       1,576       48,611 um2       48,611 um2
Clock tree, clk_core                          5,464       2,059       46,020 um2       24,689 um2
Clock tree, clk_fabric                        115         115         2,919 um2        2,342 um2
Fanout buffers, data                          5,790       5,758       42,838 um2       42,773 um2
Fanout buffers, scan_enable                   2,207       2,228       15,384 um2       15,508 um2
Fanout buffers, the two resets                410         366         4,010 um2        4,205 um2
Slew and capacitance buffers                  1,765       1,800       15,765 um2       15,660 um2
Setup repair buffers and logic                383         308         3,691 um2        2,838 um2
Hold buffers                                  1,674       1,590       19,619 um2       18,902 um2
Port buffers                                  1,106       1,061       10,632 um2       9,487 um2
Tie cells (reset pins, others)                4,413       4,413       32,028 um2       32,028 um2
Antenna diodes                                95          68          517 um2          370 um2
Standard cells without fill                   55,709      52,068      1,068,697 um2    1,044,199 um2
============================================  ==========  ==========  ===============  ===============

The table is the project's breakdown of the final layout of record 007 and of this run's, both after the ECO.
This run is commit 7a7e626 with the tree builder's options of commit 4f7b1f9, so its RTL is still record
007's; record 008's clock gates are not in it.
Timing and power of the same two layouts follow. Power comes from ``make power-ratio`` on the typical parasitics
of the hand-off, for standard cells only.

==========================================  ==============  ==============
Figure                                      Before          After
==========================================  ==============  ==============
Setup slack, slow corner, after the ECO     +0.464 ns       +0.129 ns
Hold slack, fast corner, after the ECO      +0.095 ns       +0.075 ns
ECO: cells added, resized                   25, 19          26, 61
clk_core latency and skew, slow corner      2.12, 0.40 ns   2.20, 0.45 ns
Cell power, full-load window                35.04 mW        33.57 mW
Cell power, idle window                     4.78 mW         4.26 mW
Cell power, quarter rate                    14.90 mW        14.05 mW
Quarter rate over full load (target 40%)    42.5%           41.8%
==========================================  ==============  ==============

Sign-off with ``--only slack,clocks,electrical`` on this run's final layout gave::

    PASS  electrical   28 of 28 items passed, 348 s
    PASS  slack        57 of 57 items passed, 349 s

The clocks check, which holds clock slew at typical to 150 ps, had not finished when this record was written,
so the slew that the new aim gives at typical is not yet confirmed.

Ideas that did not pay
----------------------

A hold margin of 0.05 ns in place of 0.1 ns, on top of the tree change, took the hold buffers added at the
tree from 724 to 528, but global route then added 1,625 in place of 756 (702 endpoints, stalled at
``u_channel2.u_wrapper.acknowledge`` at +0.031 ns). The margin stays at 0.1 ns.

Switching off the layout tool's crosstalk repair (its option is named in ``tools/README.rst``), which no limit
of the specification asks for, saved 257 buffers and 170 resizes in the resizing step of placement, tried on
its own. The setting belongs to the placement stages and was not run through the flow.

Open
----

- The scan_enable tree has 2,228 buffers for 11,442 pins, where a tree of fanout 8 needs about 1,640, and
  rst_core_n crosses the die through about 40 buffers in series before its last loads (7.06 ns against the
  8.0 ns bound). Both are built by the placement's repair from where the port and the reset synchronizer
  stand.
- 3,429 of the 4,413 tie cells drive one pin each, 8,418 reset pins of flops without reset among them. Shared
  eight to a cell, about 1,050 would do.
- Data fanout buffering is near what the fanout limit needs: 9,784 repeaters for 43,315 loads on 1,674 nets,
  where trees of fanout 8 take about 8,400.
- Setup at global route read -0.195 ns on ``u_command.out_data[19]`` (a NAND2 with a 1.89 ns edge on a
  detoured net) where the earlier layout read +0.428 ns; the ECO closed it.
