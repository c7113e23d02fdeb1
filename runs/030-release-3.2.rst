Release 3.2: isolation held through the first edges of a core-domain reset, and the fill's hold bound
======================================================================================================

Release 3.1 cleared the wrapper's state registers from ``core_macro_rst_n``, the copy of the core reset that falls
only after the first or second clk_core edge of the reset, while the port register behind ``coreN_quiesce_req``
cleared at once. At that edge the wrapper's gate was still open, so the isolation registers took a next value
computed from the state before the reset. Two cases broke the Interface (Core-domain reset alone, and Core handshake
rule 1):

- A reset in the cycle after the counting acknowledge (c + 1) raised ``coreN_isolate`` and ``coreN_safe_state`` at
  the end of c + 1, for a request that had fallen in c + 1, and held them through the reset.
- A reset in the cycle after the acknowledge was first sampled low in a release (x + 1) dropped them at the first
  edge of the reset.

Release 3.1's layout also missed the project's hold target with fill: the bound was -0.002 ns on
``u_channel3.u_wrapper.scan_state``/SCE in shift at the fast corner (record 029).

Test
----

The bench run ``reset_handshake`` (commit d5ea292) asserts ten core-domain resets of eight cycles on the four cores:
in case A at 1 ps, 172 ps, half a cycle and 0.4 ns before the end of c + 1, and in c and c + 2 as neighbours; in
case B at 79 ps and 0.4 ns before the end of x + 1. It reads ``isolate`` and ``safe_state`` after every clk_core
edge of each reset, and checks that the request and the channel outputs clear at once. Built with release 3.1's
wrapper control (tag ``v3.1``) and the simulator's two-state build, it fails 24 checks at 8.333 ns and the same at
7.5 ns::

  2055.6 ns CHECK FAIL core 0, rst_core_n falling 1 ps into cycle c + 1: isolate and safe_state left 0 after edge 1 of the reset
  9006.2 ns CHECK FAIL core 0: isolation fell during a core reset
  9056.2 ns CHECK FAIL core 0, rst_core_n falling 79 ps into cycle x + 1: isolate and safe_state left 1 after edge 1 of the reset
  BENCH FAIL 24 failures, first: core 0, rst_core_n falling 1 ps into cycle c + 1: isolate and safe_state left 0 after edge 1 of the reset

The resets in c and in c + 2 pass on release 3.1, as they should. On the mended RTL the run passes at both periods
(332 checks, 10.9 us and 10.1 us of simulated time), and so do the other reset and handshake runs.

Mend
----

Only the synchronized reset knows of the reset at its first edge, so the isolation registers must read it. Both of
them, the state register that the scheduler reads and the port register behind ``isolate`` and ``safe_state``, now
take their own value again at every edge while ``core_rst_n`` is low (commit 588013f), whether the copy falls at the
first edge or the second. After the reset they fall as before. An assertion holds both stable at every edge with
the synchronized reset low.

The state register lies in the fan-in of the macros, so ``make reset-cone`` failed on the mended netlist on the
synchronizer itself (``u_core_reset.released`` and ``u_core_reset.stage``). The register samples the synchronized
reset at a clock edge, as the copy does, and changes only at edges. The check now takes the four isolation state
registers as samplers (commit b31c1d8): behind their data pins the trace stops at the register that the copies
sample, and everywhere else that register is a fault as before. Closing the wrapper's gate at the synchronized
reset, which also makes both cases pass in RTL simulation, puts the reset on a clock gate's enable; the test now
plants exactly that and passes only if the check fails::

  samplers that take the synchronized reset at their data pins: 4 of 4
  FAIL 2 registers in the fan-in can change between clk_core edges (u_core_reset 2)
    u_core_reset.released: RESET_B from the port rst_core_n through logic; reaches 12 macros: ...

On the mended RTL the check passes with 456 registers (7,625 bits) and 4 of 4 samplers, and release 3.0's RTL
still fails it as in record 029.

Hold with fill
--------------

The worst end of the bound starts at ``scan_enable`` with its delay against clk_fabric and ends at a clk_core
register. The shift mode times that pairing with both clocks at 40 ns; the layout's constraints made it false for
setup and hold, so neither the flow's repair nor the ECO saw it. On release 3.1's database in one fast-corner session,
the paths into that pin read +0.0097 ns from the fabric launch with the shift constraints, and the layout's
constraints read only the core launch (+0.67 ns). Commit babd0fd makes only the setup of the two pairings false,
and applies the multicycle on ``scan_enable`` to each clock's own registers, because on a pair of clocks it moved
the hold edge a cycle away (+7.51 ns in that session); the layout's constraints then give the shift constraints'
+0.0097 ns on that pin. The ECO's hold margin goes from 0.08 to 0.10 ns, since the bound counts the fill's rise of
the capture clock, up to 0.087 ns in record 029, in full.

Layout
------

