Clock gates inferred behind the reset bypass
============================================

Commits 9eb73ff and 9bc71a1, IST_DESCRIPTORS = 16.

Synthesis reported no clock gate for ist_top, 66 bits in small sets and 1,200 with a late or
untimed enable (its message is quoted in ``tools/README.rst``), although each unit synthesized alone got
gates (the channel unit 117 gates for 576 bits). We narrowed it down on copies of the RTL. With
``ist_reset_sync``'s output taken straight from its second stage, the full design got 1,828 gates.
With the test-mode bypass mux in place and the reset ports under ``set_max_delay`` and
``set_false_path -hold`` (as sign-off wants them), it got none. Synthesis keeps an enable's
multiplexer when the enable may be unknown during an asynchronous reset that is not timed to the
clock, and the bypass makes every clear depend on the untimed ports.

The fix was a constraint file of its own for synthesis, in which the reset ports and test_mode are
timed to their clocks at a delay of 0 and scan_enable is held at 0. Layout and sign-off read the
same constraints as before. Timing test_mode to both clocks, or any exception through it, gave no
gates again, and case analysis on test_mode did not help either.

===================================  ================  ================
Figure                               Before            After
===================================  ================  ================
Synthesized cells (buffers)          56,392 (4,933)    39,271 (2,417)
Inferred clock gates                 0                 1,703
Flops behind a clock gate            63.5%             97.5%
Scan-inserted cell area              1.160 mm2         1.062 mm2
Placed slack clk_core / clk_fabric   +0.80 / +1.98 ns  +0.70 / +1.45 ns
===================================  ================  ================

The scan swap moved all 1,703 inferred gates' test enables onto scan_enable. The core shrank to
2084.16 x 1727.46 um for 56.0%. A first run at the new outline missed clk_fabric by 0.082 ns on
pkt_out_ready into pkt_out_data[38]; with a setup repair margin of 0.1 ns the rerun met every
clock, but its placement changed too, so the margin alone is not proven to be the fix.
