=================================
Pitlochry-IST Integration Notes
=================================

Pitlochry-IST is a hard block, ``ist_top``, placed flat with its twelve SRAM
macros. It tests one of the SoC's four cores at a time through that core's 128
scan channels and its quiesce and isolation wrapper, and it talks to software
through a 64-bit packet port on the fabric. These notes say what the SoC must
provide around the block, which views it gets and how software drives a test.
The ports and their behaviour are specified in the *Pitlochry-IST Interface*,
and the derivation of the port budgets in the *Pitlochry-IST Specification*,
section Budgets.

These notes describe release 3.2, the tapeout view of version 3 of the block,
with the per-core test outcome flags (STATUS[55:48]), the abandoned-test flags
(STATUS[59:56]), their clear in CONTROL[3] and version 3 in ID[15:8]
(*Pitlochry-IST Interface*, section Test outcomes). Release 3.2 is a new
layout of version 3 with the repairs that sections Changes in release 3.2,
Changes in release 3.1 and Changes in release 3.0 list, with the block's own fill and fill keep-out markers in its GDS. Its
outline, pins, pin order, supply taps, macro placement and grid are release
2.0's, which were release 1.1's, so the block is a drop-in for the same SoC
floorplan. One layout is sold at two speed grades, a 120 MHz part and a 133 MHz
part, which differ only in the clk_core period and the constraints that follow
from it. Sections Changes in release 3.2, Changes in release 3.1, Changes in
release 3.0, Changes in release 2.2, Changes in release 2.1 and Changes in release 2.0 list what
changes for the SoC.

Each release is named by its commit. The views of an earlier release are
rebuilt from its commit, as the *Pitlochry-IST Development Notes*, section
Releases, describe. The release run of each was made from an earlier commit
with the same RTL, constraints and flow.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run made from
     - Tag, where present
   * - 3.2
     - 61ecb46
     - 4d4f6ec (layout) and eb1eeef (filled view), development build
     - ``v3.2``
   * - 3.1
     - 85aee80
     - 6412bcf (layout) and 85aee80 (filled view), development build
     - ``v3.1``
   * - 3.0
     - dd5479f
     - dd5479f, development build
     - ``v3.0``
   * - 2.2
     - b2ef00d
     - b2ef00d
     - ``v2.2``
   * - 2.1
     - f16ec64
     - f16ec64
     - ``v2.1``
   * - 2.0
     - a484f2e
     - fbf07a4
     - ``v2.0``
   * - 1.2
     - f9bd552
     - 0215394
     - ``v1.2``
   * - 1.1
     - c2433d4
     - 4eaabb1
     - ``v1.1``
   * - 1.0
     - 2d58b5d
     - f0e1b99
     - ``v1.0``

Outline and pins
================

The block is 2132.16 um wide and 1651.86 um tall, with its origin at the lower
left corner. Every core's pins lie on the edge that faces that core, so the
SoC should place each core on its own side of the block.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 66

   * - Edge
     - Layer
     - Span of the edge
     - Pins, in order
   * - West
     - Metal3
     - 16% to 86%
     - core 0 group, from south to north
   * - East
     - Metal3
     - 16% to 86%
     - core 2 group, from south to north
   * - North
     - Metal2
     - 5% to 48%
     - core 1 group, from west to east
   * - North
     - Metal2
     - 55% to 95%
     - ``rst_fabric_n``, ``clk_fabric``, ``pkt_in_valid``, ``pkt_in_last``,
       ``pkt_in_data[0]`` to ``[63]``, ``pkt_in_ready``, ``pkt_out_valid``,
       ``pkt_out_last``, ``pkt_out_data[0]`` to ``[63]``, ``pkt_out_ready``,
       from west to east
   * - South
     - Metal2
     - 5% to 48%
     - core 3 group, from west to east
   * - South
     - Metal2
     - 50% to 95%
     - ``clk_core``, ``rst_core_n``, ``timebase_tick``, ``test_mode``,
       ``scan_enable``, then ``scan_in[k]`` beside ``scan_out[k]`` for k = 0
       to 15, from west to east

The group of core N is ``chN_scan_enable``, ``chN_clock_enable``,
``coreN_quiesce_req``, ``coreN_isolate``, ``coreN_safe_state``,
``coreN_quiesce_ack`` and ``coreN_wake``, followed by the channel pairs
``chN_chain_in[k]``, ``chN_chain_out[k]`` for k = 0 to 127, so the channels
follow the core's chain order along the edge. The pins within a span are spread
evenly and snapped to the routing grid (0.42 um on Metal3 and
0.48 um on Metal2). A core's 263 pins are about 4.4 um apart on the west and
east edges and 3.5 um apart on the north edge. Each signal pin is a
0.72 um by 0.2 um rectangle at the die edge.

Signals route on Metal2 to Metal5 inside the block, and the power grid uses
Metal1, Metal5, TopMetal1 and TopMetal2. The abstract blocks all seven layers
over the whole outline, so the SoC routes nothing across the block and reaches
every pin from outside the die edge.

Supply taps
-----------

