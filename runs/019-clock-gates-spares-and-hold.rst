Clock gate copies, spare cells and hold repair at 7.5 ns
========================================================

Record 018's layout met the 133 MHz grade but left three things: 75 register clock pins that needed a buffer of
their own after the tree, clk_core skew of 0.735 ns at the slow corner, and the hold buffers, which the ECO on
sign-off's extraction took to 2,924. This record has the three layouts that followed, all from the RTL of record
018 with the same synthesis (the netlist of each run is byte for byte that of record 018).

Run 2: gate copies, compact leaves and spares
---------------------------------------------

The far pins came from inferred gates whose four or five flops lie far apart: 84 gates had flops spread over more
than 400 um (width plus height), 17 of them a field of every descriptor spread over 1.15 mm. The latest register of
record 018 hung on such a gate through a 0.37 ns leaf wire and a far-pin buffer::

    clkbuf_0__00720_/X (sg13g2_buf_16)          8.761
    clkbuf_leaf_0__00720_/X (sg13g2_buf_16)     9.259
    clockgate$_748/GCLK (sg13g2_slgcp_1)        9.413
    clkbuf_0__01501_/X (sg13g2_buf_4)           9.751
    clkbuf_leaf_0__01501_/X (sg13g2_buf_8)     10.121
    far_clock_buffer_30/X (sg13g2_buf_2)       10.349

``flow/gate_copies.tcl`` now splits such a gate's flops by location after global placement and gives every further
group a copy of the gate (86 gates, 166 copies), and the tree builder's leaf clusters are held to 200 um. The 42
spare groups were placed in the same step, with their gates on clk_core. The far pins fell to one and clk_core
skew to 0.542 ns at the slow corner. Sign-off timing failed its parasitics check on this layout: each copy's gated
net had its gate's name, and 149 such nets lost their parasitics in the netlist that sign-off reads. The nets are
named ``<gate>_clock`` since.

Hold of run 2 showed the cost of the repair command: the ECO found 7 ends under its 0.05 ns margin and added 1,225
buffers, because the command also pads ends that meet hold narrowly. The hold report counted 952 of them on paths
that met hold without them. The estimate against sign-off's extraction was measured first
(``flow/hold_slacks.tcl``, fast corner, layout constraints, 11,359 ends under 0.3 ns), as extracted slack less the
global-route estimate: mean -0.006 ns, 1st percentile -0.053 ns, median -0.003 ns, 99th percentile +0.040 ns. The
global-route repair's margin of 0.05 ns therefore stays, since it covers the estimate's error at the 1st percentile
and left only 8 ends under 0.05 ns once extracted. The ECO now gives each end under the margin one delay cell in
front of its pin, as long as its setup slack can pay for it, and times the ends again (run 3: 7 cells).

Idle power of run 2 rose to 14.5% of full load, against 11.1% in release 1.1 and the limit of 15%: at idle the 42
open spare gates with their flops took 0.69 mW, and the free-running trunk, which now reached them across the die,
2.38 mW against 2.02 mW in run 4. In run 4 each spare gate takes the gated clock of the nearest unit that stands still
in idle (a channel unit, the fetch unit, the checker or the command unit), and the spares take 0.03 mW at idle.

Results
-------

.. list-table:: Record 018 against run 4, 7.5 ns, sign-off's extraction
   :header-rows: 1

   * - Figure
     - Record 018
     - Run 2
     - Run 4
   * - Register clock pins over 400 um from their driver
     - 75
     - 1
     - 0
   * - clk_core skew, slow corner
     - 0.735 ns
     - 0.542 ns
     - 0.498 ns
   * - Hold buffers (cell breakdown)
     - 2,924
     - 2,507 (hold report)
     - 1,090
   * - Cells added by the ECO on the routed database
     - 1,741
     - 1,242
     - 13
   * - Idle standard-cell power against full load, 120 MHz bench
     - -
     - 14.5% (4.75 of 32.70 mW)
     - 11.6% (3.74 of 32.33 mW)
   * - Global-route overflow
     - 562 tracks
     - 344 tracks
     - 410 tracks
   * - Standard-cell area without fill and spares
     - 1.053 mm2
     - -
     - 1.044 mm2

Bank read slack of record 018 and run 4, sign-off's extraction (setup at the slow corner, hold at the fast one):

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 018
     - Run 4
   * - Bank read setup, worst of eight banks
     - +0.598 ns (bank 1)
     - +0.634 ns (bank 7)
   * - Bank read hold, fast corner
     - +1.959 ns
     - +1.960 ns
   * - Setup into the banks, worst
     - +1.662 ns
     - +1.131 ns
   * - Hold into the macros, fast corner, worst
     - +0.141 ns
     - +0.060 ns
   * - Macro early clock at the slow corner (clock report)
     - 0.378 to 0.721 ns
     - 0.356 to 0.729 ns

Skew inside the root branches of run 4 at the slow corner, against the aim of 0.35 ns: the scheduler's table gate
0.402 ns, the checker 0.446 ns, the fetch unit 0.354 ns, every other branch 0.33 ns or less (channel units 0.221 to
0.331 ns, bank gates 0.036 to 0.126 ns).

Whole sign-off of run 4
-----------------------

Both configurations ran whole on run 4's database with ``--record``, and each passed::

    SIGNOFF PASS ist_top: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ist_top_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures of run 4
   :header-rows: 1

   * - Figure
     - 120 MHz grade
     - 133 MHz grade
   * - Setup, slow corner
     - +1.107 ns
     - +0.274 ns
   * - Hold, fast corner
     - +0.053 ns
     - +0.053 ns
   * - Static IR drop at full load
     - 0.55% (6.6 mV)
     - 0.59% (7.1 mV)
   * - Power at full load, all cells, SRAM estimated
     - 38.85 mW
     - 41.14 mW
   * - Clock skew, clock slew at typical
     - 0.498 ns, 105.4 ps
     - 0.498 ns, 105.4 ps
   * - Mutants, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The project's checks ran on the same database. Every check and its planted-fault test passed but the scan-shift
check, which counted the 84 spare flops as flops on no chain and so simulated nothing. With spares left out of its
count (commit f5d5a69) it passed: 16 chains shift clean. The power check gave, for the 120 MHz and the 133 MHz bench,
full-load standard-cell power of 32.33 and 34.75 mW, idle at 11.6% of it in both, and quarter rate at 36.7% and
37.5%. The hold report counts 1,090 hold buffers on 1,060 paths, with the worst hold slack +0.053 ns in every mode.

What is left
------------

The skew aim of 0.35 ns inside each root branch is missed by three branches. The tree's own estimate put the table
gate's branch at 0.216 ns, and the extracted upper level of that branch is slower than estimated (a buffer of 0.526 ns
behind a 0.543 pF net in run 2). This is recorded as an open aim.
