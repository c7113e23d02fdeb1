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
008     31001e8   route, clock gates 1     +0.641 (f)  0      +0.093 (f)      -               0 (router)   -
008     e6ebf8d   route, clock gates 2     +0.114 (f)  0      +0.088 (f)      -               0 (router)   -
009     4f7b1f9   route, tree slew aim     +0.129 (f)  0      +0.075 (f)      -               0 (router)   1.044 mm2
010     13c49be   global route, floorplan  +0.986 (g)  0      +0.100 (g)      29 (GR)         -            -
011     0803724   whole sign-off, PASS     +0.008      0      +0.050          559 (GR)        0            1.073 mm2
012     f0e1b99   release, PASS            +0.174      0      +0.050          559 (GR)        0            1.073 mm2
013     -         route, tree and hold     +0.428 (f)  0      +0.077 (f)      300 (GR)        0 (router)   1.044 mm2
014     b701b11   global route, SE tree    +0.818 (g)  0      +0.100 (g)      194 (GR)        -            1.058 mm2
015     538c6a7   global route, density    +1.141 (g)  0      +0.216 (g)      143 (GR)        -            -
016     3165487   whole sign-off, FAIL     +0.420      0      +0.033          143 (GR)        0            1.033 mm2
016     4eaabb1   release 1.1, PASS        +0.259      0      +0.083          143 (GR)        0            1.037 mm2
017     e8401ce   ECO sign-off, FAIL       +0.258      0      +0.083          -               0            1.038 mm2
017     601c475   ECO sign-off, PASS       +0.258      0      +0.083          -               0            1.038 mm2
017     0215394   release 1.2, PASS        +0.258      0      +0.083          -               0            1.038 mm2
018     28be556   timing sign-off, 7.5 ns  +0.252      0      +0.100          562 (GR)        0 (router)   1.053 mm2
019     07c031f   timing sign-off, run 2   +0.295      0      +0.094          344 (GR)        0 (router)   -
019     4907529   whole sign-off, PASS     +0.274      0      +0.053          410 (GR)        0            1.053 mm2
020     fbf07a4   release 2.0, PASS        +0.274      0      +0.053          410 (GR)        0            1.053 mm2
021     54aade3   change, trial 1          -1.072 (e)  -      +0.053 (e)      -               0 (router)   1.053 mm2
021     54aade3   change, trial 2          -0.182 (e)  -      -0.087 (e)      -               0 (router)   1.053 mm2
021     54aade3   change, trial 3          +0.275 (e)  0      +0.053 (e)      -               0 (router)   1.053 mm2
021     9d7d884   change sign-off, FAIL    >= 0        0      >= 0            -               0            1.053 mm2
021     f16ec64   change sign-off, PASS    +0.246      0      +0.052          -               0            1.053 mm2
021     f16ec64   release 2.1, PASS        +0.246      0      +0.052          -               0            1.053 mm2
023     7c6d1e6   fill timing, grounded    +0.101 (p)  0      +0.010 (p)      -               -            1.053 mm2
023     7c6d1e6   fill sign-off, OPEN      +0.246      0      +0.052          -               2 (density)  1.053 mm2
024     b2ef00d   release 2.2, FAIL        +0.246      0      +0.052          -               2 (density)  1.053 mm2
026     428e2c7   fill timing, free area   +0.078 (p)  0      +0.006 (p)      -               -            1.053 mm2
026     bea01e8   fill timing, setup gap   +0.112 (p)  0      +0.006 (p)      -               -            1.053 mm2
027     9da2f5c   release 2.2, FAIL        +0.246      0      +0.052          -               2,774 grid   1.053 mm2
027     a4f2680   fill sign-off, PASS      +0.246      0      +0.052          -               0            1.053 mm2
028     f4af4f4   route, unrepaired        +0.221 (f)  0      +0.047 (f)      220 (GR)        0 (router)   -
028     7157c7c   route, first repair      +0.027 (f)  0      +0.054 (f)      101 (GR)        0 (router)   -
028     c0de976   release 3.0, FAIL        +0.285 (f)  0      +0.035 (f)      175 (GR)        0 (router)   -
028     8a712dd   fill timing, grounded    +0.096 (p)  0      -0.013 (p)      212 (GR)        0 (router)   1.050 mm2
028     150d300   fill timing, grounded    +0.096 (p)  0      +0.022 (p)      212 (GR)        0 (router)   1.053 mm2
028     dd5479f   sign-off, 4 PASS         +0.212      0      +0.078          212 (GR)        0            1.053 mm2
029     c59e016   route, reset mended      +0.338 (f)  0      +0.047 (f)      472 (GR)        0 (router)   -
029     cf392a6   scratch, hold 0.10 ns    +0.339 (f)  0      -0.004 (p)      472 (GR)        0 (router)   -
029     85aee80   sign-off, 4 PASS         +0.338      0      +0.079          472 (GR)        0            1.071 mm2
030     babd0fd   route, isolation held    +0.302 (f)  0      +0.046 (f)      759 (GR)        0 (router)   -
030     eb1eeef   fill timing, grounded    +0.103 (p)  0      +0.043 (p)      759 (GR)        0 (router)   1.055 mm2
030     eb1eeef   sign-off, 4 PASS         +0.303      0      +0.085          759 (GR)        0            1.055 mm2
031     61b1635   bench, faults, gatesim   -           -      -               -               -            -
======  ========  =======================  ==========  =====  ==============  ==============  ===========  ===========

