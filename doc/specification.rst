===========================
Pitlochry-IST Specification
===========================

The design
==========

Pitlochry-IST is the in-system structural test controller of the zonal SoC.
The SoC has four real-time cores, and every core must be tested within its
fault-tolerant time interval. When software has moved the tasks off one core,
the controller quiesces and isolates that core, streams compressed scan
patterns into its 128 scan channels, compacts the responses into a MISR and
compares the MISR with a golden signature. Test descriptors decide which core
is tested when, earliest deadline first.

The block is built in IHP SG13G2. It runs at 120 MHz on ``clk_core``, and its
packet port runs on a 100 MHz fabric clock that is asynchronous to it. It is
placed flat as one level, top module ``ist_top``, with twelve SRAM macros and
about 31,000 instances planned. Software reaches it only through the packet
port. Configuration, descriptors, pattern sets and golden signatures are loaded
by packets, and the block answers every request and reports every test as an
event. What is seen at the ports and registers is specified bit for bit in the
*Pitlochry-IST Interface*. This document describes how the block is built and
derives its sizes and margins.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module (instance)
     - Contents
   * - Packet port
     - ``ist_packet_port`` (``u_packet_port``)
     - Ingress and egress asynchronous FIFOs of 8 entries of 65 bits (data and
       last), Gray pointers, port registers, the fabric-side in-packet bit and
       the reset handshake of each side
   * - Command
     - ``ist_command`` (``u_command``)
     - Packet decoder, reply builder, configuration and status registers, the
       event queue, and the write and read paths into the banks, headers,
       signatures, descriptors and failure log
   * - Scheduler
     - ``ist_scheduler`` (``u_scheduler``)
     - 48-bit timebase, descriptor table, EDF selection tree, test sequencer,
       header macro ``u_header``
   * - Pattern fetch
     - ``ist_pattern_fetch`` (``u_fetch``)
     - Banks ``u_bank0`` to ``u_bank7``, load and stream arbitration, bank
       address generator, 8 x 64 prefetch FIFO, rate divider and window
       sequencing, the stream bus to the channel units
   * - Channel unit (four)
     - ``ist_channel_unit`` (``u_channel0`` to ``u_channel3``)
     - ``ist_decompressor``, ``ist_xmask``, ``ist_compactor`` (spatial
       compactor and MISR) and ``ist_wrapper_control``
   * - Checker
     - ``ist_checker`` (``u_checker``)
     - Signature macro ``u_signature``, log macros ``u_log_low`` and
       ``u_log_high``, checkpoint compare and log writer
   * - Wrappers
     - ``ist_sram_512x64``, ``ist_sram_256x64``, ``ist_sram_256x32``,
       ``ist_clock_gate``, ``ist_sync``, ``ist_reset_sync``
     - The only modules that instantiate kit cells or macros

The twelve memories are single-port kit macros. The banks are
RM_IHPSG13_1P_512x64_c2_bm_bist, the header and signature memories are
RM_IHPSG13_1P_256x64_c2_bm_bist, and the two RM_IHPSG13_1P_256x32_c2_bm_bist
macros are written together as one 256 x 64 failure log. In every wrapper
A_DLY is tied high, the BIST port is tied off and the byte mask is all ones.

Stream path
===========

The eight banks form one pattern space of 4,096 words, with the bank given by
address bits 11 to 9. A pattern set is a header entry in ``u_header`` and a
run of words in the pattern space. For each pattern the set holds two mask
words and then the stimulus words, one for every two shifts, and two more mask
words close the set. The header format and the exact layout are in the
*Pitlochry-IST Interface*, section Pattern sets.

The fetch unit reads at most one bank word per cycle. Each macro clock goes
through its own clock gate, which passes the access edge and the edge after
it, with A_MEN, A_REN and A_WEN low on the second. DOUT is valid only about
6.5 ns after the access edge (see the SRAM read budget below), so it goes
straight into a 64-bit capture register in the wrapper, on the same gated clock
as the macro, and is taken on that second edge. In the next cycle the 2:1
select between the two banks of a pair and the 4:1 select at the spine feed
the prefetch FIFO. A write edge also clocks the capture register. This is
harmless because the select reads a capture register only in the cycle after
a read.

Addresses run straight across bank boundaries. Because every bank has its own
capture register, a boundary costs no cycle. The prefetch FIFO feeds a
broadcast bus (32-bit stimulus slice, 64-bit mask word and control), which is
registered at the fetch output and again at the input of each channel unit.
Only the unit of the core under test has its clock enabled.

