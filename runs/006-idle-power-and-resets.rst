Idle power, reset bound and the second whole sign-off
=====================================================

Commit daf34f0, ``make signoff`` from a clean build (started 20:32), sign-off started 20:37.

Two changes led into this run. The power-ratio check had put idle at 17.0% of full load (target 15%),
with most of the idle power in the clk_core tree to 621 clock gates that hung straight on the root; 513
of them gated the descriptor table. The table's writes and updates only come while the scheduler's root
gate is open, so the table now takes the gated clock (commit 52ffa11) and 201 gates remain on the root.
And a sign-off run of commit 52ffa11 read a recovery miss in shift and capture modes::

    fail recovery/shift/slow_1p08V_125C: -0.11359 ns (at least 0), rst_core_n to
    u_channel2.u_wrapper.isolation$_DFF_PN0_/RESET_B; 28 of 1448 endpoints miss, by 2.206 ns in all

The path's data took 5.55 ns, but the reset port's input delay was given against the mean clock
arrival, which added 2.32 ns to the 8.0 ns crossing bound. The reset ports now carry no input delay in
the layout and sign-off constraints and are bounded from the port alone (commit daf34f0).

The verdict was ``SIGNOFF FAIL ist_top (not signed off): 28 passed; failed: electrical, record``::

    FAIL  electrical   25 of 28 items passed, 377 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst _39288_/B 2.508 ns (at most 2.507)
    PASS  slack        57 of 57 items passed, 380 s
    PASS  drc          3 of 3 items passed, 1445 s
    ERROR record       0 of 1 items passed, 0 s

The record had no row yet. For the slew miss, the ECO now repairs slew and load with a 5% margin and
scales capacitance by sign-off's RC spread (commit e430297).

===================================  ==================  ==================
Figure                               Record 005          This run
===================================  ==================  ==================
Setup slack, slow corner             >= 0 (57 of 57)     +0.230 ns
Hold slack, fast corner              >= 0                +0.088 ns
Clock skew / latency                 -                   0.43 / 2.21 ns
IR drop at full-load power           -                   0.57%
Power of the full-load window        -                   41.5 mW
Idle / full load (cells)             17.0%               13.7%
Quarter rate / full load (cells)     37.2%               42.5%
===================================  ==================  ==================

The power ratios come from the project's check on the routed layout with the typical SPEF of the
hand-off (record 005's column is from the routed layout of 17:53 with the checker's own extraction, so
the two columns rest on different parasitics). Full-load cell power fell from 52.2 to 35.0 mW between
them, and quarter rate now misses its 40% target; it stands in signoff/pending. The SRAM power in these
figures (11.9 mW at full load) is an estimate from the macros' Liberty energies.
