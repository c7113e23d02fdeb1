Fold-back of version 2 and the first layout at 7.5 ns
=====================================================

Version 2 was folded into the sources: the RTL, reference model and testbench patches of release 1.2 were applied
to ``rtl/``, ``model/``, ``tb/`` and ``tests/model/``, the case files were written again by ``make cases`` (the
new ``outcome.hex`` equals the specification's copy), and the ten faults of the outcome flags became faults of
``signoff/ist_top.toml`` under ``tests/cases/faults/``. The ECO configuration and its make targets left the main
line. The constraints gained ``constraints/grade.sdc``, and synthesis and layout now build at the 133 MHz
grade's clk_core period of 7.5 ns. The RTL is otherwise release 1.1's with the patch of release 1.2.

Function
--------

``make function`` (lock, design, bench, coverage and mutants of the 120 MHz configuration) passed: bench 16 of
16 items, coverage 3 of 3, mutants 2 of 2 items. ``make function-133`` passed lock, design and bench at 7.5 ns
(``bench_stream_shifts=3200``, ``bench_shift_stall_cycles=0``). The placed netlist is equivalent to the RTL
(``make equivalence``, exit 0).

Synthesis and placement at 7.5 ns
---------------------------------

Synthesis at 7.5 ns gave 34,715 cells and 749,481 um2 before scan, against 34,788 cells and 750,494 um2 for
release 1.1's RTL at 8.333 ns, so version 2 costs no area at the shorter period. After the scan swap the
cells take 971,041 um2, 55.9% of the free area (``check-floorplan``), inside the 56.0% bound.

The plan expected the scheduler's descriptor select into ``read_deadline`` at about -0.57 ns at 7.5 ns, scaled
from release 1.1's +0.26 ns at 8.333 ns. Synthesized for 7.5 ns it is not near the limit. Timing repair on the
placement started from -0.519 ns at ``u_fetch.u_bank7.u_macro/A_DIN[0]`` (ideal clocks) and ended at +0.059 ns
after 7 resized cells and 74 buffers. ``flow/unit_paths.tcl`` then grouped the 519 endpoints under 0.3 ns by
the units that launch and capture them:

.. list-table:: Setup endpoints under 0.3 ns after repair on the placement, slow corner, ideal clocks
   :header-rows: 1
   :widths: 40 10 12 38

   * - Launch and capture
     - Endpoints
     - Worst (ns)
     - Cause
   * - each bank macro to its read register (8 groups)
     - 8 x 64
     - +0.104
     - SRAM access time, 6.81 ns of the 7.25 ns left after uncertainty, with ideal clocks
   * - scheduler to scheduler
     - 6
     - +0.193
     - ``update_second``, the EDF update
   * - egress FIFO to command unit
     - 1
     - +0.239
     - free-entry count into the output word

No endpoint failed. After the clock tree the worst estimated slack was +0.613 ns: the bank read gained the
macros' early clock (+0.650 ns at bank 3) and ``read_deadline`` stood at +1.263 ns. At global route it was +0.599
ns, with 562 tracks over the adjusted capacity on 406 gcell edges.

Sign-off timing
---------------

The routed database went through the flow's ECO on sign-off's extraction (setup +0.005 to +0.251 ns, fast-corner
hold +0.021 to +0.100 ns, 1,741 cells added, 1,735 of them hold buffers). ``signoff run --only timing`` on it
passed every timing check in both configurations:

.. list-table:: Sign-off timing of the first 7.5 ns layout
   :header-rows: 1

   * - Figure
     - 120 MHz grade
     - 133 MHz grade
   * - Setup, slow corner (func and capture)
     - +1.085 ns
     - +0.252 ns
   * - Setup, shift
     - +1.835 ns
     - +0.835 ns
   * - Hold, fast corner
     - +0.100 ns
     - +0.100 ns
   * - Clock skew, clock slew at typical
     - 0.734 ns, 109.9 ps
     - 0.734 ns, 109.9 ps

The worst setup path of the 133 MHz grade runs from a descriptor's deadline into the first stage of the EDF tree
(``u_scheduler.u_tree.level[0].u_stage.out_deadline[51]``). It meets the aim of +0.10 ns, so no RTL change was
made for timing and the RTL stays as folded.

What this layout leaves
-----------------------

clk_core's registers spread over 2.264 to 2.999 ns at the slow corner (0.735 ns, against 0.401 ns in the tree's
own estimate). The latest register, ``u_scheduler.descriptor[2].u_entry.release_time[15]``, is one of five flops
of an inferred gate (``clockgate$_748``) spread over 1.15 mm, reached through a 0.37 ns leaf wire and a far-pin
buffer. 75 register clock pins over 400 um from their driver got such buffers after the tree. Skew inside the
root branches at the slow corner:

.. list-table:: Skew inside the root branches, slow corner
   :header-rows: 1

   * - Branch
     - Flops
     - Skew (ns)
   * - ``u_scheduler.u_table_gate``
     - 2,076
     - 0.701
   * - ``u_scheduler.u_gate``
     - 852
     - 0.549
   * - ``u_fetch.u_gate``
     - 875
     - 0.519
   * - ``u_command.u_gate``
     - 420
     - 0.446
   * - clk_core ungated
     - 698
     - 0.436
   * - channel units
     - 4 x 754
     - 0.227 to 0.288
   * - bank gates
     - 8 x 65
     - 0.020 to 0.054

The macros were clocked 0.378 to 0.721 ns before their earliest capture register at the slow corner. Record 019
takes up the far pins and the skew.
