Quarter-rate power: where it goes, and the clock gates that fixed it
====================================================================

Record 006 put quarter-rate standard-cell power at 42.5% of full load against the specification's 40%, and
the full-load figure had fallen from 52.2 mW (record 005) to 35.0 mW. This record first checks those figures
and then follows the cause. Every figure here comes from ``make power-ratio CHECK_STAGE=final`` on the
final routed database, with the hand-off's typical SPEF. That SPEF is extracted with the flow's rules at the
typical corner, as sign-off's power check does, and the check now splits each run by kind of cell and by unit.

The fall from 52.2 to 35.0 mW
-----------------------------

The 52.2 mW of record 005 came from the routed layout of 17:53 and a version of the check that was not yet
committed, with its own extraction. Neither exists any more, so the figure cannot be repeated. We measured
each factor that can be repeated, on the same windows (the bench and its windows have not changed since):

=========================================================  ==========  ==========  ============
Layout and parasitics                                      Full load   Idle        Quarter rate
=========================================================  ==========  ==========  ============
Commit e430297 (record 007), hand-off typical SPEF         35.04 mW    4.79 mW     14.90 mW
Same flow, scheduler RTL from before commit 52ffa11        34.06 mW    7.03 mW     14.83 mW
Commit 31001e8 (attempt 1), hand-off typical SPEF          31.19 mW    4.54 mW     11.68 mW
Commit 31001e8, kit's magic-based extraction rules         21.74 mW    -           -
Commit 31001e8, no activity file (0.1 toggle per cycle)    37.31 mW    -           -
=========================================================  ==========  ==========  ============

The descriptor table's clock change of commit 52ffa11 took 2.2 mW off idle but left full load within 1 mW.
The rules file that the early check extracted with gives less power, not more, and a missing activity file
gives 37.3 mW. None of these explains 52.2 mW, so that figure and its ratio of 37.2% are withdrawn. The
full-load window of record 007's layout draws 41.71 mW with the macros in this check and 41.48 mW in
sign-off's power check. The 0.23 mW between them is the activity, which sign-off takes from its own run of
the RTL bench. The SRAM share differs more: 6.67 mW from the macros' Liberty power tables in the report, and
11.88 mW from counting reads and writes at each macro's clock times its Liberty energy. Both rest on the SRAM
models and are estimates. The ratios use standard cells alone.

Where the quarter-rate power went
---------------------------------

Record 007's layout, quarter-rate run, in mW (abridged; the check prints every unit)::

    kind           packet_port  command  scheduler   fetch  channel1  checker   root   total
    clock tree           0.000    0.000      2.639   0.991     0.634    0.000  2.981   7.246
    clock gates          0.003    0.119      1.105   0.420     0.513    0.026  0.000   2.260
    registers            1.037    0.055      0.817   0.880     1.321    0.022  0.000   4.248
    total                1.041    0.175      4.571   2.759     2.965    0.049  2.981  14.911

The scheduler drew as much clock power at quarter rate as at full load (2.64 mW of tree and 1.11 mW of
gates in both). Its root gate stays open while a test runs, because the sequencer runs, and the descriptor
table hung behind it with 425 of the scheduler's 598 inferred gates. The tree cells to those gates ran every
cycle of every test. The channel unit under test fed about 150 inferred gates through its root gate, which
is open from the start of the stream to the end of its flush, although each of its stages loads only once per
shift. And 201 gates, 92 of them the scheduler's, hung on the free-running root. The final layout of record
007 has 5,579 clock-tree cells (5,464 on clk_core and 115 on clk_fabric), not the 2,500 that the flow's
settings said.

Attempts
--------

Each attempt is an RTL change after freeze, for the reason above, read first against the requirements
(*Pitlochry-IST Design Review*, section Clock gating after RTL freeze).

1. Commit 31001e8. The descriptor table gets its own root gate, opened only in the cycles in which the
   sequencer clock runs and a write, an update or a compare is due. Each channel unit gets three stage gates
   behind its root gate, on ``command_shift``, ``sample`` and ``update``, and the prefetch FIFO's storage a
   gate on ``select_valid``. Every new gate's enable comes straight from a flop.
2. Commit e6ebf8d. The scheduler's timebase, deadline sum and read registers move behind its root gate,
   whose enable now also holds a descriptor read or write one cycle ahead. Their inferred gates leave the
   free-running root (201 gates hung on it in record 007, 147 now).

==================================  ============  ============  ============  ============
Figure                              Record 007    Attempt 1     Attempt 2     With tree
==================================  ============  ============  ============  ============
Full load, cells                    35.04 mW      31.19 mW      32.35 mW      31.83 mW
Idle, cells                         4.79 mW       4.54 mW       4.29 mW       3.79 mW
Quarter rate, cells                 14.90 mW      11.68 mW      11.69 mW      11.00 mW
Idle over full load (15%)           13.7%         14.5%         13.3%         11.9%
Quarter rate over full load (40%)   42.5%         37.4%         36.1%         34.5%
Clock gates (RTL and inferred)      1,576         1,590         1,590         1,590
Gates on the free-running root      201           -             147           -
Setup slack after the ECO, slow     +0.464 ns     +0.641 ns     +0.114 ns     +0.318 ns
Hold slack after the ECO, fast      +0.095 ns     +0.093 ns     +0.088 ns     +0.088 ns
==================================  ============  ============  ============  ============

The last column is attempt 2 with the clock tree's leaves aimed at the specification's clock slew (commit
4f7b1f9, record 009), which takes about 3,400 cells off the clk_core tree.

Attempt 1 met the quarter-rate target but took idle to 14.5%, because full load fell more than idle did.
Attempt 2 took the idle margin back. No SRAM was enabled in the idle window of either, and no cycle read more
than one pattern bank (the power check's count on the final netlist). Full load moved by 1.2 mW between the
two attempts with no change to the logic that streams, which is the spread of one layout against the next.

Setup after routing came out at -0.694 ns before the ECO in attempt 2 (-0.046 ns at global route), and the
ECO's repair reached +0.114 ns. That margin is thin, and the closing sign-off run is the measure of it.
