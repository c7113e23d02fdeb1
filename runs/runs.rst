Runs
====

One row per run of the flow or the sign-off that decided something; the records beside this table give
the reasons and the report lines. Slack is setup at the slow corner on clk_core, hold the worst of both
corners; area is the standard-cell area without fill.

======  ========  =======================  ==========  =====  ==============  ==============  ===========  ===========
Record  Commit    Stage reached            WNS (ns)    TNS    Hold (ns)       Overflow        DRC markers  Cell area
======  ========  =======================  ==========  =====  ==============  ==============  ===========  ===========
001     c3589cc   placement, 16 desc.      +0.80       0      -               -               -            1.160 mm2
002     9bc71a1   placement, gates         +0.70       0      -               -               -            1.062 mm2
003     -         synthesis sweep          -           -      -               -               -            0.750 mm2
004     d7f8611   route and ECO            +0.136      0      +0.098          2,709 (GR)      0 (router)   1.059 mm2
005     d7f8611   whole sign-off, no DRC   >= 0        0      >= 0            -               0 (7 decks)  1.059 mm2
006     daf34f0   whole sign-off           +0.230      0      +0.088          3,622 (GR)      0            1.067 mm2
007     e430297   whole sign-off, PASS     +0.424      0      +0.088          3,622 (GR)      0            1.067 mm2
======  ========  =======================  ==========  =====  ==============  ==============  ===========  ===========

Record 003's area is the synthesized cell area at twelve descriptors, before scan; the others are after
the scan swap.