Pattern loads arrive from the command unit one word at a time. A load into a
bank that the stream does not read in that cycle is written at once. A load
into the bank that the stream reads waits for a cycle in which that bank is
free. Loads into other banks therefore run beside a stream at full speed.

Channel unit
============

Stimulus side
-------------

The decompressor is a 64-bit ring generator with 32 injectors, followed by a
phase shifter to the 128 channels. The ring generator updates in one cycle,
and its feedback loop is never pipelined. The phase shifter output is
registered, and that register drives ``chN_chain_in``. The stimulus side
(slice register, ring generator and phase shifter register) is clocked only
for shift pulses.

Response side
-------------

``chN_chain_out`` is registered at the port. The response of a shift pulse is
the value that the core shows during the pulse cycle, so the port register
takes it at the edge that ends that pulse, which is also the edge at which the
core shifts. The sample therefore does not depend on the shift rate, and one
set of golden signatures serves full, half and quarter rate. The registered
response is ANDed with the window's 128-bit X-mask, reduced by the spatial
compactor to 64 bits and clocked into the 64-bit MISR. The mask is double
buffered, so the mask of the next window loads while the current one is in
use. Capture pulses clock nothing in the unit but the port registers.

At each checkpoint the unit keeps a copy of its MISR and returns it to the
checker on a registered 64-bit bus, with a valid and a last flag. The golden
signatures stay in ``u_signature`` beside the checker.

Wrapper control
---------------

The wrapper control registers ``coreN_quiesce_ack`` and ``coreN_wake`` at the
port. The isolation register is set on the edge after the acknowledge is first
sampled, so isolation reaches the port two cycles after the acknowledge, within
the limit of three. Release is the second half of a four-phase handshake. We
drop scan enable, then the quiesce request, and hold isolation and safe state
until the core drops its acknowledge. The SoC drops it only after it has reset
the core, so the core's test state never reaches the SoC.

The wrapper registers are clocked every cycle from the quiesce request until
the acknowledge has dropped, also while the rest of the unit is gated and after
a core-domain reset. The isolation and safe-state registers are cleared only by
a reset of both domains together. A core-domain reset alone leaves them set
until the acknowledge is sampled low.

Scheduler
=========

Each descriptor holds its core, pattern set, enable, period, relative deadline,
next release and absolute deadline. Release and deadline are absolute timebase
values, so nothing counts down in idle. The timebase advances only in cycles
with a registered ``timebase_tick``. Times are compared modulo 2^48 by the sign
of their 48-bit difference, which is exact while every live value lies within
2^33 ticks of the timebase, so the timebase may wrap.

After every tick, descriptor write, release or deadline update and test end,
each descriptor compares its release and its deadline with the timebase, and a
tournament tree picks the pending descriptor with the earliest absolute
deadline, with ties going to the lower index. The tree is pipelined two levels
per stage. The running descriptor and the descriptors of a blocked core take no
part. Every change restarts the tree, and a test starts only from a winner that
was computed after the last change.

When no test runs, the sequencer takes the winner through these steps: header
read, quiesce request, isolation, stream, checkpoints, release and end event.
The test outcomes (pass, fail, quiesce timeout, wake abort, deadline miss while
waiting or while running, release timeout) and the descriptor updates that
follow each of them are rules of the interface, given in the
*Pitlochry-IST Interface*, sections Descriptors and scheduling and Core
handshake. A release timeout frees the sequencer and marks the core blocked,
so one core that never drops its acknowledge cannot stop the testing of the
other three.

Packet port and command
=======================

Packets are a header word and payload words, framed by ``pkt_in_last`` and
``pkt_out_last``. The ingress and egress FIFOs are the only data crossings
between the two clocks. Their Gray pointers pass through two-flop
synchronizers (``ist_sync``). ``pkt_in_ready`` is registered and falls while two
ingress entries are still free. ``pkt_out_ready`` is the load enable of the
egress output register, so a word can follow a transfer on the next edge and a
reply streams at one word per fabric cycle. It is the one input that does not
go straight into a flop.

The fabric side keeps an in-packet bit that a core-domain reset does not clear.
After a core-domain reset it drops the rest of a packet that the reset cut, so
the decoder always restarts on a header. The core side learns of a fabric reset
through a synchronizer, and the decoder then abandons a partial request.

