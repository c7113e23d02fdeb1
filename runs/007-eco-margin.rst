ECO slew margin
===============

Commit e430297, ``make final handoff`` (ECO and hand-off views only, 1 min 52 s), then
``signoff run signoff/ist_top.toml --record -j 8`` started 21:12, beside a CI trial in a fresh clone.

The ECO now repairs slew and load with a 5% margin and scales capacitance by sign-off's spread of 1.12
and 0.88. Its own report::

    ECO on the routed database: 25 cells added, 19 resized, 87 nets routed again
    slow setup slack             -0.156      0.464
    fast hold slack               0.073      0.095
    slew, load, fanout misses      0.000      0.000

Sign-off then read::

    PASS  electrical   28 of 28 items passed, 382 s
    PASS  slack        57 of 57 items passed, 385 s

So the pin that was 0.75 ps over its slew limit in record 006 now meets it. The run's other checks,
and the run record that --record writes, had not finished when this version landed; the record row
stands in signoff/pending.
