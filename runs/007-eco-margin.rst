ECO slew margin and the first SIGNOFF PASS
==========================================

Commit e430297, ``make final handoff`` (ECO and hand-off views only, 1 min 52 s), then
``signoff run signoff/ist_top.toml --record -j 8`` started 21:12, beside a CI trial in a fresh clone
(29 minutes).

The ECO now repairs slew and load with a 5% margin and scales capacitance by sign-off's spread of 1.12
and 0.88. Its own report::

    ECO on the routed database: 25 cells added, 19 resized, 87 nets routed again
    slow setup slack             -0.156      0.464
    fast hold slack               0.073      0.095
    slew, load, fanout misses      0.000      0.000

Sign-off then passed every check and wrote the run record::

    PASS  electrical   28 of 28 items passed, 382 s
    PASS  slack        57 of 57 items passed, 385 s
    PASS  drc          3 of 3 items passed, 1737 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ist_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ===========  ===========
Figure                              Record 006   This run
==================================  ===========  ===========
Setup slack, slow corner            +0.230 ns    +0.424 ns
Hold slack, fast corner             +0.088 ns    +0.088 ns
Pins over their slew limit          1            0
IR drop at full-load power          0.57%        0.57%
Power of the full-load window       41.5 mW      41.5 mW
DRC markers (main rules)            0            0
==================================  ===========  ===========

The project's own checks were not run again on this layout, which differs from record 006 only by the
ECO's 25 added and 19 resized cells; their figures stay those of record 006, and quarter-rate power
there misses its target. The kit's extra DRC rules are left out of this run.
