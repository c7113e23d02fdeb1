Release 3.1: the core-domain reset of the macro writes, a new layout and its fill
=================================================================================

Release 3.0 cleared the flops that drive the pins of the twelve macros synchronously from ``core_macro_rst_n``, the
copy of the core reset that falls at a clk_core edge, but every register behind them still cleared asynchronously
from the synchronized reset. A reset whose clear reached a capture register inside its setup and hold window at the
edge of a load, header or signature write could take the write request with part of the previous row or data, and
the write at the next edge then landed on another stored word. RTL simulation cannot show it, since every flop there
takes its old or new value as a whole, and the macro-pin monitor and sign-off's timing pass it, since the pins still
change only at edges.

Check
-----

``make reset-cone`` (``scripts/reset_cone.py``, commit 7fb0a0d) traces the synthesized netlist back from A_MEN,
A_WEN, A_ADDR, A_DIN, A_BM and the clock of each macro, through logic, register data, enable and clear pins and
clock-gate enables, with ``test_mode`` and ``scan_enable`` at 0, and fails on any register there whose clear or set
can act between clk_core edges. It stops at the FIFO crossings and at the named copies of the resets.
``test-reset-cone`` synthesizes release 3.0's RTL from a patched copy (``tests/cases/reset_cone_release_3_0.patch``,
which gives dd5479f's ``rtl/`` byte for byte) and passes only if the check fails there on the four registers named
in the fault. On release 3.0's RTL::

  registers in the fan-in of their write pins: 457 (7626 bits), 1279 clock gates
  crossing registers where the trace stops: 12
  FAIL 238 registers in the fan-in can change between clk_core edges (u_channel0 27, u_channel1 27, u_channel2 27,
    u_channel3 27, u_checker 9, u_command 22, u_fetch 26, u_isolation_reset 2, u_packet_port 15, u_scheduler 56)
  u_command.load_valid: RESET_B from u_core_reset.released, RESET_B from the port rst_core_n through logic;
    reaches 12 macros: ...

Every one of the 238 reaches all twelve macros, through the shared read and write logic, so the trace is structural
and does not tell a write path from a read path. On the mended RTL (commit c59e016)::

  registers in the fan-in of their write pins: 456 (7625 bits), 1279 clock gates
  crossing registers where the trace stops: 12
  PASS every register in the fan-in changes only just after clk_core edges

Mend
----

Commit c59e016 connects every core-domain unit's reset to ``core_macro_rst_n``: the packet port's core side, the
command unit, scheduler, fetch, checker and the channel units' state, at their asynchronous clear pins where they had
one. The registers behind the core's ports that must clear at once keep the synchronized reset: the clock enable, the
phase-shifter register and new port registers for ``coreN_quiesce_req``, ``chN_scan_enable`` and isolation, which
take the same next values as the wrapper's state registers; the rest of the block, the scheduler included, reads the
state registers. The isolation reset gets the same copy through ``ist_core_reset``. The first trace of the mended RTL
still failed on ``u_channelN.u_wrapper.quiesce_req``, because the scheduler read the port register; it now reads the
state register.

The core domain now leaves its reset at the third clk_core edge after ``rst_core_n`` rises, one cycle later than
release 3.0. The bench failed 23 checks on it by that cycle (``core 0: isolation fell 4 cycles after the
acknowledge was sampled low``, 22 in the reset runs and 1 in ``fail_log``), because the core model counted the
isolation release from the second edge; it now counts from the third. With that, the sign-off function checks
(lock, design, bench, coverage and mutants) passed on the RTL. The pin monitor's planted fault of ``make
test-macro-pins`` had moved the write request to the fetch's ``rst_n``, which is now the copy, so it changed nothing
and the test failed; commit fe3ab16 plants it on ``core_rst_n`` instead, and the test passes.

Layout
------

The flow, settings and floorplan are release 3.0's. The synthesized cell area is 748,441 um2 (745,934 for release
3.0), and the scan-inserted area 972,259 um2, 56.0% of the 1,736,192 um2 free (check-floorplan rounds to 0.1%;
969,791 um2 and 55.9% for release 3.0). The layout ran at 8 threads in about 8 minutes, synthesis included.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 3.0 (dd5479f)
     - 3.1 (c59e016)
   * - ECO: cells added (hold delay cells and others), resized
     - 184
     - 183, 38 resized
   * - Setup at 7.5 ns after the ECO, the flow's own (ns)
     - +0.213
     - +0.338
   * - Global route over its adjusted capacity (tracks)
     - 212
     - 472
   * - Router markers after the ECO
     - 0
     - 0

The fill's hold bound of the first run of ``make fill-timing`` was -0.002 ns (below). A scratch build with the ECO's
hold margin at 0.10 ns (commit cf392a6, in its own build folder) added 384 cells and left the bound at -0.004 ns: the
worst end, ``u_channel3.u_wrapper.scan_state``/SCE, is reached from ``scan_enable`` in the shift mode, which the ECO
does not time, and kept +0.084 ns without fill. Commit e0090c8 reverts the margin, so the release keeps the layout
above.