Each rail has six TopMetal2 taps, three on the west edge and three on the east,
each 26.08 um long from the die edge and 2.2 um wide. They lie on the block's
own TopMetal2 stripes.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tap centres in the current layout (y, um), west and east edges alike
   * - VDD
     - 289.54, 818.74, 1347.94
   * - VSS
     - 251.74, 856.54, 1385.74

The SoC's grid must join all twelve taps. The block has no other supply
connection, and its SRAM supplies (``VDD!``, ``VDDARRAY!``) are joined to VDD
inside it.

Clocks
======

``clk_core`` (120 MHz, or 133 MHz in the faster grade) must be the clock of
the four cores as well. The core
under test shifts and captures on its own clock in the cycles in which
``chN_clock_enable`` is high, and the channel and wrapper ports are timed
against ``clk_core`` at the block boundary. The SoC's clock tree must therefore
deliver the cores' clock balanced to the block's registers, not to its clock
pin. Inside the block of release 2.0, ``clk_core`` reaches its registers 2.15
to 2.65 ns after the pin at the slow corner (mean 2.37 ns) and 0.92 to 1.23 ns
after it at the fast corner. ``clk_fabric`` reaches its registers 0.88 to
0.93 ns after the pin at the slow corner. These are the mean of early and late
arrival from the clock check of the final database (record 019). The timing
models hold these latencies, so the SoC's timer sees them without further
settings. They are the same in both grades, which share the layout.

``clk_fabric`` (100 MHz) is the clock of the packet port. It is asynchronous to
``clk_core``, and the block synchronizes everything that crosses between them.

``timebase_tick`` is a pulse one ``clk_core`` cycle wide, nominally at 1 MHz,
made in the ``clk_core`` domain. Every tick advances the timebase by one, so a
tick that is wider than a cycle counts more than once.

Port budgets
------------

Every output comes straight from a flop and every input goes straight into one,
except ``pkt_out_ready``, ``coreN_quiesce_ack``, which also reaches the
wrapper's request and expiry registers through a few gates, the resets, the
clocks and the test pins. The SoC
must meet the external delays below on its side of each port, counted from the
mean arrival of the clock at the block's registers. The minimum delay is 0 for
every group, so data from the SoC must not change before that clock edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Period (ns)
     - SoC's share, func and capture (ns)
     - SoC's share, shift (ns)
   * - ``chN_chain_in``, ``chN_chain_out``, ``chN_scan_enable``,
       ``chN_clock_enable``
     - clk_core
     - 8.333
     - 4.5
     - 16
   * - ``coreN_quiesce_req``, ``coreN_isolate``, ``coreN_safe_state``,
       ``coreN_quiesce_ack``, ``coreN_wake``
     - clk_core
     - 8.333
     - 3.7
     - 16
   * - ``pkt_*``
     - clk_fabric
     - 10.0
     - 4.5
     - 16
   * - ``timebase_tick``
     - clk_core
     - 8.333
     - 3.0
     - 16
   * - ``test_mode``, ``scan_enable``
     - both
     - 8.333 and 10.0
     - 3.333 and 4.0
     - 16
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - clk_core
     - 8.333
     - 3.333
     - 16
   * - ``scan_in[15]``, ``scan_out[15]``
     - clk_fabric
     - 10.0
     - 4.0
     - 16

Both clocks run at 40 ns in shift mode. The block was closed with every input
driven by an ``sg13g2_buf_4`` and every output loaded with 20 fF, so a weaker
driver or a larger load must be checked against the timing models.
``pkt_out_ready`` drives the load enable of 65 flops through a buffer tree
inside the block. ``scan_enable`` drives the root of its buffer tree near the
middle of the die, about 900 um from the pin, so the pin presents 0.235 pF in
the typical timing model (0.018 pF in release 1.0), and the SoC's driver must
bring it within its transition limit of 2.34 ns.

The resets are asynchronous. Their wires from the port to the block's
synchronizers are bounded at 8.0 ns inside the block, and the SoC has no budget
to meet on them beyond the rules of the next section.

Resets
======

Both resets are active low. They may be asserted asynchronously, and the block
releases each through its own two-flop synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - Inside the block
     - At the ports
   * - ``rst_core_n`` alone
     - The core domain is cleared. Descriptors are disabled, the timebase is 0,
       the registers take their reset values and the log is empty. Memory
       contents stay, at whatever moment the reset is asserted. A running
       test ends at once.
     - ``coreN_quiesce_req`` and every ``chN_*`` output clear at once.
       ``coreN_isolate`` and ``coreN_safe_state`` keep their value.
       ``pkt_in_ready`` falls on a ``clk_fabric`` edge, and a RESET_CORE event
       follows the end of the reset.
   * - ``rst_fabric_n`` alone
     - The fabric side is cleared. The command unit abandons the request in
       progress and drops a partial reply. Tests go on.
     - ``pkt_in_ready`` and ``pkt_out_valid`` fall at once. A RESET_FABRIC
       event follows the end of the reset.
   * - Both together
     - Everything is cleared.
     - Every output clears, ``coreN_isolate`` and ``coreN_safe_state``
       included. A RESET_CORE event follows the end of the reset.

