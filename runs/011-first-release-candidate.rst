First release candidate: sign-off passes with 8 ps of setup
============================================================

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit 0803724 with an empty build
folder, started 00:10, finished after 51 minutes. It holds record 008's clock gates, record 009's clock
tree and record 010's floorplan together for the first time.

Every check passed::

    PASS  slack        57 of 57 items passed, 511 s
    PASS  clocks       24 of 24 items passed, 1127 s
    PASS  drc          3 of 3 items passed, 1851 s
    SIGNOFF PASS ist_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    sign-off and every check of the project passed on the final database

The project's checks gave idle at 11.4% and quarter rate at 34.7% of full load (32.89 mW of cells),
no SRAM enable in idle, one bank read per cycle at most, and 56.0% utilization.

But setup slack at the slow corner was only +0.008 ns, against +0.320 ns in a run of the same RTL on
record 007's floorplan (started 23:13, before the floorplan change), and hold +0.050 ns. The worst path
runs from the scheduler's ``job_index`` through the descriptor select into ``read_deadline[38]``, with
three cells that each take over 0.7 ns to drive long wires up the spine::

    2  104.4555    1.4198    1.1591    8.1071 v _41139_/Y (sg13g2_nand3_1)
    1  181.4642    0.8581    1.1032    9.2104 ^ rebuffer31519/Y (sg13g2_inv_2)
    1  260.9435    0.5312    0.7200    9.9303 v rebuffer31520/Y (sg13g2_inv_4)
                                        0.0081   slack (MET)

The ECO repairs setup on the routed database with a margin of 0.1 ns, and it stopped at +0.074 ns in
its own view, which extracts with the flow's rules and scales capacitance by 1.12. Global route had
+0.817 ns and detailed routing -0.316 ns before the ECO. With a margin of 0.3 ns, run on a copy of this
build, the ECO reached +0.301 ns in its own view, and ``signoff run --only slack,electrical,clocks``
read +0.174 ns of setup and +0.050 ns of hold with every item passed. That margin is now the ECO's
(commit 933590f), and the release run (record 012) repeats the whole build with it.

========================================  ==============  ==============
Figure                                    This run        ECO at 0.3 ns
========================================  ==============  ==============
Setup slack, slow corner (sign-off)       +0.008 ns       +0.174 ns
Hold slack, fast corner (sign-off)        +0.050 ns       +0.050 ns
Global-route overflow after repair        559 tracks      same layout
Cell area (sign-off)                      1.0732 mm2      -
Power of the full-load window (sign-off)  39.46 mW        -
========================================  ==============  ==============

The global route of this run ended 559 tracks over the adjusted capacity on 509 gcell edges, every one
with free tracks (record 010's 29 were on record 007's RTL). The spine report on this layout puts 357
of them in the spine, where the scheduler stands: 808 nets cross the spine at its busiest row, on 1,080
free vertical tracks, and only eight of them run from the north strip to the south strip.
