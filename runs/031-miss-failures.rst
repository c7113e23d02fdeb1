The failing-checkpoint field of a deadline miss
===============================================

The Interface (Events, the event header) gives a DEADLINE_MISS event 0 in bits 15:8, where a test's end event
carries its failing checkpoints. The scheduler writes the field in each branch of its event register, and a miss of
the running descriptor (scheduling rule 6) takes the branch of ``run_miss_now``. With that branch's write of
``event_failures`` removed, the miss carries the count of the scheduler's previous event, and every bench run still
passed. The bench's misses while running, in ``sched`` and ``wake``, each follow a passing test, so the register
already held 0, and ``expect_event`` did not read the field of a miss. Built with the bench of commit 485cd32,
that copy passed all twelve entries at 8.333 ns (``sched`` 792 checks, ``wake`` 178).

Test
----

The bench run ``miss_failures`` (commit dfd2a1f) runs in the ``sched`` entry of ``design.json``, because the bench
has twelve entries already. A test on core 0 fails 3 checkpoints, and with no other event between, descriptor 1
on core 1 misses while running behind a slow acknowledge, then fails 1 checkpoint itself; descriptor 2 on core 2
(set ``nondiv``) then misses while running and fails 2. Two descriptors then miss while waiting, after tests that
failed 2 and 3. The run checks that each miss directly follows a failing end, and each miss's window, descriptor
fields and the tests' streams. ``expect_event``, the miss list of ``sched`` and the period-0 miss of
``single_miss`` now check the field of every DEADLINE_MISS they take.

With the branch's write removed, the ``sched`` entry fails 2 of its 1,049 checks at 8.333 ns and the same at
7.5 ns, and passes on the RTL at both periods (1,049 checks; ``miss_failures`` alone 265, 29 us and 27 us of
simulated time)::

  80258.7 ns CHECK FAIL DEADLINE_MISS descriptor 1 core 1 set 3 failures 3 time 28: failing checkpoints in a miss, 0 expected
  86658.7 ns CHECK FAIL DEADLINE_MISS descriptor 2 core 2 set 5 failures 1 time 124: failing checkpoints in a miss, 0 expected

The same write removed from the branch of a waiting descriptor's miss (``miss_start``) also fails the entry, on
descriptors 4 and 6 (failures 2 and 3). Only the running descriptor's branch is planted in sign-off.

Planted fault
-------------

``tests/cases/faults/event_failures_kept_on_run_miss.patch`` removes that write, and ``signoff/ist_top_faults.toml``
lists it with ``fails = "bench"`` (commit 61b1635), so the faults check of every configuration that includes the
file plants it. On the development build at commit 61b1635::

  PASS  faults       23 of 23 items passed, 617 s
  caught by bench:run/test=sched,miss_failures: BENCH FAIL 2 failures, first: DEADLINE_MISS descriptor 1 core 1 set 3 failures 3 time 28: ...

In a worktree of commit 485cd32 (release 3.2's bench) with only this fault listed, the same check failed::

  FAIL  faults       0 of 1 items passed, 67 s
          fail event_failures_kept_on_run_miss: no item of bench went from pass to fail

Other runs
----------

.ci/run in a fresh clone of commit 61b1635 with an empty HOME passed in 970 s, beside the faults check above. Its
function checks: bench 16 of 16 items (``test=sched,miss_failures`` among them), lines 100%, branches 98.947%,
mutants 29 of 30 caught in the whole draw and 17 of 20 in the control draw. The surviving mutants of that draw are
31 (``u_fetch.access_bank[0]`` stuck at 1), 92 (``u_channel0.u_wrapper.active`` never reset), 93
(``u_channel2.command_first`` never reset) and 99 (``u_scheduler.u_tree.fresh`` never reset). Mutant 92 is not
among those that the testbench notes argue, and no test for it was written.

The RTL is release 3.2's, so the layout was rebuilt from it unchanged at 8 threads (ECO: 451 cells added, 37
resized; setup +0.302 ns at 7.5 ns and hold +0.046 ns, the flow's own, as in record 030), and the new bench ran
on its synthesized and final netlists at both grades (``signoff run --only gatesim``, each run from three random
starts and from all ones)::

  ist_top      PASS  gatesim      24 of 24 items passed, 224 s
  ist_top_133  PASS  gatesim      24 of 24 items passed, 243 s

The items of ``test=sched,miss_failures`` passed on both netlists at both grades.

No other sign-off check was run again. The figures of ``runs/signoff.csv`` and release 3.2's sign-offs (record 030)
rest on the same RTL and layout.