The SoC must follow these rules:

* ``rst_core_n`` must be held low for at least five ``clk_core`` cycles.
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
of it from the RESET_CORE or RESET_FABRIC event and issues them again. The full
behaviour is in the *Pitlochry-IST Interface*, section Resets of one domain.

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
  sees the acknowledge, and only if its request is still high in the cycle
  after the sample. An acknowledge still high from an earlier request counts
  only once it has been sampled low during the new request and then high, and
  an acknowledge that comes after a quiesce timeout isolates nothing.
* Isolation and safe state. ``coreN_isolate`` must close the core's outputs
  into the SoC (bus requests, interrupts and actuator controls) within one
  cycle, because the block's limit from the acknowledge to isolation at the
  core's port is three cycles. ``coreN_safe_state`` drives those outputs to
  their safe values, so that the rest of the SoC sees a core that is idle.
* Wake. ``coreN_wake`` is the core's functional wake request. Raised while
  ``coreN_quiesce_req`` is high, or in the cycle before it rises, it aborts
  the test and starts the release, and the test is retried later. It can stay
  high, but every retry is then aborted in the same way until it falls.

Loading a test
==============

Software drives the block only through request packets on the packet port. A
test needs a header entry, the pattern words, the golden signatures and a
descriptor, and the scheduler then starts it when its release comes. The
formats are in the *Pitlochry-IST Interface*, sections Requests, Registers,
Pattern sets and Descriptors and scheduling.

#. Load the pattern words with PATTERN_LOAD (type 7) at the set's start
   address S. A set of N patterns of chain length L is N(2 + L/2) + 2 words
   long. A set that runs past word 4095 is loaded with two requests, one up to
   4095 and one from 0, because a request never wraps.
#. Write the header entry with HEADER_WRITE (type 5) at the index that the
   descriptors will name as their pattern set.
#. Write the golden signatures with SIGNATURE_WRITE (type 6) from the
   signature base B. A set has one checkpoint after every C windows and always
   one after window N, so it needs N div C signatures, one more if C does not
   divide N, and exactly one if C is 0.
#. Write the descriptor with DESC_WRITE (type 3): core, pattern set and enable,
   then period and relative deadline, then the first release.
#. Set CONTROL[0] with a REG_WRITE to register 1 to let the scheduler start
   tests. The SoC must tick ``timebase_tick`` for releases to come due.

Every request gets one reply, and software should check its status before it
goes on. For example, the full-load set of the testbench has S = 0x1C0, N = 24,
L = 128, full rate, B = 0 and C = 6. It is 1,586 words long, its header entry
is ``00006000800181C0``, and it needs four signatures at entries 0 to 3.

Each test ends with an event. TEST_PASS (code 1) means every checkpoint
matched, and TEST_FAIL (code 2) gives the number of failing checkpoints in
bits 15:8 of the event header. WAKE_ABORT, QUIESCE_TIMEOUT, DEADLINE_MISS and
RELEASE_TIMEOUT report a test that did not run its course.

Reading the failure log
-----------------------

Every failing checkpoint writes one log entry. STATUS[24:16] (register 2)
counts the entries, and STATUS[25] is set when entries were dropped because
the log was full. Read the entries with LOG_READ (type 8) from entry 0, up to
the count. Each entry gives the pattern set (bits 63:56), the descriptor
(55:51), the core (50:49), the index of the failing checkpoint (48:37) and
timebase bits 31:0 just after the checkpoint. Checkpoint k of a set compares with
signature entry (B + k) mod 256, so the index locates the failing windows.
Write CONTROL[1] to empty the log and clear STATUS[25] once it has been read.

Hand-off views
==============

``make handoff`` builds every view from the final routed database into
``build/handoff/``. Each timing view is written in a run of its own, with
only that corner's cell and SRAM libraries loaded. The views are written from
the constraints without the inputs' driving cell, which would otherwise be
counted into every arc.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Contents
   * - ``ist_top.gds``
     - routed layout with the SRAM cells merged and the pin shapes on their
       metal, the GDS that sign-off's DRC and LVS judged
   * - ``ist_top.lef``
     - abstract with the size, the signal pins, the supply taps and
       obstructions over the whole outline on Metal1 to Metal5, TopMetal1 and
       TopMetal2
   * - ``ist_top_slow.lib``, ``ist_top_typ.lib``, ``ist_top_fast.lib``
     - timing models at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - ``ist_top.v``
     - scan-inserted, routed netlist without the fill cells
   * - ``ist_top_chains.txt``
     - chain description, traced through ``ist_top.v``
   * - ``ist_top_slow.spef``, ``ist_top_typ.spef``, ``ist_top_fast.spef``
     - parasitics of each corner
   * - ``ist_top_120_func.sdc``, ``ist_top_120_shift.sdc``,
       ``ist_top_120_capture.sdc``
     - each mode's constraints of the 120 MHz part as read on the final
       layout, with the port budgets resolved against its clock tree
   * - ``ist_top_133_func.sdc``, ``ist_top_133_shift.sdc``,
       ``ist_top_133_capture.sdc``
     - the same for the 133 MHz part, with clk_core at 7.5 ns in func and
       capture and the crossings bounded at 7.0 ns
   * - ``ist_top_spares.txt``
     - the spare cells, one line a cell with its group, instance, kit cell
       and lower left corner in microns

