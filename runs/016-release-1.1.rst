Release 1.1
===========

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 4eaabb1 with an empty build
folder, started 06:33, rebuilt the layout from synthesis and every hand-off view, and then ran sign-off and
every check of the project on the same final database. Its figures went into ``runs/signoff.csv``, and
``signoff run signoff/ist_top.toml --release`` then ran on the same build at the commit that records them.

Sign-off::

    PASS  slack        57 of 57 items passed, 442 s
    PASS  clocks       24 of 24 items passed, 1069 s
    PASS  ir           2 of 2 items passed, 1269 s
    PASS  mutants      2 of 2 items passed, 1415 s
    PASS  lvs          12 of 12 items passed, 1662 s
    PASS  drc          3 of 3 items passed, 1774 s
    SIGNOFF PASS ist_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks, from ``build/signoff_checks.txt``::

    utilization 56.0% (scan-inserted cell area 971969 um2)
    floorplan and scan targets met
    share 97.3% (target 90%)
    aim: clk_core skew at the slow corner 0.598 ns, at most 0.35 ns: missed
    aim: clk_core tree 2035 cells, at most 2500: met
    clock nets 3732, largest fanout 8
    hold report: 2203 hold buffers (20486 um2) on 1874 paths, ... worst hold slack +0.061 ns at fast
    abstract: 1227 pins, 0 faults
    slow: 62 ports, 0 checks off          (and typ, fast)
    chain 15 clk_fabric  703 flops, complete
    scan shift passed: every chain delivers its data after exactly its length, no domain reset
    no control output unknown after reset (RTL and final netlist)
    enable counts met: no SRAM enabled in idle, at most one pattern bank read per cycle
    power ratios met
    sign-off and every check of the project passed on the final database

Each check's ``test-`` target also found its planted faults in the same run. The whole run took 53 minutes.

``signoff run signoff/ist_top.toml --release --out build/signoff/release -j 8`` on the same build, at commit
c2433d4, which is release 1.1 (tagged ``v1.1`` where tags are present), with an empty pending list, started
07:26 and took 29 minutes::

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ist_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

It read the same figures: setup +0.259 ns, hold +0.083 ns, 38.55 mW, cell area 1.0371 mm2. ``.ci/run`` in a
fresh clone of c2433d4 with an empty HOME ended ``3 passed, 0 failed`` after 14 minutes on two threads.

Two candidates came before it. Commit 6c052cb stopped in sign-off's power and drop checks, whose netlist reader
refused the scan_enable tree's nets, named as their cells (commit 3165487 renames them). Commit 3165487 failed
the clocks check on 8 register clock pins at up to 190 ps of slew at typical, and read +0.033 ns of hold;
record 013 gives both causes and the cures in commit 4eaabb1.

Against release 1.0
-------------------

Both columns come from the same checks: sign-off's figures, ``make power-ratio`` (standard cells at the
typical corner on the hand-off typical SPEF, full-load window), ``make cell-breakdown`` and the clock check.

============================================  ==================  ==================  ===============
Figure                                        Release 1.0         Release 1.1         Aim
============================================  ==================  ==================  ===============
Setup slack, slow corner (sign-off)           +0.174 ns           +0.259 ns           >= +0.15 ns
Hold slack, fast corner (sign-off)            +0.050 ns           +0.083 ns           >= +0.05 ns
Cell area (sign-off)                          1.0732 mm2          1.0371 mm2          <= 1.045 mm2
Wire length (sign-off)                        6.879 m             6.685 m             -
Full-load power, sign-off (SRAM estimated)    39.46 mW            38.55 mW            -
Full-load standard-cell power (power check)   32.89 mW            32.01 mW            <= 30.5 mW
Idle over full load                           11.4%               11.1%               <= 15%
Quarter rate over full load                   34.7%               34.8%               <= 40%
clk_core tree cells                           4,038               2,035               <= 2,500
clk_core skew, slow corner (clock check)      0.552 ns            0.598 ns            <= 0.35 ns
clk_core insertion delay, slow corner         2.106 to 2.657 ns   1.982 to 2.580 ns   -
Hold buffers                                  3,072               2,203               <= 1,600
scan_enable buffers                           2,536               1,640               about 1,400
Global-route overflow after repair            559 tracks          143 tracks          0
Standard cells without fill                   56,578              52,115              -
Placed cells over the free area               61.8%               59.7%               -
IR drop, VDD and VSS                          0.59%, 0.56%        0.50%, 0.50%        <= 1.6%
Flops behind clock gates                      97.3%               97.3%               >= 90%
SRAM enables in idle; bank reads per cycle    0; 1                0; 1                0; <= 1
Shift stalls; shifts in the full-load window  0; 3,200            0; 3,200            0; >= 3,072
============================================  ==================  ==================  ===============