Record 003's area is the synthesized cell area at twelve descriptors, before scan; the others are after
the scan swap.
Slack marked (f) is the flow's own after the ECO, and (g) the flow's at global route; the others are
sign-off's. Record 009 ran commit 7a7e626 with the tree options of commit 4f7b1f9, and record 010 commit
7a7e626 with the floorplan of commit 13c49be, both on record 007's RTL. Record 013's row is its attempt 2, release 1.0's
placement with the tree and hold settings of commits 6517f70 and b701b11, record 014's the tree alone on release 1.0's flow (area at global route), and record
015's the flow of commit 538c6a7 at global route. Record 017's rows are the ECO configuration's sign-off on
release 1.1's database with the outcome flags added (its trials 6 and 8, and its release run); the ECO routes incrementally, so the
overflow column stays empty.
From record 018 on, slack is the 133 MHz grade's, at a clk_core period of 7.5 ns. Record 019's first row is its run 2
(sign-off timing failed its parasitics check on that layout, see the record), and its second row is run 4, whose
sign-off passed in both configurations (ist_top at 8.333 ns: setup +1.107 ns).


Record 021's rows are the version 3 change on release 2.0's database. Its trials ran on a scratch copy of the
database with the scripts of the commits named and the changes that the record gives, and slack marked (e) is the
change script's own on its extraction; the cell area is release 2.0's, since the change adds no cell. Its fourth row
is the first sign-off of the change at 120 MHz, which failed the frozen base layers on an antenna diode, and its last
two rows are the sign-off of both configurations of the change (ist_top_eco at 8.333 ns: setup +1.079 ns) and the release
run of all four configurations.

The release rows give the commit that each release run was made from. The releases themselves are commits
2d58b5d (release 1.0), c2433d4 (release 1.1), f9bd552 (release 1.2), a484f2e (release 2.0) and f16ec64
(release 2.1), tagged ``v1.0``, ``v1.1``, ``v1.2``, ``v2.0`` and ``v2.1`` where tags are present.

Records 022 to 024 are release 2.2, the fill on release 2.1's database. Slack marked (p) is the project's timing with
the fill as grounded metal (setup) and its hold bound; sign-off times the database, which holds no fill, so its slack
is release 2.1's. The DRC column of records 023 and 024 counts the two global density rules, M2.j and M3.j. Records
026 and 027 are the free-area fill: record 027's first row is the release run of commit 9da2f5c, whose filled
sign-offs failed only the fill's off-grid rules, and its second row both filled sign-offs of commit a4f2680 with the
release bars.

Record 028 is release 3.0, a new layout of the repaired version 3. Its first three rows are the flow's own figures
after the ECO, the third that of the release run of commit c0de976, which failed the crossing and record checks of
both unfilled configurations, and its last rows the fill timing (p) and the sign-off of commit 150d300's layout.

Record 029 is release 3.1, the layout with the core-domain reset mended. Its first row is the flow's own figures
after the ECO, its second a scratch build with a hold margin of 0.10 ns whose hold is the fill's bound (p), and its
last the four sign-offs of the release with the release bars, whose layout is that of the first row.

Record 030 is release 3.2, the layout with isolation held through the first edges of a core-domain reset. Its
first row is the flow's own figures after the ECO, its second the project's timing with the fill as grounded metal
and its hold bound (p), and its last the four sign-offs of the release with the release bars, all on the one
layout.

Record 031 is the bench run that checks the failing-checkpoint field of a deadline miss after a failing test, with
its fault planted in sign-off. Its row is the function, faults and gate-level checks of the new bench on release
3.2's RTL and layout, so it has no timing or layout figures of its own.