Release 2.2's views come from ``make fill-handoff`` in ``build/fill/handoff/``
with the same names. The GDS is the filled one, the parasitics and timing
models count the fill as grounded metal, and ``ist_top_density.tsv`` (with
``ist_top_density.rst``) adds each layer's global density and lowest and
highest 800 um window at the deck's step and at 100 um. The checks below run
on them too (``fill-check-abstract``, ``fill-check-timing-models``,
``fill-check-chains``, ``fill-check-spef`` and ``fill-check-mode-sdc``), with
the parasitics held to those that the project's timing with fill read.

The abstract, the timing models, the chains of the netlist, the parasitics, the
mode constraints and the spare list each have a check, and each check has a test that shows it failing on a
planted fault. ``make check-views`` runs the
checks and ``make test-check-views`` the tests.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Target
     - Compares
     - Planted fault of its test
   * - ``check-abstract``
     - the LEF's size, pins and taps with the final DEF, each signal pin's
       edge, layer and order with the pin map above, the taps' layer and
       edges, and the obstruction layers with those the layout uses
     - ``ch1_chain_in[5]`` and ``ch1_chain_out[5]`` swapped, one VDD tap on
       TopMetal1, the Metal4 obstruction removed
   * - ``check-timing-models``
     - each corner's model with flat timing of the final layout, as described
       below
     - the late clock-to-output arc of ``ch1_chain_in[0]`` 0.2 ns slower in
       the slow model
   * - ``check-chains``
     - the chains traced through the hand-off netlist
     - a small netlist of three chains, one of them cut and one flop on an
       inverted scan enable
   * - ``check-spef``
     - each corner's SPEF with sign-off's SPEF of that corner
     - the capacitance of ``scan_out[0]`` half as large again
   * - ``check-mode-sdc``
     - each mode's constraints of each grade, read on the hand-off netlist
       and slow SPEF: clock periods, crossing bound, uncertainties, derates,
       case values, 26 port budgets and an empty ``check_setup``
     - the 133 MHz func file given 8.333 ns, and 4.2 ns on ``core2_wake`` in
       the 120 MHz capture file
   * - ``check-spares``
     - the spare list with the final DEF (cell, kit cell and place), every
       group complete, no spare flop on a chain, each flop on its group's gate
     - ``spare_07_nand2`` moved one site, ``spare_21_flop1`` left out

Timing models
-------------

A model holds setup and hold checks for every input against its clock and
clock-to-output delays for every output, with the clock tree inside. The
constraints of the functional mode are read with ``scan_enable`` left free, so
that the scan paths are in the model as well and one model serves all three
modes. ``test_mode`` is static and has no arc. The checks of the inputs
already hold the block's 5% early and late derates. The clock-to-output delays
do not, and the SoC's timer derates them like those of any cell. The fast
corner uses the SRAMs' 1.32 V, -55 C view, the only fast view the kit has.

``make check-timing-models`` reads each model back into the timer and compares
it with flat timing of the final layout at the same corner, on that corner's
cells, SRAM views and SPEF. Both sides get the same constraints (the two
clocks at their ports, 0.1 ns of slew at every input, 20 fF on every output,
zero port delays and the 5% derates). For every input of a list that covers
each interface the check compares the worst setup and hold slack, and for
every output the worst slack against a zero output delay. The list holds
``pkt_in_data[0]``, ``pkt_in_data[63]``, ``pkt_in_last``, ``pkt_in_valid``,
``pkt_out_ready``, ``pkt_in_ready``, ``pkt_out_data[0]``, ``pkt_out_data[63]``,
``pkt_out_last`` and ``pkt_out_valid``, for each core ``chN_chain_out[0]``,
``chN_chain_out[127]``, ``chN_chain_in[0]``, ``chN_chain_in[127]``, the scan
and clock enables and the five wrapper signals, and ``timebase_tick``,
``scan_in[0]``, ``scan_in[14]``, ``scan_in[15]``, ``scan_out[0]``,
``scan_out[14]``, ``scan_out[15]`` and ``scan_enable`` on both clocks. The
model may give up to 10 ps more slack than flat timing and up to 50 ps less.
The second bound is the looser one because a pessimistic model costs the SoC
some margin but hides no miss, while an optimistic one would.

Parasitics
----------

Sign-off extracts the final layout with the kit's ``IHP_rcx_patterns.rules``,
which describe the nominal process only. It takes max RC at the slow corner as
that extraction with every capacitance times 1.12, and min RC at the fast
corner as every capacitance times 0.88, and leaves resistance as extracted.
The hand-off SPEFs are made the same way.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - RC
   * - ``ist_top_slow.spef``
     - slow_1p08V_125C
     - nominal extraction, capacitance times 1.12, resistance unscaled
   * - ``ist_top_typ.spef``
     - typ_1p20V_25C
     - nominal extraction
   * - ``ist_top_fast.spef``
     - fast_1p32V_m40C
     - nominal extraction, capacitance times 0.88, resistance unscaled

