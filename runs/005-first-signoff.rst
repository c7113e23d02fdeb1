First whole sign-off
====================

``signoff run signoff/ist_top.toml -j 8`` on the layout of record 004, started 19:21.

Every check that finished passed: lock, design, size, structure, bench, placement, antenna, grid,
crossings, equiv, coverage, rtl, parasitics, electrical, corners, slack (57 of 57 items), exceptions,
clocks, constrained, macros, gatesim, power, sdc, routing, ir, mutants and lvs. Some lines of the log::

    PASS  slack        57 of 57 items passed, 298 s
    PASS  gatesim      24 of 24 items passed, 808 s
    PASS  ir           2 of 2 items passed, 1179 s
    PASS  lvs          12 of 12 items passed, 1357 s

DRC had run the kit's back-end, front-end and well decks and four of its six extra decks, all with no
marker, when we stopped the run after 51 minutes: two extra decks had been running for 36 and 12
minutes on one core each. The run therefore gave no verdict, and goals, faults and record did not run.
The extra rules are now left out, as a release of over 10,000 cells does.

Before this run the rtl check could not read the RTL: an assertion in ist_top named the macros'
enables through wires that reached into the units, which the sign-off's reader rejects across kept
module boundaries. The wires went into the property itself (commit 1390fec).

The project's power-ratio check, run on the routed layout of 17:53 from the same RTL, gave idle at 17.0%
of full load (target 15%), which led to the descriptor table's clock change of commit 52ffa11 (record
006).
