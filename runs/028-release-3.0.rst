Release 3.0: repairs of version 3, a new layout and its fill
=============================================================

Directed runs at the ports of ``ist_top`` showed six faults of version 3's RTL, a reading of the reset paths into
the macros showed a seventh, and no sign-off mode timed ``scan_enable``. The repairs change the RTL of a laid-out
design, so release 3.0 is a new layout at 7.5 ns from the repaired RTL, with release 2.2's fill drawn on it, signed
off at both grades. Version 3 was first folded into the sources (commit 8437dfc), and its layout was built once
unrepaired (commit f4af4f4) to give the figures before.

Repairs and their tests
-----------------------

Each new bench run was seen failing on the sources of commit 8437dfc and passes on the repaired RTL at 8.333 ns and
7.5 ns. Sign-off counts at most twelve bench entries, so ``+test=`` now takes a list of runs.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Cause and mend
     - Test, and what it gave on 8437dfc
   * - Deadline miss sent again for the same deadline
     - The waiting miss kept no record of a miss already sent for the current deadline. Each descriptor now has a
       miss record, set by either kind of miss and cleared by a write or by a change of the stored deadline.
     - ``single_miss``: ``period 0: 508 DEADLINE_MISS events of descriptor 4 for deadline 4, 1 expected``
   * - Handshake timeouts counted from the sequencer
     - The timer started at the sequencer's request, which reaches the port two cycles later. The scheduler now
       signals the request's last cycle, the wrapper decides there on the acknowledge at the port, and the release
       timer counts cycles with the request low at the port.
     - ``handshake_timeouts`` (T = 3, 10, 20, 64; 106 release trials): the acknowledges at r + T - 2 and r + T - 1
       lost, RELEASE_TIMEOUT at f + T - 2
   * - DESC_WRITE reply before the write lands
     - DRAIN went to ACK without waiting for the descriptor write. It now waits for ``desc_write_busy``, and no
       start is decided from the write to the commit.
     - ``write_reply``: 2 of 100 trials started core 0 after the ACK of the write that moved the descriptor
   * - N = 0 hangs the block
     - ``check_busy`` fell only at the last checkpoint, and with N = 0 none is sent. It is now set only for N > 0.
     - ``empty_set``: no TEST_PASS within 20,000 ns, and the fetch's assertion fired
   * - Stale acknowledge isolates the retry
     - Isolation followed an acknowledge from an earlier request. An acknowledge now counts only after a low sample
       in the same request, isolation holds to the release, and the channel unit asserts that no pulse comes
       without it.
     - ``stale_acknowledge``: ``core 2: isolation rose without an acknowledge``
   * - Macro pins move under a core-domain reset
     - The core reset's assertion cleared the flops that drive the macros between edges. They now clear
       synchronously from ``core_macro_rst_n`` (below).
     - ``core_reset_load`` (21 resets beside loads and writes) passes at the ports on both RTLs. The pin monitor
       of ``make macro-pins`` found changes between edges on all twelve macros on 8437dfc, for example bank 0
       A_MEN 0.900 ns after an edge, and none on the repaired RTL
   * - ``scan_enable`` timed in no mode
     - ``shift.sdc`` held it at 1. It is now free in shift, with its 16 ns input delay.
     - ``test-layout-checks``: ``No setup path from scan_enable to the 11669 scan enables`` with the pin held

The first layout of the repaired RTL (commit 7157c7c) cleared the macro-driving flops asynchronously from a copy of
the core reset taken on a clock edge. Timed with clear arcs enabled, which sign-off does not do, that copy reached
the header macro's A_ADDR through a chain of 30 buffers and a register's clear, 3.3 ns after the setup time of the
next edge at 7.5 ns::

  u_scheduler.u_header.u_macro/A_ADDR[1] (RM_IHPSG13_1P_256x64_c2_bm_bist)    9.56   12.87   -3.32 (VIOLATED)

so a pin could still move inside a setup window, on a path that no sign-off check sees. Commit d0aa8ca makes the
clear synchronous, with the clock gates in front of those flops held open while the copy is low, so every path from
it to a pin is an ordinary timed path. The same commit brought the pin monitor's planted fault to the new sources.

Layout
------

The layout flow, its settings and its floorplan are release 2.0's. Four layouts of the repaired RTL were made, and
each of the first three showed a fault that the next one mends:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Commit
     - What it changed
     - What it showed
   * - 7157c7c
     - the repairs, with the macro-driving flops cleared asynchronously from a copy of the core reset
     - the clear-arc path of the copy above, invisible to sign-off
   * - c0de976
     - synchronous clear behind clock gates held open in reset
     - a release run from a fresh clone failed two checks at both grades (below), and the floorplan check failed
       the utilization at 56.6%
   * - 8a712dd
     - the copy taken from the synchronizer's output; the deadline kept in ``update_second``; synthesis at high
       effort, best of eight draws
     - ``make fill-timing``: hold bound -0.013 ns at the fast corner (u_fetch.read_address[0]/D, +0.051 ns
       without fill)
   * - 150d300
     - the ECO pads hold ends to 0.08 ns in place of 0.05 ns
     - the release layout