The extraction runs in OpenROAD's extractor from the final DEF, with the via
resistances of the technology LEF, as sign-off's does, and writes every value
in picofarads and ohms (``*C_UNIT 1 PF``). Sign-off's own files state the
factor in ``*C_UNIT`` instead. ``make check-spef`` compares the hand-off SPEF
of each corner net by net with sign-off's SPEF of the last run, and fails where
any net's total capacitance or resistance differs by more than one part in
10,000.

Chain description
-----------------

``ist_top_chains.txt`` is traced through the hand-off netlist from each
``scan_in`` port, through buffers, inverters and delay cells, to the scan data
input of the first flop, from each flop's output to the next scan data input,
and from the last flop to its ``scan_out`` port. The trace also follows each
flop's clock back to its port, through the clock tree and clock gates, and its
scan enable back to ``scan_enable``. It fails if a chain is broken, forks,
ends on another chain's port or mixes clocks, if a flop takes an inverted or
foreign scan enable, if a scan flop is on no chain, or if there are not 16
chains, and it then writes no description.

The file is plain text. Lines starting with ``#`` are comments. The head gives
the chain count and the settings of the two test pins in each test mode. They
are read from the mode constraints, except ``scan_enable`` in shift, which the
shift constraints leave free so that its tree is timed and which is 1 while
the tester shifts.

::

    chains 16
    shift scan_enable=1 test_mode=1
    capture scan_enable=0 test_mode=1

Each chain follows as a block.

::

    chain 0
    scan_in scan_in[0]
    scan_out scan_out[0]
    clock clk_core
    length 610
    scan_out_inverted 0
    # position inverted flop
    1 0 u_channel3.u_xmask.mask[4]$_DFFE_PP_
    2 0 u_channel3.u_xmask.next_mask[4]$_DFFE_PP_
    ...
    end

Position 1 is the flop whose scan data comes from ``scan_in``, and the last
position drives ``scan_out``. After ``length`` shifts the bit shifted in first
sits in the last flop. ``inverted`` is 1 where an odd number of inverters lies
between ``scan_in`` and the flop, so that the flop holds the complement of the
bit shifted in, and ``scan_out_inverted`` says the same of the scan output.
Flop names are instance names of ``ist_top.v`` without Verilog escapes.

In release 2.0 the trace finds 16 complete chains: chains 1, 3, 5, 7, 9, 11,
13 and 14 hold 612 flops and the other seven clk_core chains 611, and chain 15
holds 703 flops on ``clk_fabric``. No chain inverts, and the 84 spare flops are on
no chain.

Test mode
=========

``test_mode`` = 1 selects the block's own scan test. In that mode each domain
takes its reset straight from its port, past the synchronizer, so shifting a
chain never resets a domain. The tester must therefore hold ``rst_core_n`` and
``rst_fabric_n`` high while it shifts. ``scan_enable`` is also the test enable
of every clock gate, so every register is clocked while it is high.

While the block's own scan test runs, all of its outputs toggle with scan data,
including ``coreN_isolate``, ``coreN_safe_state`` and ``chN_clock_enable``. The
SoC must keep the cores out of mission mode, for example in reset, for the
whole scan test, and reset the block with both resets afterwards.

IR drop
=======

Static drop within the block must stay within 2% per rail at 1.25 times
full-load power, measured from its TopMetal2 taps, which is 1.6% at full-load
power. Drops in a hierarchy add, so this 2% is the block's share only. The
drop of the SoC's grid up to the taps comes on top of it and must fit in the
SoC's own share of its supply limit.