The command unit decodes requests in the core domain, runs them against the
registers, descriptors, banks, headers, signatures and log, and builds one
reply for each request, in order. Test events wait in a four-entry queue and
are sent between packets. Pattern loads run at up to one word per cycle when
the fetch unit accepts them.

Clocks, resets and modes
========================

``clk_core`` clocks everything but the fabric side of the two FIFOs. The only
crossings are the two FIFOs and the resets.

Each domain has an active-low reset (``rst_core_n``, ``rst_fabric_n``) that is
asserted asynchronously and released through ``ist_reset_sync``. In test mode
the synchronizer's output is replaced by the port's reset through a mux after
the synchronizer, so shifting a chain never resets a domain. What a reset of one
domain alone does, and what the other domain sees, is specified in the
*Pitlochry-IST Interface*, section Resets of one domain.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core
     - clk_fabric
     - Case analysis
   * - func
     - 8.333 ns
     - 10.0 ns
     - test_mode 0, scan_enable 0
   * - shift
     - 40 ns
     - 40 ns
     - test_mode 1, scan_enable 1
   * - capture
     - 8.333 ns
     - 10.0 ns
     - test_mode 1, scan_enable 0

Every mode is timed with 250 ps setup and 50 ps hold uncertainty and with 5%
early and late derates. Setup is checked at slow_1p08V_125C, and hold at both
slow_1p08V_125C and fast_1p32V_m40C. The SRAMs' fast view is characterised at
1.32 V and -55 C and stands in for the fast corner.

Scan and clock gating
=====================

Scan uses the kit's scan flops (``sg13g2_sdfrbp``). They are swapped in by a
script after the floorplan and stitched by location after the first global
placement into 16 chains, 15 on ``clk_core`` and chain 15 on ``clk_fabric``,
balanced within each domain. No chain ends on the first stage of a
synchronizer. The chain description is a hand-off view.

Clock gates are ``sg13g2_slgcp_1`` cells wrapped in ``ist_clock_gate``, with the
test enable on ``scan_enable``. Root gates sit on each channel unit, each macro,
the fetch unit, the checker, the command unit, the scheduler's sequencer, the
packet-port data registers and the FIFO storage. Gates inside the units cover
writes, shift cycles and timebase ticks. A root gate's clock arrives early, so
its enable comes from a flop placed beside it and computed one cycle ahead.

At least 90% of the flops must be behind a gate, but the idle power target is
the binding one (see the idle power budget).

Floorplan and clocking
======================

Macros
------

The macros block Metal1 to Metal4, so no signal crosses them on those layers,
and Metal5 over them is shared with the power grid. Every macro has its signal
pins on one long edge, so each is turned to face the logic it serves.

The banks stand in two columns of two facing pairs each. In a pair the upper
macro is placed R0 and the lower one MX, so their pin edges face each other
across a 60 um channel. That channel holds the capture and write registers, the
pair select and the hold delay cells for the SRAM inputs (the kit's fast view
asks for about 0.4 ns of hold on A_DIN). A vertical spine between the columns
carries the spine select, the prefetch FIFO and all north-south traffic. The
header and signature macros close the columns at the south, facing the
scheduler and checker, and the two log macros close them at the north, facing
the command unit. Every macro has a 10 um halo.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
     - Pins face
   * - ``u_bank0`` to ``u_bank7``
     - two columns of two pairs
     - upper R0, lower MX
     - the pair channel
   * - ``u_header``, ``u_signature``
     - south end of the columns
     - R0
     - south
   * - ``u_log_low``, ``u_log_high``
     - north end of the columns
     - MX
     - north

Strips and pins
---------------

Each channel unit lies in a strip along its own core's edge. The packet port
and the command unit share the north strip with core 1's unit, and the
scheduler and checker share the south strip with core 3's unit. The scheduler
holds the descriptor table, the largest group of standard cells, so the south
strip is the deepest.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - West
     - core 0 channels and wrapper
     - 263
   * - North
     - core 1 channels and wrapper, ``pkt_*``, ``clk_fabric``, ``rst_fabric_n``
     - 399
   * - East
     - core 2 channels and wrapper
     - 263
   * - South
     - core 3 channels and wrapper, ``timebase_tick``, ``clk_core``,
       ``rst_core_n``, ``test_mode``, ``scan_enable``, ``scan_in``, ``scan_out``
     - 300