The release run of c0de976 (fresh clone, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=2``) rebuilt the same
final DEF byte for byte as the development build and failed ``ist_top`` and ``ist_top_133`` on two checks::

  fail reset/rst_core_n: rst_core_n to u_core_reset.stage: stage 1 of 2 (u_core_reset.stage) must feed one
    flip-flop of its own clock and nothing else, and feeds u_core_reset.held, u_core_reset.released
  fail timed_endpoints: 84575, recorded as 73232 (within 1.46e+03)

The first is the macro copy sampling the synchronizer's first stage. The copy now samples the second stage, so it
rises one cycle after the core reset, when every other register still holds its reset value. The second is the
record: timing ``scan_enable`` in shift adds about 11,000 endpoints, and power, wire length and the cell count moved
too. Commits 010d71b and dd5479f renew ``runs/signoff.csv`` with ``--record`` and the checks that give those
figures, one run per configuration in a worktree of its own, with the rows joined by configuration. The run was
stopped after those two sign-offs.

The repairs took the scan-inserted cell area from 970,691 um2 (55.9%, commit f4af4f4) to 982,701 um2 (56.6%),
76 registers more, 48 of them a copy of the deadline that ``update_second`` now holds instead. Synthesis at high
effort gave 9,810 um2 less on the same RTL, and the best of eight draws another 5,680 um2. The release layout has
969,791 um2 (55.9%).

The ECO on the routed database of 150d300 reports:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure, ns
     - 8437dfc
     - 7157c7c
     - c0de976
     - 150d300
   * - Setup, slow, 7.5 ns, after the ECO
     - +0.221
     - +0.027
     - +0.285
     - +0.213
   * - Hold, fast, after the ECO
     - +0.047
     - +0.054
     - +0.035
     - +0.078
   * - Global route over adjusted capacity (tracks)
     - 220
     - 101
     - 175
     - 212

On 150d300 the ECO added 184 cells, 166 of them hold delay cells, and left no router marker. The tightest setup path
is the scheduler's descriptor read, as in release 2.0.

Fill and timing with fill
-------------------------

``make fill-layout`` drew release 2.2's fill on the final database, with 127 setup path nets at 1.5 um. ``make
fill-timing`` passed on the development build (``timing with fill met in 18 mode and corner pairs``, no-fill figures
within 0.004 ps of sign-off's):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 8437dfc
     - 8a712dd
     - 150d300
   * - Setup at 133 MHz, slow: no fill, grounded fill (ns)
     - +0.221, +0.076
     - +0.213, +0.096
     - +0.212, +0.096
   * - Setup at 120 MHz, grounded fill (ns)
     - +0.909
     - +0.929
     - +0.929
   * - Hold, fast: no fill, grounded fill, bound (ns)
     - +0.052, +0.041, +0.016
     - +0.051, +0.042, -0.013
     - +0.078, +0.069, +0.022
   * - Clock slew at typical with fill, registers and macros (ps)
     - 111.1, 174.9
     - 115.4, 158.9
     - 115.4, 158.9
   * - Wire capacitance added by the fill
     - +4.48%
     - +4.05%
     - +4.05%

The header macro's clock pin at 158.9 ps is over the 150 ps that sign-off asks of registers' clock pins. Densities of
the filled GDS (``ist_top_density.tsv``): Metal2 35.76% and Metal3 36.40% global, lowest 100 um step windows 34.48%
and 34.88%, Metal2 0.4272 mm2 of fill in 58,742 shapes and Metal3 0.2945 mm2 in 38,385.

Sign-off
--------

On the development build of commit dd5479f (the layout of 150d300 with the renewed record), the four sign-offs ran
with the release bars from 09:59 (``signoff run ... --release --out build/signoff_release/NAME``, four at once).
``ist_top_fill`` was killed by the machine's memory limit at 10:32 and started again alone::

  SIGNOFF PASS ist_top: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS ist_top_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS ist_top_fill: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS ist_top_fill_133: 32 passed; not applicable: rebuilt, levels

Sign-off reads setup +0.212 ns at 7.5 ns and +1.045 ns at 8.333 ns, hold +0.078 ns, power 39.42 mW and
41.76 mW (SRAM part an estimate), IR drop 0.562% and 0.585% without fill. Every check of the project (48 targets,
the ``test-`` ones included) passed on the same build, one after another beside the sign-offs. With the fill as
grounded metal, full-load standard-cell power is 33.42 mW and 35.93 mW, idle 12.0% and quarter rate 36.6% and 37.4%
of it. ``.ci/run`` in a fresh clone of dd5479f with an empty HOME passed in 13 min 21 s (7 passed, 0 failed).

Open
----

- No release run of one commit from a fresh clone was made for release 3.0. The run of c0de976 rebuilt the
  layout byte for byte, so the build is reproducible, but its sign-off and checks were not repeated that way.
- Setup with grounded fill at 133 MHz is +0.096 ns, just under the aim of +0.10 ns. The hold bound is +0.022 ns,
  and the output ports' hold +0.04 ns is under the aim of +0.05 ns.
- The header macro's clock slew is 158.9 ps at typical with fill. Full-load power is over the 30.5 mW aim.
- With period 0, a descriptor whose deadline has passed keeps the selection against every later deadline, so
  another descriptor starts only with an earlier deadline or while that core is blocked. The rules give this.
- The checker's assertion that the pipeline is empty at a checkpoint fires for L = 2 or 3 at full rate, outside the
  Interface's ranges, and the test still ends.
- The kit's 39 extra DRC decks were not run on the new GDS.