Sign-off of release 2.0 (run 020) measured 0.55% (6.6 mV) at full load for
the 120 MHz part, where the block draws 38.9 mW at the typical corner, and
0.59% (7.1 mV) for the 133 MHz part at 41.1 mW (the SRAM part rests on the
macros' Liberty power and is an estimate). That is about 34 mA per rail at
1.2 V for the faster part, or 43 mA at 1.25 times full load, about 7 mA for
each of the six taps of a rail.

Power and enables
=================

The figures come from the project's power check of the final layout of release
2.0 (record 019, whose final DEF the release run rebuilt byte for byte): the
testbench's ``idle``, ``quarter_rate`` and ``full_load`` windows simulated on
the final netlist at each grade's clk_core period, with the activity of every
pin, the typical corner (1.20 V, 25 C) and the hand-off's typical SPEF, which
equals sign-off's. The clock tree column holds the tree's buffers and the clock
gates. Macro power comes from the SRAM models and is an estimate. The ratio is
that of the standard cells alone, which the specification limits to 15% in idle
and 40% at quarter rate. The enables are the SRAM macros' enabled clock edges in
the window, and the bank reads the most pattern banks read at one clock edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Total (mW)
     - Clock tree (mW)
     - Registers (mW)
     - Combinational (mW)
     - Macros, estimate (mW)
     - Ratio to full load
     - SRAM enables
     - Bank reads per cycle
   * - ``idle``, 120 MHz
     - 3.74
     - 2.46
     - 1.27
     - 0.01
     - 0.00
     - 11.6%
     - 0
     - 0
   * - ``quarter_rate``, 120 MHz
     - 11.86
     - 6.33
     - 4.35
     - 1.17
     - 0.01
     - 36.7%
     - 1,578
     - 1
   * - ``full_load``, 120 MHz
     - 39.00
     - 9.85
     - 13.71
     - 8.77
     - 6.67
     - 100%
     - 4,207
     - 1
   * - ``idle``, 133 MHz
     - 4.03
     - 2.69
     - 1.32
     - 0.01
     - 0.00
     - 11.6%
     - 0
     - 0
   * - ``quarter_rate``, 133 MHz
     - 13.05
     - 7.00
     - 4.74
     - 1.30
     - 0.01
     - 37.5%
     - 1,578
     - 1
   * - ``full_load``, 133 MHz
     - 41.30
     - 10.81
     - 14.65
     - 9.29
     - 6.55
     - 100%
     - 3,946
     - 1

Sign-off's own power check gives 38.85 mW and 41.14 mW for the full-load
windows. It takes its activity from a run of the RTL bench, which explains the
0.15 mW between the two. Counting the macros' reads and writes times their
Liberty energies instead gives 11.9 mW of SRAM power at full load at 120 MHz,
against the 6.7 mW of the power report, so the SRAM share is uncertain by about
that much. In idle most of the power is the free-running root of the clk_core
and clk_fabric trees (2.02 mW at 120 MHz) and the packet port's fabric-side
registers (1.04 mW). The spare groups stand still in idle (0.03 mW).

Release 1.2 drew 32.05 mW of standard-cell power at full load, 3.55 mW in idle
(11.1%) and 11.16 mW at quarter rate (34.8%), run 017, against 32.33 mW,
3.74 mW and 11.86 mW of release 2.0 at 120 MHz. The split of the difference by
cause was not measured.

Changes in release 3.2
======================

Release 3.2 is a new layout with isolation held through the first edges of a
core-domain reset, so every view is new. For the SoC:

* The GDS, the abstract, the netlist, the chain description, the spare list,
  the timing models, the parasitics and the mode constraints are new. Scan
  patterns must be generated again from the new chain description. The
  outline, pins, pin order, supply taps, macro placement and grid do not
  change.
* A core-domain reset asserted at any moment leaves ``coreN_isolate`` and
  ``coreN_safe_state`` as they were until the reset has ended, as the
  *Pitlochry-IST Interface* says (section Core-domain reset alone). In release
  3.1 a reset in the cycle after the counting acknowledge raised them for a
  request that had already fallen, and one in the cycle after the acknowledge
  was first sampled low in a release dropped them at the reset's first edge.
  The core under test after a core-domain reset is therefore the one whose
  ``coreN_isolate`` is still high, in every case.
* The densities that the block presents are in ``ist_top_density.tsv``
  (record 030): Activ 37.16%, GatPoly 19.78%, Metal1 to Metal5 39.24%,
  35.80%, 36.50%, 38.94% and 36.42%, TopMetal1 36.51% and TopMetal2 33.13%,
  and no 800 um window at a 100 um step under 32.57% (TopMetal2).
* With the fill as grounded metal, the fill's hold bound is +0.043 ns at the
  fast corner at both grades, and setup is +0.103 ns at 133 MHz and
  +0.936 ns at 120 MHz (record 030).

Changes in release 3.1
======================

Release 3.1 is a new layout of the same RTL with the core-domain reset mended,
so every view is new. For the SoC:

* The GDS, the abstract, the netlist, the chain description, the spare list,
  the timing models, the parasitics and the mode constraints are new. Scan
  patterns must be generated again from the new chain description. The
  outline, pins, pin order, supply taps, macro placement and grid do not
  change.
* A core-domain reset asserted at any moment leaves every stored pattern set,
  header and golden signature as it was. In release 3.0 a reset asserted at
  the edge of a PATTERN_LOAD, HEADER_WRITE or SIGNATURE_WRITE word could write
  a mixed row or entry into another stored word, so data loaded into a
  release 3.0 block under core-domain resets should be loaded again.
* ``coreN_quiesce_req`` and every ``chN_*`` output still clear at once. The
  rest of the core domain takes the reset at the first or second clk_core edge
  after ``rst_core_n`` falls and leaves it at the third edge after it rises,
  one cycle later than in release 3.0. ``pkt_in_ready`` can take two to five
  ingress words after a core-domain reset is asserted, against two or three.
* The densities that the block presents are in ``ist_top_density.tsv``
  (record 029): Activ 37.24%, GatPoly 19.73%, Metal1 to Metal5 39.30%,
  35.57%, 36.58%, 38.82% and 35.33%, TopMetal1 36.51% and TopMetal2 33.13%,
  and no 800 um window at a 100 um step under 32.56% (Metal5).
* With the fill as grounded metal, the fill's hold bound is -0.002 ns on one
  scan enable in the shift mode at the fast corner (record 029). The
  grounded-fill figure is +0.059 ns there.

Changes in release 3.0
======================

Release 3.0 is a new layout from the repaired RTL, so every view is new. For
the SoC:

* The GDS, the abstract, the netlist, the chain description, the spare list,
  the timing models, the parasitics and the mode constraints are new. Scan
  patterns must be generated again from the new chain description. The
  outline, pins, pin order, supply taps, macro placement and grid do not
  change.
* The fill is release 2.2's method on the new database. The densities that
  the block presents are in ``ist_top_density.tsv`` (record 028):

  .. list-table::
     :header-rows: 1

     * - Layer
       - Global
       - Lowest and highest 800 um window (100 um step)
     * - Activ
       - 37.17%
       - 35.61 to 38.70%
     * - GatPoly
       - 19.81%
       - 18.55 to 21.04%
     * - Metal1
       - 39.27%
       - 38.61 to 40.96%
     * - Metal2
       - 35.76%
       - 34.48 to 39.72%
     * - Metal3
       - 36.40%
       - 34.88 to 41.75%
     * - Metal4
       - 38.28%
       - 36.28 to 47.72%
     * - Metal5
       - 37.57%
       - 34.30 to 46.37%
     * - TopMetal1
       - 36.51%
       - 35.72 to 36.92%
     * - TopMetal2
       - 33.13%
       - 32.57 to 33.91%

* ``coreN_quiesce_ack`` reaches the wrapper's request and expiry registers
  through a few gates as well as its port register, so that an acknowledge
  sampled in the last cycle of a quiesce timeout wins. Its input budget stays
  3.7 ns.
* ``scan_enable`` is timed in the shift mode against its 16 ns input delay,
  and the shift mode constraints leave it free.
* Software and the cores see the repaired behaviour of the *Pitlochry-IST
  Interface*: one DEADLINE_MISS for one absolute deadline, both handshake
  timeouts counted at the port, an acknowledge that counts for a request only
  after a low sample in it, the ACK of a DESC_WRITE after the write has
  landed (up to three cycles later than before), the REG_WRITE reply of
  TIMEBASE one cycle later, a test on a header with N = 0 that ends with
  TEST_PASS, and SRAM pins that move only at clk_core edges under a
  core-domain reset. ``rst_core_n`` must be held low for at least
  five clk_core cycles.

Changes in release 2.2
======================

Release 2.2 adds fill to release 2.1's GDS and changes nothing else: the
database, netlist, cells, wiring, pins, pin order, outline, supply taps and
grid are release 2.1's, which sign-off's frozen table and the layer comparison
of the two GDS files show (record 023). For the SoC:

* The block is filled. Floating fill lies on the kit's filler datatypes of
  Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, in the top cell
  ``ist_top``. Activ and GatPoly fill lie only in the macro halos and outside
  the rows. Metal1 to Metal4 carry no fill over the SRAMs. A strip of 2 um
  along the outline holds no fill on any layer, so the SoC's own shapes can
  abut the block.
* The block carries the kit's fill keep-out markers: NoMetFiller (160/0) over
  the whole outline, and Activ and GatPoly no-fill (1/23 and 5/23) in 30
  tiles of at most 400 x 400 um with 1 um between them. The SoC's fill
  generator must honour them and leave the block as signed off. Outside the
  outline the SoC fills as it likes.
* The densities that the block presents are in ``ist_top_density.tsv``. Every
  800 um window of every layer meets the kit's bounds at the deck's own step,
  and at a 100 um step every window but GatPoly's, which has no window rule,
  holds at least 27%, so that a window of the SoC that falls between two steps
  keeps the kit's 25%. Every global figure meets the kit's rule. The table
  gives the block as delivered (record 026).

  .. list-table::
     :header-rows: 1

     * - Layer
       - Global
       - Lowest and highest 800 um window (100 um step)
     * - Activ
       - 37.15%
       - 36.19 to 38.41%
     * - GatPoly
       - 19.78%
       - 18.59 to 20.40%
     * - Metal1
       - 39.18%
       - 38.68 to 41.09%
     * - Metal2
       - 35.64%
       - 34.06 to 39.55%
     * - Metal3
       - 36.64%
       - 34.88 to 41.31%
     * - Metal4
       - 38.92%
       - 37.00 to 47.70%
     * - Metal5
       - 37.44%
       - 34.59 to 44.96%
     * - TopMetal1
       - 36.51%
       - 35.72 to 36.92%
     * - TopMetal2
       - 33.13%
       - 32.57 to 33.91%

* Sign-off's extraction does not count fill, so the views count it
  themselves. The parasitics ``ist_top_*.spef`` and the timing models
  ``ist_top_*.lib`` of release 2.2 treat every metal fill shape as grounded
  metal, which gives each net the largest capacitance that the floating fill
  can add (4.62% more wire capacitance in all). Setup timed on them is a bound
  from above. For hold, record 026 gives a bound that the fill cannot make
  worse, +0.006 ns at the fast corner at both grades, beside +0.052 ns
  without fill.
* The abstract ``ist_top.lef``, the netlist ``ist_top.v`` and the chain
  description equal release 2.1's. The mode constraints are read again on the
  filled parasitics and keep release 2.1's clocks, budgets and case values.

Changes in release 2.1
======================

Release 2.1 changes the masks of Metal1 to Metal5 and Via1 to Via4 of release
2.0 and no other. For the SoC:

* ID[15:8] reads 3, and STATUS[59:56] holds a sticky bit per core that a wake
  abort or a quiesce timeout of that core sets. CONTROL[3] clears it with the
  outcome flags. Software that reads only version 2's fields sees no change.
* Ports, pins, pin order, outline, supply taps, macro placement and the grid
  layers TopMetal1, TopMetal2, TopVia1 and TopVia2 are release 2.0's, which
  the layer comparison of the two GDS files shows (record 021). The abstract
  ``ist_top.lef`` has release 2.0's pins, and its antenna areas follow the
  wires again.
* New views replace release 2.0's: the GDS, the timing models of each corner,
  the parasitics of each corner, the scan-inserted netlist and the mode
  constraints of each grade. The timing models differ from release 2.0's only
  where the change's wires run near a port path.
* Scan: the four new flops join chain 8, which grows from 611 to 615 flops, so
  the chain description changes and patterns must be generated again from it.
  A shift still takes 703 cycles.
* The spare list marks the 38 spare cells that the change uses. The other 592
  stay free for later metal-only changes.

Changes in release 2.0
======================

Release 2.0 is a new layout of version 2 from its RTL, built at the 133 MHz
grade's 7.5 ns and signed off as both parts. For the SoC:

* Ports, pins, pin order, outline, supply taps and macro placement are release
  1.1's, and the abstract ``ist_top.lef`` differs from release 1.1's only in
  the pins' antenna areas, which follow the new wires. The
  external port delays are the same in both grades, so the cores and the
  fabric see the same budgets. The 133 MHz part leaves the block 0.833 ns less
  of each clk_core cycle inside.
* The SoC reads the mode constraints of its grade, ``ist_top_120_*.sdc`` or
  ``ist_top_133_*.sdc``. The timing models, netlist, parasitics and GDS serve
  both grades.
* Scan: the chains are stitched anew, chains 0 to 14 on clk_core with 611 or
  612 flops and chain 15 with 703 on clk_fabric, so a shift still takes 703
  cycles. Patterns made for release 1.1 or 1.2 do not fit, and the block's own
  patterns must be generated again from the release 2.0 chain description.
* The layout carries 42 groups of spare cells for metal-only changes
  (*Pitlochry-IST Specification*, section Spare cells), listed in
  ``ist_top_spares.txt``. They draw no power while their units stand still.
* Software sees no change from release 1.2.

Open items
==========

* The hold bound with fill is +0.022 ns at the fast corner at both grades. It
  takes the fill's largest capacitance on the capture clock and none on the
  data and launch clock, so the hold slack with the floating fill is at least
  this. With grounded fill on every net the figure is +0.069 ns, and with no
  fill +0.078 ns (record 028).
* Setup at the slow corner with the fill as grounded metal is +0.096 ns for
  the 133 MHz part, just under the aim of +0.10 ns, and +0.929 ns for the
  120 MHz part. Without fill, sign-off reads +0.212 ns and +1.045 ns.
* Global routing ends 212 tracks over its adjusted capacity, on gcell edges
  that all still have free tracks. Detailed routing clears it with no
  violation.
* clk_core's registers spread over 0.520 ns at the slow corner and 0.324 ns at
  the fast corner, which the port budgets already count from the mean
  arrival. Root branches spread over more than the aim of 0.35 ns at the slow
  corner, as in release 2.0 (record 019).
* The header macro's clock pin has 158.9 ps of slew at the typical corner
  with fill, over the 150 ps that sign-off asks of the registers' clock pins,
  which have 115.4 ps.
* The kit's extra DRC rule decks are left out of sign-off, as at a release of
  over 10,000 cells. ``make drc-extra`` runs the kit's decks, the extra rules
  included, in the background under a time limit of five hours
  (``DRC_EXTRA_TIMEOUT``), and records in ``build/drc_extra/summary.txt``
  which decks finished and what each found. A deck that the time limit stops
  counts as not finished. On the free-area fill of record 026, 38 of the 39
  decks finished and found only off-grid markers, the 9,728 SRAM pin boxes
  below and fill vertices that commit a4f2680 puts back on the grid; the run
  on the fixed fill had not finished when record 027 was written. Record 020 gives what the run on the release
  2.0 GDS found. Records 016 and 017 give the runs on the release 1.1 and release 1.2
  GDS, the same on both: besides the missing metal fill (38 density and fill
  markers), 9,728 Metal1 pin boxes off the 5 nm grid, all inside the kit's SRAM
  macros, whose own views hold them so.