A core's 263 pins are 128 scan-in and 128 scan-out channels, the scan and clock
enables, and five wrapper signals. Channel pins follow the core's chain order
along the edge, with ``chN_chain_in[k]`` beside ``chN_chain_out[k]``. On the
busiest edge (north, about 1,990 um) the pins are about 5 um apart, more than
ten Metal2 or Metal3 tracks.

Clocking
--------

``clk_core`` enters at the south and ``clk_fabric`` at the north. Each tree
runs from its port to the root gates and from them to their leaves. Every macro
clock and its capture register share one gated leaf in the pair channel, which
keeps their skew small for the SRAM read path. No divided clock crosses the
boundary. The core under test shifts on its own clock in the cycles in which
``chN_clock_enable`` is high, so throttling is only a change in the enable
pattern. The latency of the port registers is bounded by the port budgets
below.

Power grid
==========

The grid has Metal1 rails, Metal5 stripes over the macros crossing their Metal4
supply pins (VDD!, VDDARRAY! and VSS!), and TopMetal1 vertical and TopMetal2
horizontal stripes over the whole core. The block's supply pins are six
TopMetal2 taps per rail, three on the west edge and three on the east. A
TopMetal1 strap along each of those edges joins the taps to every TopMetal2
stripe. Signals route on Metal1 to Metal5 only.

Budgets
=======

Figures in this section that rest on the SRAM models, or on counts made before
synthesis, are estimates. The first synthesis replaces the cell area, and the
outline is fixed from it at RTL freeze.

Macro area and outline
----------------------

The macro sizes are read from the kit's LEF views. A 10 um halo adds
20(w + h) + 400 um² to a macro of w by h um.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Area (mm²)
     - Halo (mm²)
   * - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 8
     - 1.2008
     - 0.1593
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 2
     - 0.1864
     - 0.0369
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - 2
     - 0.0990
     - 0.0222
   * - Total
     -
     - 12
     - 1.4862
     - 0.2185

Macros and halos take 1.7046 mm². Utilization is the scan-inserted cell area
over the area that macros and halos leave free, and it is fixed at 56%. With the
plan's estimate of 0.82 mm² of scan-inserted cell area (estimate), the free area
is 0.82 / 0.56 = 1.4643 mm² and the core is 1.7046 + 1.4643 = 3.1689 mm².
Every 0.1 mm² more of cell area adds 0.18 mm² of core.

We take an aspect ratio of 1.25, within the limit of 1.3. The core is then
sqrt(3.1689 x 1.25) = 1,990 um wide and 1,592 um tall (estimate).

The macros must fit in that outline. A column holds, from the south, a 256-word
macro, two pairs of 442.68 um each (two banks of 191.34 um and the 60 um
channel), and a log macro, with 20 um between the halos of neighbouring macros.
That is 118.78 + 20 + 442.68 + 20 + 442.68 + 20 + 118.78 = 1,182.92 um, which
leaves 409 um of height for the north and south strips. Two columns with their
halos are 2 x 804.48 = 1,608.96 um wide, which leaves 381 um for the west
strip, the spine and the east strip. Each pair channel gives 40 um of rows
between halos, or 31,379 um² per pair.

Flops and cells
---------------

The counts below are ours, made bottom up from the storage that the
*Pitlochry-IST Interface* implies, at 16 descriptors (estimate). The scheduler
part grows by about 450 cells for each descriptor, including its share of the
selection tree.

.. list-table::
   :header-rows: 1
   :widths: 16 54 10 10

   * - Unit
     - Main storage
     - Flops
     - Cells
   * - Scheduler
     - 16 descriptors of 173 bits (2,768), timebase, tree stage registers,
       sequencer, event and header registers
     - 3,300
     - 8,500
   * - Channel units (four)
     - per unit: stream input register 104, ring 64, phase-shifter register
       128, scan-out register 128, masks 256, MISR and checkpoint copy 130,
       wrapper 10
     - 3,300
     - 6,300
   * - Pattern fetch
     - capture registers 8 x 64, prefetch FIFO 8 x 64, write registers
       4 x 76, counters and the stream bus register
     - 1,500
     - 2,800
   * - Packet port
     - FIFO storage 2 x 8 x 65, port registers, pointers and synchronizers
     - 1,250
     - 2,300
   * - Command
     - event queue 4 x 76, registers, decoder and reply builder
     - 650
     - 1,700
   * - Checker
     - checkpoint input registers 4 x 66, capture registers, compare and log
     - 600
     - 1,000
   * - Wrappers
     - clock gates and synchronizers
     - 10
     - 60
   * - Total
     -
     - 10,600
     - 22,700