The scan_enable tree has 1,640 buffers, one of which the breakdown counts as the port's buffer. Utilization of
the scan-inserted cells stays 56.0% of the free area, and the outline is release 1.0's.

Cells by kind, from ``make cell-breakdown`` with release 1.0's table beside it::

    class                                          before    after  area before   area after
    synthesized logic                               20339    19757       191973       186465
    flops                                            9867     9867       630259       630313
    clock gates, RTL and inferred                  40+1550  40+1550       49043        49043
    clock tree, clk_core                             4038     2035        31527        24972
    fanout buffers, data                             6302     5954        45594        41958
    fanout buffers, scan enable (scan_enable)        2536     1639        17061        12777
    slew and capacitance buffers                     2106     1762        20218        14804
    setup repair buffers                              459      378         3903         2849
    hold buffers                                     3072     2203        35472        20486
    port buffers                                      770      958         6447         7054
    standard cells without fill                     56578    52115      1075917      1039865

Power by kind and unit in the full-load window, in mW (``make power-ratio``)::

    kind             release 1.0   release 1.1
    clock tree             7.237         7.226
    clock gates            1.892         1.930
    registers             14.069        13.750
    combinational          9.694         9.107
    standard cells        32.891        32.013

    unit (1.1)     packet_port  command  scheduler  fetch  channel0  root   total
    clock tree           0.893    0.548      1.282  1.487     1.136  1.879  7.226
    registers            3.523    1.456      1.071  3.441     3.919  0.000 13.750
    combinational        1.160    1.325      0.685  3.687     1.845  0.000  9.107

Halving the tree's cells did not lower its power: the tree's power lies in its wires and in the clock pins of
the flops and gates that it drives, which are the same, and the new tree's leaves are larger buffers. The
standard cells lost 0.88 mW, in registers and combinational logic, with the hold, scan_enable and slew buffers.

Aims
----

The tree (at most 2,500 cells), setup (+0.15 ns), hold slack (+0.05 ns) and cell area (1.045 mm2) aims are met.
Four are not, each after three or more attempts recorded in runs 013 to 015:

- clk_core skew at the slow corner: 0.598 ns against 0.35 ns. The best attempt gave 0.397 ns on release 1.0's
  placement (record 013, attempt 2). A bound on skew in the tree builder made it worse, its repair of a routed
  tree took its round back, and leaves aimed at 0.2 ns of slew gave 0.494 ns. The skew sits inside the root
  branches (0.21 to 0.49 ns each, table below), where the leaves behind 1,550 gates of about five flops differ,
  and the capture registers behind each SRAM gate and the 67 far flops that got a buffer of their own come last.
  Without those 67 flops the spread is 0.557 ns.
- Hold buffers: 2,203 against 1,600. The candidate of commit 3165487 had 1,521, but sign-off read +0.033 ns of
  hold on it. Once the ECO read sign-off's extraction, it put 1,213 buffers on paths that stood between 0 and
  +0.05 ns, and 1,580 at a margin of 0.06 ns (record 013).
- Full-load standard-cell power: 32.01 mW against 30.5 mW. Leaves aimed at 0.2 ns (31.77 mW on release 1.0's
  placement, against 32.41 mW), power recovery in the ECO (31.73 mW), and placement at 58% (31.93 mW) each gave
  well under the 1.5 mW needed. Registers (13.75 mW) and combinational logic (9.11 mW) of the streaming units
  make most of it, and the tree's power did not follow its cell count; a lower figure needs finer gating in the
  RTL, which this release did not change.
- Global-route overflow: 143 tracks against 0 (record 015), none of it in the spine. It lies in the north strip
  above the spine and at single gcells by the macros; detailed routing leaves no marker.

Clock branches
--------------