The floorplan, flow and fill are release 3.1's. The layout ran at 8 threads in about 19 minutes, synthesis and ECO
included. The scan-inserted cell area is 971,617 um2, 56.0% of the 1,736,192 um2 free (release 3.1: 972,259 um2).

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - 3.1 (c59e016)
     - 3.2 (babd0fd)
   * - ECO: cells added, of them hold delay cells; resized
     - 183; 38
     - 451, 433; 37
   * - Setup at 7.5 ns after the ECO, the flow's own (ns)
     - +0.338
     - +0.302
   * - Hold at the fast corner after the ECO, the flow's own, ports included (ns)
     - +0.047
     - +0.046
   * - Global route over its adjusted capacity (tracks)
     - 472
     - 759
   * - Router markers after the ECO
     - 0
     - 0

Record and sign-off
-------------------

``runs/signoff.csv`` was renewed with ``--record`` and the checks that give the figures (bench, size, placement,
routing, power, slack, constrained, exceptions), one run per configuration in a worktree of commit babd0fd, with
the rows joined by configuration (commits 4d4f6ec and eb1eeef). A first try with ``--release --record`` together
stopped at once (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 3.1
     - 3.2
   * - Setup at 8.333 ns and 7.5 ns (ns)
     - +1.171, +0.338
     - +1.114, +0.303
   * - Hold, fast corner (ns)
     - +0.079
     - +0.085
   * - Power at 120 MHz and 133 MHz (mW, SRAM part an estimate)
     - 40.05, 42.39
     - 39.15, 41.42
   * - Placed cell area (mm2), wire length (m)
     - 1.0705, 6.865
     - 1.0548, 6.618
   * - Static IR drop at 120 MHz and 133 MHz, without fill
     - 0.620%, 0.647%
     - 0.581%, 0.618%

The four sign-offs ran with the release bars on the development build, the layout's from a worktree of 4d4f6ec and
the filled view's from one of eb1eeef (``signoff run signoff/NAME.toml --release``, at most three at once)::

  SIGNOFF PASS ist_top: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS ist_top_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ist_top_fill: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS ist_top_fill_133: 32 passed; not applicable: rebuilt, levels

Project checks
--------------

The 51 targets of the project's checks ran one after another on the same build, from the working tree of commit
eb1eeef (documents aside), after the layout's two sign-offs and beside the filled view's, at the build's own 8
threads so that no stage was made again. All 51 passed. ``fill-timing``::

  Grade 133: worst slack in ns, without fill and with the fill as grounded metal
    mode     corner     setup    filled   change  sign-off      hold    filled     bound  sign-off  bound endpoint
    func     slow       0.306     0.103   -0.203     0.306     0.250     0.258     0.152     0.250  u_channel0.sample_checkpoint$_DFF_PP0_/SCD (+0.098)
    shift    fast       4.176     4.160   -0.016     4.176     0.085     0.073     0.043     0.085  u_channel1.u_wrapper.wake_sample$_DFF_PP0_/D (+0.050)
  No-fill figures against sign-off's report.json: largest difference 0.003 ps

The bound is +0.043 ns in every mode at both grades (release 3.1: -0.002 ns), and the scan enables that held the
worst bound in record 029 are no longer among the worst ends. With the fill as grounded metal, setup is +0.103 ns at
133 MHz and +0.936 ns at 120 MHz, and hold +0.073 ns; the fill adds 4.36% of wire capacitance. The worst output
port in the same sessions without fill holds by +0.143 ns (``scan_out[10]``, func, fast). Clock slew at typical
with fill is 117.6 ps at registers and 135.5 ps at macros (bank 5). Full-load standard-cell power with fill is
33.21 mW and 35.66 mW, idle 11.4% at both grades, quarter rate 35.8% and 36.6% of it. Densities
(``ist_top_density.tsv``): Activ 37.16%, GatPoly 19.78%, Metal1 to Metal5 39.24%, 35.80%, 36.50%, 38.94% and
36.42%, TopMetal1 36.51%, TopMetal2 33.13%; the lowest 800 um windows at a 100 um step are TopMetal2 32.57% and
Metal5 33.31%. ``make reset-cone`` passes with 4 of 4 samplers, and ``test-reset-cone`` fails the check on both
planted copies. On the placed database, ``make layout-checks`` reads ``scan_enable`` to 11,710 scan enables at
+22.351 ns setup and +0.760 ns hold in the shift mode. Commit 61ecb46, the release commit, then empties ``signoff/pending``, which still listed release 3.1's ``fill-timing`` row at eb1eeef; the four sign-offs passed with it there.

``.ci/run`` in a fresh clone of commit 7f3b6f7 with an empty HOME passed in 11 min 19 s (7 passed, 0 failed).

Open
----

- No release run of one commit from a fresh clone was made for release 3.2.
- Global route ended 759 tracks over its adjusted capacity (release 3.1: 472, release 3.0: 212); detailed routing
  left no marker. Its cause was not looked into for this release.
- Full-load power stays over the 30.5 mW aim.
- After a core-domain reset, isolation falls three cycles after the acknowledge is sampled low by the core model's
  count, one more than after a release without a reset, because the wrapper's gate enable and
  ``requested`` come out of their reset values first. The core model allows two or three cycles there, and the
  Interface gives no count for this case.
- The core model by itself does not flag isolation rising after a request cut by a reset in c + 1; only the run's
  own checks do.