Record and sign-off
-------------------

``runs/signoff.csv`` was renewed with ``--record`` and the checks that give the figures, one run per configuration in
a worktree of commit 7fb0a0d, with the rows joined by configuration (commits 6412bcf and 85aee80):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 3.0 (dd5479f)
     - 3.1
   * - Setup at 8.333 ns and 7.5 ns (ns)
     - +1.045, +0.212
     - +1.171, +0.338
   * - Hold, fast corner (ns)
     - +0.078
     - +0.079
   * - Power at 120 MHz and 133 MHz (mW, SRAM part an estimate)
     - 39.42, 41.76
     - 40.05, 42.39
   * - Placed cell area (mm2), wire length (m)
     - 1.0526, 6.742
     - 1.0705, 6.865
   * - Static IR drop at 120 MHz and 133 MHz, without fill
     - 0.562%, 0.585%
     - 0.620%, 0.647%

The four sign-offs ran with the release bars on the development build, the layout's from a worktree of 6412bcf and
the filled view's from one of 85aee80 (``signoff run signoff/NAME.toml --release``, at most three at once)::

  SIGNOFF PASS ist_top: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS ist_top_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ist_top_fill: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS ist_top_fill_133: 32 passed; not applicable: rebuilt, levels

The first run of ``ist_top_fill_133`` failed drc and lvs with ``files.gds: there is no file
build/fill/results/final.gds``: the make run of the project's checks beside it, at 4 threads where the first build
of the hand-off had run at 6, built the hand-off views again (19:01 to 19:06) and then the fill (19:14 to 19:17),
which removed the GDS while that sign-off read it. The cause of the rebuild was not traced further. The rebuilt views
and fill are those that ``ist_top_fill``, the second run of ``ist_top_fill_133`` and the checks read, and the second
run passed.

Project checks
--------------

The 51 targets of the project's checks ran one after another on the same build from a worktree of 6412bcf.
``test-macro-pins`` failed there on the old planted fault, and ``check-spef`` and ``test-check-spef`` on the
sign-off parasitics, which did not exist yet; all three passed when run again from a worktree of e0090c8 after the
fix and the sign-offs. All targets then passed but ``fill-timing``::

  Grade 133: worst slack in ns, without fill and with the fill as grounded metal
    mode     corner     setup    filled   change  sign-off      hold    filled     bound  sign-off  bound endpoint
    func     slow       0.338     0.132   -0.206     0.338     0.241     0.230     0.124     0.241  u_channel2.u_wrapper.armed$_DFF_PP0_/SCD (+0.193)
    shift    fast       4.593     4.573   -0.020     4.593     0.079     0.059    -0.002     0.079  u_channel3.u_wrapper.scan_state$_DFF_PP0_/SCE (+0.085)
  FAIL 120 shift fast: hold bound slack with fill -0.002 ns
  FAIL 133 shift fast: hold bound slack with fill -0.002 ns

With the fill as grounded metal, setup is +0.132 ns at 133 MHz and +0.965 ns at 120 MHz (release 3.0: +0.096 and
+0.929), hold +0.059 ns, and the fill adds 4.14% of wire capacitance. Clock slew at typical with fill is 109.4 ps at
registers and 138.2 ps at macros (bank 2); release 3.0's header macro read 158.9 ps. Full-load standard-cell power
with fill is 34.08 mW and 36.59 mW, idle 11.6% and 11.7%, quarter rate 35.2% and 36.0% of it. Densities
(``ist_top_density.tsv``): Activ 37.24%, GatPoly 19.73%, Metal1 to Metal5 39.30%, 35.57%, 36.58%, 38.82% and 35.33%,
TopMetal1 36.51%, TopMetal2 33.13%; the lowest 800 um windows at a 100 um step are Metal5 32.56% and TopMetal2
32.57%. ``make reset-cone`` passes and ``test-reset-cone`` fails the check on release 3.0's RTL as above.

``.ci/run`` in a fresh clone of commit cb8544a with an empty HOME passed in 11 min 14 s (7 passed, 0 failed).

Release 3.0's TopMetal densities in the Integration Notes came from ``ist_top_density.tsv`` rebuilt in a worktree of
dd5479f with its own empty build folder at 8 threads; its global TopMetal densities and lowest TopMetal2 window equal
the README's figures of release 3.0.

Open
----

- The fill's hold bound of -0.002 ns on a wrapper register's scan enable in the shift mode, above, which stands in
  ``signoff/pending`` under the key ``fill-timing``. The sign-offs above ran before that row was written.
- No release run of one commit from a fresh clone was made for release 3.1.
- Global route ended 472 tracks over its adjusted capacity, against 212 for release 3.0; detailed routing left no
  marker.