This is more flops than the plan's 9,000. At 68.9 um² per ``sg13g2_sdfrbp_1``
the flops alone take 0.73 mm², and the other 12,100 cells at about 12 um² each
take 0.15 mm², so the first synthesis may well give about 0.88 mm² and an
outline about 0.1 mm² larger than the one above. At 24 descriptors the count is
about 26,300 cells before buffering. Placement buffers, the clock trees and the
hold cells at the banks bring it near the 31,000 instances of the
specification, so the first synthesis sets ``IST_DESCRIPTORS`` within 12 to 24
to come nearest, and the size is never padded.

The 15 core-domain chains hold about 660 flops each, and the fabric chain holds
the fabric side of the packet port, about 700 flops.

SRAM read
---------

The read path runs from the macro's clock pin through DOUT to the capture
register's D pin in one cycle. We read clock-to-DOUT from the kit's slow
Liberty view (slow_1p08V_125C) of each macro, at 0.19 ns of clock slew and
10 fF on DOUT, taking the larger of rise and fall. The setup of the capture
register is that of ``sg13g2_sdfrbp_1`` in the slow standard-cell Liberty view
(slow_1p08V_125C), 0.34 ns for a 0.08 ns data slew and a 0.1 ns clock slew.
The late derate adds 5% to the macro's delay.

.. list-table::
   :header-rows: 1

   * - Macro
     - Period
     - Uncertainty
     - Clock to DOUT
     - Derate
     - Setup
     - Left for wire and skew
   * - 512x64
     - 8.333
     - 0.25
     - 6.496
     - 0.325
     - 0.344
     - 0.919
   * - 256x64
     - 8.333
     - 0.25
     - 5.240
     - 0.262
     - 0.344
     - 2.237
   * - 256x32
     - 8.333
     - 0.25
     - 5.216
     - 0.261
     - 0.344
     - 2.263

All values are in ns. The banks leave 0.92 ns. At the corner of the Liberty
table (0.595 ns of clock slew and 64 fF) the bank's clock-to-DOUT is 6.725 ns
and only 0.68 ns is left, so the macro clock must have a sharp edge and DOUT
must drive only the capture register placed under the pins. The clock-to-DOUT
figures come from the SRAM models (estimate).

Ports
-----

Every output comes straight from a flop and every input goes straight into one,
except ``pkt_out_ready``. The external delay of each group is given against its
clock. The internal share is the period less the external delay and the setup
uncertainty. For an output it must hold the clock latency, clock-to-Q (about
0.45 ns for ``sg13g2_sdfrbp_1`` at the slow corner) and the buffer and wire to
the pin. For an input it must hold the wire to the flop and the flop's setup,
less the clock latency.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Period (ns)
     - External delay (ns)
     - Internal share (ns)
   * - ``chN_*``
     - clk_core
     - 8.333
     - 4.5
     - 3.583
   * - ``coreN_*``
     - clk_core
     - 8.333
     - 3.7
     - 4.383
   * - ``pkt_*``
     - clk_fabric
     - 10.0
     - 4.5
     - 5.25
   * - ``timebase_tick``
     - clk_core
     - 8.333
     - 3.0
     - 5.083
   * - test ports, func and capture
     - clk_core
     - 8.333
     - 40% (3.333)
     - 4.75
   * - every port, shift
     - both
     - 40
     - 40% (16)
     - 23.75

The channel outputs are the tightest group. Clock latency helps the inputs and
costs the outputs by the same amount, so the port registers of a channel unit
sit at the edge with a short and matched latency. ``pkt_out_ready`` drives the
load enable of 65 flops and needs a small buffer tree within its 5.25 ns.

Idle power
----------

The plan's estimate is 0.03 pJ per clocked flop per cycle and about 81 pJ per
cycle at full load (estimate). Idle at 15% of full load is then 12.2 pJ per
cycle. If we leave 4.7 pJ of that for the clock trunk up to the root gates,
the gates themselves and leakage, 7.5 pJ remains, which is 250 free-running
flops. With 10,600 flops that is 97.6% behind gates, so the idle target, not
the 90% gating target, sets the design. The flops that must run free are the
reset and pointer synchronizers, the FIFO pointers, the ingress valid and
ready registers, the in-packet bit, the tick register and the enable flops of
the root gates. The timebase and the descriptor compares are clocked only on
ticks. The power-ratio script measures idle and quarter rate against full load
on the final netlist, and the gating script counts free-running flops.

