=================================
Pitlochry-IST Integration Notes
=================================

Pitlochry-IST is a hard block, ``ist_top``, placed flat with its twelve SRAM
macros. It tests one of the SoC's four cores at a time through that core's 128
scan channels and its quiesce and isolation wrapper, and it talks to software
through a 64-bit packet port on the fabric. These notes say what the SoC must
provide and what it must do around the block. The ports and their behaviour
are specified in the *Pitlochry-IST Interface*, and the port budgets in the
*Pitlochry-IST Specification*, section Budgets.

Clocks
======

``clk_core`` (120 MHz) must be the clock of the four cores as well. The core
under test shifts and captures on its own clock in the cycles in which
``chN_clock_enable`` is high, and the channel and wrapper ports are timed
against ``clk_core`` at the block boundary. The SoC's clock tree must therefore
deliver the cores' clock with a latency that is balanced to the block's clock
pin, so that the external delays of the specification hold at both ends.

``clk_fabric`` (100 MHz) is the clock of the packet port. It is asynchronous to
``clk_core``, and the block synchronizes everything that crosses between them.

``timebase_tick`` is a pulse one ``clk_core`` cycle wide, nominally at 1 MHz,
made in the ``clk_core`` domain. Every tick advances the timebase by one, so a
tick that is wider than a cycle counts more than once.

Resets
======

Both resets are active low. They may be asserted asynchronously, and the block
releases each through its own synchronizer. The SoC must follow these rules:

* After a core-domain reset alone, the SoC must reset the core that was under
  test. That is the core whose ``coreN_isolate`` is still high, because the
  block keeps isolation and safe state through a reset of its core domain.
  The block tests that core again only after the SoC has dropped its
  acknowledge and isolation has fallen.
* In every release, the SoC drops ``coreN_quiesce_ack`` only after it has
  reset the core. The block drops isolation and safe state one cycle after it
  samples the acknowledge low.
* Both resets are asserted together only when the cores are reset too,
  because a reset of both domains clears isolation and safe state at once.
* ``rst_fabric_n`` must also reset, or hold idle, the fabric logic on the
  other side of the packet port, because ``pkt_in_ready`` and
  ``pkt_out_valid`` fall asynchronously in it. A core-domain reset reaches the
  packet port only through a synchronizer, so the fabric can keep running
  through it.

Requests in flight when either reset is asserted can be lost. Software learns
of it from the RESET_CORE or RESET_FABRIC event and issues them again.

The core under test
===================

Each core needs a small wrapper in the SoC around its scan chains and its
outputs.

* Scan chains. ``chN_chain_in[k]`` drives the scan input of chain k, and
  ``chN_chain_out[k]`` is the scan output of chain k, taken from a flop in the
  core. Every chain of a core has the chain length L that its pattern sets
  name. ``chN_scan_enable`` drives the core's scan enable.
* Clock gating. While ``coreN_isolate`` is high, the core's clock must be gated
  by ``chN_clock_enable``, with the enable sampled by the clock gate for the
  next edge in the usual way. The core then gets exactly one clock edge for
  each cycle in which the enable is high. While ``coreN_isolate`` is low, the
  enable is low and the SoC runs the core's clock as usual.
* Quiesce. On ``coreN_quiesce_req`` the core finishes its outstanding bus
  traffic, stops, and raises ``coreN_quiesce_ack``. Software must have moved
  its tasks before the request. The block raises isolation two cycles after it
  sees the acknowledge, and only while its request is still high. An
  acknowledge that comes after a quiesce timeout isolates nothing.
* Isolation and safe state. ``coreN_isolate`` must close the core's outputs
  into the SoC (bus requests, interrupts and actuator controls) within one
  cycle, because the block's limit from the acknowledge to isolation at the
  core's port is three cycles. ``coreN_safe_state`` drives those outputs to
  their safe values, so that the rest of the SoC sees a core that is idle.
* Wake. ``coreN_wake`` is the core's functional wake request. Raised while
  ``coreN_quiesce_req`` is high, it aborts the test and starts the release,
  and the test is retried later. It can stay high, but every retry is then
  aborted in the same way until it falls.

Test mode
=========

``test_mode`` = 1 selects the block's own scan test. In that mode each domain
takes its reset straight from its port, past the synchronizer, so shifting a
chain never resets a domain. The tester must therefore hold ``rst_core_n`` and
``rst_fabric_n`` high while it shifts. The block has 16 chains from
``scan_in`` to ``scan_out``, 15 on ``clk_core`` and chain 15 on
``clk_fabric``, and both clocks run at 40 ns in shift mode. ``scan_enable`` is
also the test enable of every clock gate.

While the block's own scan test runs, all of its outputs toggle with scan data,
including ``coreN_isolate``, ``coreN_safe_state`` and ``chN_clock_enable``. The
SoC must keep the cores out of mission mode, for example in reset, for the
whole scan test, and reset the block with both resets afterwards.

Pins
====

Every core's pins lie on the edge that faces it, in the core's chain order, with
``chN_chain_in[k]`` beside ``chN_chain_out[k]``. The wrapper signals of a core
lie on the same edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - core 0 channels and wrapper
   * - North
     - core 1 channels and wrapper, packet port, ``clk_fabric``,
       ``rst_fabric_n``
   * - East
     - core 2 channels and wrapper
   * - South
     - core 3 channels and wrapper, ``timebase_tick``, ``clk_core``,
       ``rst_core_n``, ``test_mode``, ``scan_enable``, ``scan_in``,
       ``scan_out``

Signals route on Metal2 to Metal5 inside the block. The block's supply pins are
six TopMetal2 taps per rail, three on the west edge and three on the east.

IR drop
=======

Static drop within the block must stay within 2% per rail at 1.25 times
full-load power, measured from its TopMetal2 taps. Drops in a hierarchy add, so
this 2% is the block's share only. The drop of the SoC's grid up to the taps
comes on top of it and must fit in the SoC's own share of its supply limit. The
full-load current per rail is estimated in the *Pitlochry-IST Specification*,
section Budgets.

Hand-off views
==============

The Makefile builds every view from the repository and the installed tools.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - routed layout with the SRAM macros merged in
   * - LEF
     - abstract with pins, supply taps and routing blockages
   * - Liberty
     - timing model of the block at the slow and fast corners
   * - Netlist
     - scan-inserted netlist, with a chain description giving each chain's
       flops in shift order
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints for the func, shift and capture modes
   * - Power and enables
     - power and SRAM enable counts of the testbench's ``idle``,
       ``quarter_rate`` and ``full_load`` runs