Insertion delay and skew of each root branch at the slow corner, from the clock check on the ECO's extraction
(the same as sign-off's)::

    root branch                             flops  min (ns)    mean     max    skew
    clk_core (ungated)                        690     2.168   2.325   2.580   0.412
    u_channel0.u_gate                         754     2.119   2.256   2.353   0.234
    u_channel1.u_gate                         754     2.047   2.215   2.299   0.252
    u_channel2.u_gate                         754     2.086   2.215   2.301   0.215
    u_channel3.u_gate                         754     2.098   2.205   2.306   0.208
    u_channelN.u_wrapper.u_gate (each)          6     2.269   -       2.374   0.005
    u_checker.u_gate                          172     2.221   2.407   2.494   0.273
    u_command.u_gate                          419     2.012   2.188   2.326   0.314
    u_fetch.u_bankN.u_gate (each)              65     2.249   -       2.539   0.039 to 0.071
    u_fetch.u_gate                            875     2.029   2.248   2.490   0.460
    u_packet_port.u_egress.u_storage_gate     520     2.250   2.260   2.279   0.030
    u_scheduler.u_gate                        852     2.078   2.233   2.569   0.491
    u_scheduler.u_table_gate                 2076     1.982   2.150   2.362   0.380
    clk_fabric (ungated)                      183     0.887   0.899   0.909   0.022
    u_packet_port.u_ingress.u_storage_gate    520     0.891   0.905   0.927   0.036

The branch means lie within 0.37 ns of each other, with the bank capture registers last (2.28 to 2.52 ns at the
mean). The root gates stand beside the flops of their enables, and their gated nets cross to their units, but the
tree balances those crossings: the branch that reaches furthest, core 2's unit on the east edge, is no later than
core 0's. The macros' clock pins hang on their gates ahead of the capture registers' buffers, as before, so each
macro is clocked 0.36 to 0.59 ns before its capture registers. At the fast corner clk_core spans 0.845 to
1.212 ns (skew 0.367 ns, against 0.250 ns in release 1.0).


Hold buffers
------------

From ``make hold-report`` on the final layout, fast corner, sign-off's extraction. "Spare" paths meet hold at
zero without their buffers; the ECO's buffers on them lift paths from between 0 and +0.05 ns to the
specification's margin::

    added at           buffers   spare  for skew  needed  no path
    placement_repair        31      25         3       3        0
    clock_tree             535     321       214       0        0
    global_route           424     345        77       2        0
    after routing         1213    1120        89       4        0

    mode        buffers  area um2
    functional     1446     14582
    shift           757      5904

    mode               paths skew>hold  spare for skew mean skew  sum skew  sum buf   worst
    functional (func)   1392       91%    82%      17%     0.091    127.22   181.42  +0.061
    shift (shift)        482      100%    91%       9%     0.131     63.26    45.24  +0.112

Paths from the ports into the channel units take 683 buffers and paths out to the ports at least 352; the port
budgets hold these to the SoC's clock at the block's edge. Inside, the scheduler's own paths (216), the command unit's words into the scheduler
and back (293) and the fetch unit (103) take most. Clock skew is 0.102 ns on the mean path behind a buffer,
against 0.121 ns of buffer delay. The flow repairs hold to 0.05 ns after the tree and at global route, on
estimates from the extraction rules, and the ECO to 0.05 ns on sign-off's extraction. The 0.05 ns of
uncertainty and the 5% derates of the constraints stand for the fast corner's on-chip variation in all three.


The kit's extra DRC rules
-------------------------

``scripts/drc_extra.py``, the script behind ``make drc-extra``, started on the release GDS at 06:41, as soon as
the release run had written it, with a limit of 6 hours and three decks at a time of two threads each. By 08:41, when this
record was written, 38 of the kit's decks had finished and one had not:

- density (1,370 s): 38 markers, all density and fill rules. The block has no metal fill: Activ 32.83% (at
  least 35%), Metal1 to Metal5 19.25% to 30.81% (at least 35%), TopMetal1 and TopMetal2 6.60% and 5.66% (at least
  25%), and M2Fil.h (10), M5Fil.h (20) and AFil.g (1).
- offgrid (704 s): 9,728 markers of rule metal1_pin_Offgrid (every shape on the 5 nm grid), all inside the twelve
  SRAM macros: 1,024 in each 512 x 64 bank, 512 in each 256 x 64 macro and 256 in each 256 x 32 macro. They are
  zero-area Metal1 pin boxes of the kit's own macro cells, which hold such boxes off the grid when read alone
  (795, 667 and 385 of them in the three cells), and the macros stand on the grid. No marker lies in the block's
  own shapes. The cause is in the kit's macro views, which the block uses as they are, so the markers stay open.
- activ, activfiller, angle, cont, contbar, copperpillar, forbidden, gatpoly, gatpolyfiller, latchup, lbe,
  metal1, metaln, metalnfiller, metalslits, mim, nbulay, npnsubstratetie, nwell, pad, passiv, pin, psd,
  pwellblock, schottkydiode, sealring, solderbump, thickgateox, topmetal1, topmetal1filler, topmetal2,
  topmetal2filler, topvia1, topvia2, via1 and vian finished with no marker (79 s to 1,472 s each).
- sg13g2_maximal had run for two hours without writing a line after loading the layout, as on release 1.0's
  GDS, where it ran 93 minutes before that run was stopped. It stays unjudged.

On release 1.0's GDS the same decks, run from 03:56 to 05:29 before this record was written, had finished 35, with markers only in
density (the same 38); angle and offgrid were then still running.