IR drop
-------

Static drop must stay within 2% per rail at 1.25 times full-load power. Drop is
linear in current, so the bar at full-load power is 2 / 1.25 = 1.6%.

Full load is the stream at full rate while the packet port loads the next
pattern set. The SRAM part comes from the macros' typical Liberty views (68.9 pJ
per bank read and 80.0 pJ per bank write). At full rate the stream reads 66
words in each 129 cycles of a 128-cell pattern, or 35 pJ per cycle, and a load
at the fabric's full rate writes 0.83 words per cycle, or 67 pJ per cycle.
With the standard cells at 81 pJ per cycle the block takes about 183 pJ per
cycle, 22 mW at 120 MHz, or about 18 mA per rail at 1.2 V (estimate). More than
half of it is drawn by the banks in the middle of the core, farthest from the
west and east taps.

EDF selection latency
---------------------

After a change, one cycle registers the release and deadline compares of every
descriptor against the timebase, and the tree adds one stage per two levels.
At 16 descriptors the tree has 4 levels in 2 stages, so the winner is ready 3
cycles after the timebase or a descriptor changes. At 24 descriptors it has 5
levels in 3 stages and takes 4 cycles. A stage picks one of four candidates
by comparing all six pairs at once, so its path is one 48-bit modulo compare
and a four-way select of 54 bits (deadline, index and valid), not two compares
in series. Ticks come every 120 cycles at the nominal 1 MHz, so the selection
always settles between ticks.

Stream throughput
-----------------

A set of N patterns of chain length L has N(2 + L/2) + 2 words and (N + 1)L
shifts. At full rate the pulses follow each other without a gap, and a stream
takes (N + 1)L + N cycles. The decompressor takes a 32-bit slice per shift, one
stimulus word every two cycles. A pattern needs L/2 + 2 reads in its L + 1
cycles (L shifts and one capture), so the mask words fit in the free read
cycles and L/2 - 1 cycles per pattern remain for a load into the bank being
streamed. For L = 128 that is 66 reads in 129 cycles, with 63 cycles free.

The full-load set of the testbench has N = 24 and L = 128. It is 1,586 words
long, crosses three bank boundaries and streams 3,200 shifts in 3,224 cycles,
26.9 us at 120 MHz, without a stall.

Verification
============

The specification and a Python reference model (decompressor, mask, compactor,
MISR, EDF order and golden signatures) come before the RTL. The self-checking
top-level testbench is written from the specification. It models the four
cores' chains with injectable faults and checks the handshake of each core.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it shows
   * - ``full_load``
     - Full-rate stream across three bank boundaries while the next set loads,
       stream timing, no stall, the power window
   * - ``quarter_rate``
     - Quarter-rate stream without packet traffic, same golden signatures
   * - ``half_rate``
     - Half-rate stream with a fault, the failing checkpoints, a set ending on
       the last word of a bank, a checkpoint interval that does not divide N
   * - ``idle``
     - Timebase ticking at 1 MHz with no test pending, no chain port moving
   * - ``sched``
     - EDF order, one test per period, deadline misses while waiting and while
       running
   * - ``hung``
     - Quiesce timeout, wake held high and release timeout on one core while
       the others are still tested
   * - ``wake``
     - Wake abort in mid-stream, release order, retry
   * - ``fail_log``
     - A fault on each core, a fault in the last pattern only, the log filling
       and being cleared
   * - ``core_reset``
     - Core-domain reset alone in mid-packet and in mid-test, with an access
       in the first cycle after it and the next request answered
   * - ``fabric_reset``
     - Fabric reset alone in mid-packet and during a test, with an access in
       the first cycle after it
   * - ``backpressure``
     - Random valid and ready over every request type, error statuses, a reply
       at one word per cycle
   * - ``wrap``
     - EDF order and periods across the timebase wrap

RTL assertions hold that at most one bank is read per cycle and that no macro
is enabled while the scheduler is idle and no packet access is pending.
Project scripts measure idle and quarter-rate power against full load, the
share of gated flops, the enable counts of each run, the utilization and
floorplan rules, and a scan shift through every chain.
