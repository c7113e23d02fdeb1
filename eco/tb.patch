--- a/tb/README.rst
+++ b/tb/README.rst
@@ -13,12 +13,14 @@
 every egress word into replies and events, and the runs in ``ist_runs_pkg``
 compare them with the *Pitlochry-IST Interface*. Pattern sets, scheduling
 scenarios and the outcome case are read from ``tests/cases``, which the
-reference model generates. This bench is for version 2, so it expects 2 in
-ID[15:8].
+reference model generates. The bench finds that folder from the path of its
+own ``ist_tb.sv`` and not from the folder it runs in, so a patched copy of the
+sources reads the cases that its own model wrote. This bench is for version 3,
+so it expects 3 in ID[15:8].
 
 A run is chosen with ``+test=NAME``, and every run starts with a reset of both
-domains and a check of the reset values of the registers, outcome flags
-included. A run passes when
+domains and a check of the reset values of the registers, outcome and
+abandoned-test flags included. A run passes when
 its last line is ``BENCH PASS``. A watchdog fails any run that has not
 finished after 1 ms of simulated time. The monitors in ``tb/checks`` are not
 part of this bench as sign-off runs it. The project's own checks add them, and
@@ -63,19 +65,21 @@
      - EDF order of scenario ``edf_basic``, one test per period for two
        periodic descriptors, misses while waiting and while running, a
        descriptor rewritten while running, eleven misses at one deadline in
-       index order and two misses together.
+       index order and two misses together. STATUS[63:48] then reads 0x000F,
+       so no miss has set a flag.
      - 75 us
    * - ``hung``
      - Quiesce timeout on core 0 and its retry, wake held high on core 1,
        release timeout on core 2 with the core blocked until its acknowledge
        falls, while the other cores are tested. A wake abort whose release
-       times out sends no test end event.
+       times out sends no test end event. STATUS[63:48] then reads 0x030E,
+       because the release timeout of core 2 sets no flag.
      - 27 us
    * - ``wake``
      - Wake after 50 shifts, the stream stopping within the limit, the retry
        after RETRY_DELAY and its pass. A test that misses its deadline and is
-       then aborted moves to its next period without a second miss. A test in
-       capture mode.
+       then aborted moves to its next period without a second miss, and
+       STATUS[63:48] reads 0x0808. A test in capture mode.
      - 14 us
    * - ``fail_log``
      - A fault on each core, one in the last pattern, the log filling past 256
@@ -83,7 +87,7 @@
        with the egress blocked, and a test with more failing checkpoints than
        the event field holds. Then, after a reset of both domains, the steps
        of case ``outcome`` (section Outcome flags).
-     - 209 us
+     - 271 us
    * - ``core_reset``
      - Core-domain reset in mid-packet, in mid-test and during a held reply.
        Outputs clear at once, isolation holds until the acknowledge is sampled
@@ -110,9 +114,11 @@
 =============
 
 Case ``outcome`` is a list of steps, one 32-bit word each, with the value that
-STATUS[55:48] must hold after the step. The bench plays them at the end of
-``fail_log`` with set ``short`` and descriptor N for core N. The ticks stand
-still between steps, so an aborted or timed-out test is never retried.
+STATUS[63:48] must hold after the step. That value holds the outcome flags in
+bits 55:48 and the abandoned-test flags in bits 59:56, and its bits 63:60 must
+be 0. The bench plays the steps at the end of ``fail_log`` with set ``short``
+and descriptor N for core N. The ticks stand still between steps, so an aborted
+or timed-out test is never retried.
 
 .. list-table::
    :header-rows: 1
@@ -137,12 +143,24 @@
        ended, with a STATUS read offered in the same way. The test's end event
        must come after the reset.
    * - 0x06
-     - A STATUS read. Bits 63:56 must read 0.
+     - A STATUS read.
    * - 0x07
      - An ID read, compared as a whole word.
    * - 0x08, 0x09
      - A test that a wake aborts after 10 shifts, or one that is never
        acknowledged, with its WAKE_ABORT or QUIESCE_TIMEOUT event.
+   * - 0x0A
+     - The clear in the cycle of a wake abort, found in the same way as for
+       0x03.
+   * - 0x0B
+     - A test that is never acknowledged, with QUIESCE_TIMEOUT at 2000 and the
+       egress port blocked. The misses of the other eleven descriptors fill
+       the event queue, and CONTROL 0x5 then clears the events-lost count.
+       The quiesce timeout is dropped, so the count must read 1 and the
+       core's abandoned-test flag must be set.
+
+Every core has a wake abort and a quiesce timeout in the case, and the resets
+of steps 0x04 and 0x05 both find abandoned-test flags set.
 
 The interface gives no fixed number of clk_core cycles from a word at the
 packet port to the edge at which the command unit takes it, so a CONTROL
@@ -164,11 +182,20 @@
 trial than in the one before. The first trial that keeps its flag ended on the
 edge of the clear, because the trial before it ended one edge earlier and
 missed it. That trial is repeated after a test on the next core has set
-another flag, and only the test's own flag may remain. With this RTL the
-boundary is at k = 0 in both collisions of the case::
+another flag, and only the test's own flag may remain.
 
-  outcome step 13 (03000102): acknowledge dropped at edge -1, isolation fell at edge 2, flags 00, events lost 0
-  outcome step 13 (03000102): acknowledge dropped at edge 0, isolation fell at edge 3, flags 02, events lost 1
+For a wake abort the test instead waits for an acknowledge that never comes,
+with QUIESCE_TIMEOUT raised to 4000 during the trials. Trial k raises the wake
+on edge k, and the fall of the quiesce request takes the place of the fall of
+isolation. Before the repeated trial a quiesce timeout on a third core also
+sets its abandoned-test flag. With this RTL the boundary is at k = 0 in both
+collisions of a test end and at k = 2 for the wake abort, at both clock
+periods::
+
+  outcome step 15 (03010002): acknowledge dropped at edge -1, isolation fell at edge 2, flags 0000, events lost 0
+  outcome step 15 (03010002): acknowledge dropped at edge 0, isolation fell at edge 3, flags 0002, events lost 1
+  outcome step 18 (0a030800): wake raised at edge 1, quiesce request fell at edge 7, flags 0000, events lost 0
+  outcome step 18 (0a030800): wake raised at edge 2, quiesce request fell at edge 8, flags 0800, events lost 1
 
 SRAM monitors
 =============
--- a/tb/ist_runs_pkg.sv
+++ b/tb/ist_runs_pkg.sv
@@ -9,7 +9,7 @@
 
   localparam int DESCRIPTORS = ist_pkg::IST_DESCRIPTORS;
   localparam realtime REPLY_TIMEOUT = 200000.0;
-  localparam logic [7:0] VERSION = 8'd2;
+  localparam logic [7:0] VERSION = 8'd3;
 
   // Steps of case file outcome
   localparam int STEP_TEST         = 1;
@@ -21,6 +21,8 @@
   localparam int STEP_ID           = 7;
   localparam int STEP_WAKE         = 8;
   localparam int STEP_QUIESCE      = 9;
+  localparam int STEP_WAKE_CLEAR   = 10;
+  localparam int STEP_DROPPED      = 11;
 
   class bench;
     virtual ist_bench_if vif;
@@ -1060,6 +1062,9 @@
       check_descriptor(0, 0, 3, 1, 0, 100000, 30, time_add(release_time, 100000), "descriptor 0 after its miss");
       check_descriptor(2, 2, 3, 1, 0, 100000, 30, time_add(release_time, 100000), "descriptor 2 after its miss");
       for (int d = 0; d < DESCRIPTORS; d++) disable_descriptor(d);
+
+      // Every core passed, and no miss set a flag
+      check_outcome(16'h000F, "sched");
     endtask
 
     // Hung and waking cores must not stop the others
@@ -1220,6 +1225,10 @@
       check_stream(record, short_set, "core 1 retried after its release timeout");
       check_last_result(5, 1, 3, TEST_PASS, 0, "retry after a wake abort and a release timeout");
       disable_descriptor(5);
+
+      // Passes of cores 1 to 3, the quiesce timeouts of core 0 and the wake aborts of core 1. The release
+      // timeout of core 2 sets no flag.
+      check_outcome(16'h030E, "hung");
     endtask
 
     // Wake in mid-stream, retry and pass
@@ -1282,6 +1291,7 @@
       #2000.0;
       check(agent.count_events(-1, 1) == 0, $sformatf("wake abort after a miss: more events%s", pending_events(1)));
       disable_descriptor(1);
+      check_outcome(16'h0808, "wake aborts and a pass on core 3");
 
       // Capture mode with the clocks running, to the end of the run. Each domain's reset then comes
       // straight from its port, so with the resets high the handshake must still isolate the core.
@@ -1515,16 +1525,19 @@
       run_outcome();
     endtask
 
-    // Outcome flags, STATUS[55:48]
-    function automatic logic [7:0] outcome_bit(int core, bit failing);
-      return 8'b1 << (failing ? core + 4 : core);
+    // Outcome and abandoned-test flags, STATUS[63:48]
+    function automatic logic [15:0] outcome_bit(int core, bit failing);
+      return 16'b1 << (failing ? core + 4 : core);
+    endfunction
+
+    function automatic logic [15:0] abandoned_bit(int core);
+      return 16'b1 << (core + 8);
     endfunction
 
-    task automatic check_outcome(logic [7:0] expected, string label);
+    task automatic check_outcome(logic [15:0] expected, string label);
       logic [63:0] status;
       read_register(REGISTER_STATUS, status);
-      check(status[55:48] == expected && status[63:56] == 8'd0,
-            $sformatf("%s: STATUS %h, outcome flags %b expected", label, status, expected));
+      check(status[63:48] == expected, $sformatf("%s: STATUS %h, flags %h expected", label, status, expected));
     endtask
 
     // Short timeouts, and no retry, since the ticks stand still between steps
@@ -1546,7 +1559,7 @@
       tick_period = 0;
     endtask
 
-    task automatic outcome_clear(logic [7:0] previous, logic [7:0] expected, string label);
+    task automatic outcome_clear(logic [15:0] previous, logic [15:0] expected, string label);
       logic [63:0] value;
       write_register(REGISTER_CONTROL, 64'h7);
       check_outcome(previous, {label, " after CONTROL 0x7"});
@@ -1556,7 +1569,7 @@
       check_outcome(expected, label);
     endtask
 
-    task automatic outcome_core_reset(pattern_set set, int core, logic [7:0] expected, string label);
+    task automatic outcome_core_reset(pattern_set set, int core, logic [15:0] expected, string label);
       expectation  item;
       reply_packet reply;
       event_packet found;
@@ -1574,7 +1587,7 @@
       assert_core_reset(label);
       while (vif.pkt_in_ready) @(posedge vif.clk_fabric);
       item = post_request(REG_READ, 1, REGISTER_STATUS, none, STATUS_OK, {label, ": STATUS in the first cycle after the reset"});
-      item.data.push_back({8'd0, expected, 48'd0});
+      item.data.push_back({expected, 48'd0});
       item.data_mask.push_back(64'hFFFF_0000_0000_0000);
       #120.0;
       release_core_reset();
@@ -1587,7 +1600,7 @@
 
     // The reset is held until the test has ended, so the first read after it finds the flag of a test whose end
     // event is still waiting in the queue
-    task automatic outcome_fabric_reset(pattern_set set, int core, bit failing, logic [7:0] expected, string label);
+    task automatic outcome_fabric_reset(pattern_set set, int core, bit failing, logic [15:0] expected, string label);
       expectation  item;
       reply_packet reply;
       event_packet found;
@@ -1605,7 +1618,7 @@
       #2.3;
       assert_fabric_reset(label);
       item = post_request(REG_READ, 1, REGISTER_STATUS, none, STATUS_OK, {label, ": STATUS in the first cycle after the reset"});
-      item.data.push_back({8'd0, expected, 48'd0});
+      item.data.push_back({expected, 48'd0});
       item.data_mask.push_back(64'hFFFF_0000_0000_0000);
       wait_finished(core, finished_count + 1, 5000.0, record);
       #50.0;
@@ -1618,7 +1631,7 @@
       check_stream(record, set, label);
     endtask
 
-    task automatic outcome_abort(pattern_set set, int core, int code, logic [7:0] expected, string label);
+    task automatic outcome_abort(pattern_set set, int core, int code, logic [15:0] expected, string label);
       event_packet found;
       test_record  record;
       int          finished_count;
@@ -1637,8 +1650,11 @@
 
     // One test end against one outcome clear, with the end event dropped by a full queue. The CONTROL word 0xD
     // also clears the events-lost count, so that count afterwards tells on which side of the clear the end came.
-    task automatic collision_trial(pattern_set set, int core, bit failing, int offset, output int fall,
+    // With wake set, the test waits for an acknowledge that never comes and a wake aborts it instead, and the
+    // fall of the quiesce request stands in for the fall of isolation.
+    task automatic collision_trial(pattern_set set, int core, bit failing, bit wake, int offset, output int fall,
                                    output logic [63:0] status);
+      string       trial;
       expectation  batch[$];
       expectation  control;
       reply_packet reply;
@@ -1665,9 +1681,11 @@
 
       fall = -1000;
       status = '0;
+      trial = label_of(core, wake, offset);
       arm(core, set, 0, failing ? 0 : -1);
       plans[core].release_delay = 0;
-      plans[core].release_hold = 1;
+      plans[core].release_hold = !wake;
+      plans[core].ack_never = wake;
       started = logs[core].started;
       finished_count = logs[core].finished.size();
       now = timebase_now();
@@ -1678,10 +1696,14 @@
       foreach (batch[i]) settle(batch[i], reply);
 
       limit = $realtime + 10000.0;
-      while ((logs[core].current == null || logs[core].current.request_fall_time == 0) && $realtime < limit)
+      while (!wake && (logs[core].current == null || logs[core].current.request_fall_time == 0) && $realtime < limit)
         @(posedge vif.clk_core);
-      if (logs[core].current == null || !logs[core].current.complete) begin
-        fail($sformatf("%s: the test is not held in its release", label_of(core, offset)));
+      if (wake && (logs[core].current == null || !vif.quiesce_req[core])) begin
+        fail($sformatf("%s: the test is not waiting for its acknowledge", trial));
+        return;
+      end
+      if (!wake && (logs[core].current == null || !logs[core].current.complete)) begin
+        fail($sformatf("%s: the test is not held in its release", trial));
         plans[core].release_hold = 0;
         return;
       end
@@ -1713,7 +1735,7 @@
         if (lead > 0.05 && lead < 1.6 && release_time > $realtime + 1.0) post_time = fabric_edge + m * fabric_step + 1.0;
       end
       if (post_time == 0) begin
-        fail($sformatf("%s: no clk_fabric edge found for the CONTROL word", label_of(core, offset)));
+        fail($sformatf("%s: no clk_fabric edge found for the CONTROL word", trial));
         plans[core].release_hold = 0;
         agent.ready_low = 0;
         return;
@@ -1730,7 +1752,8 @@
         end
         begin
           #(release_time - $realtime);
-          plans[core].release_hold = 0;
+          if (wake) plans[core].wake_held = 1;
+          else plans[core].release_hold = 0;
         end
         begin
           limit = $realtime + 2000.0;
@@ -1744,7 +1767,7 @@
           for (int i = 0; i < 400; i++) begin
             @(posedge vif.clk_core);
             #0.5;
-            if (!vif.isolate[core]) begin
+            if (wake ? !vif.quiesce_req[core] : !vif.isolate[core]) begin
               fall_time = $realtime - 0.5;
               break;
             end
@@ -1752,15 +1775,20 @@
         end
       join
       check(taken_seen > taken_time - 0.01 && taken_seen < taken_time + 0.01,
-            $sformatf("%s: CONTROL word taken at %0.3f ns, %0.3f ns planned", label_of(core, offset), taken_seen, taken_time));
-      check(fall_time > 0, $sformatf("%s: isolation did not fall", label_of(core, offset)));
+            $sformatf("%s: CONTROL word taken at %0.3f ns, %0.3f ns planned", trial, taken_seen, taken_time));
+      check(fall_time > 0, {trial, wake ? ": the quiesce request did not fall" : ": isolation did not fall"});
       if (fall_time > 0) fall = int'($floor((fall_time - reference) / core_step + 0.5));
 
       wait_finished(core, finished_count + 1, 2000.0, record);
-      check_stream(record, set, label_of(core, offset));
-      if (record != null)
-        check(record.mismatches == (failing ? set.fault_bitmap[0] : '0),
-              $sformatf("%s: bench model fails checkpoints %h", label_of(core, offset), record.mismatches));
+      plans[core].wake_held = 0;
+      if (wake) begin
+        if (record != null) check(record.aborted && !record.acknowledged, {trial, ": the test was not aborted while it waited"});
+      end else begin
+        check_stream(record, set, trial);
+        if (record != null)
+          check(record.mismatches == (failing ? set.fault_bitmap[0] : '0),
+                $sformatf("%s: bench model fails checkpoints %h", trial, record.mismatches));
+      end
       repeat (20) @(posedge vif.clk_core);
       agent.ready_low = 0;
       settle(control, reply);
@@ -1773,55 +1801,143 @@
         misses++;
       end
       check(misses < DESCRIPTORS - 1,
-            $sformatf("%s: all %0d misses were sent, so the queue was never full", label_of(core, offset), misses));
-      check(agent.count_events(failing ? TEST_FAIL : TEST_PASS, core) == 0,
-            $sformatf("%s: the test end event was not lost%s", label_of(core, offset), pending_events(core)));
+            $sformatf("%s: all %0d misses were sent, so the queue was never full", trial, misses));
+      check(agent.count_events(wake ? WAKE_ABORT : failing ? TEST_FAIL : TEST_PASS, core) == 0,
+            $sformatf("%s: the test's own event was not lost%s", trial, pending_events(core)));
       read_register(REGISTER_STATUS, status);
     endtask
 
-    function automatic string label_of(int core, int offset);
+    function automatic string label_of(int core, bit wake, int offset);
+      if (wake) return $sformatf("collision on core %0d, wake raised at edge %0d", core, offset);
       return $sformatf("collision on core %0d, acknowledge dropped at edge %0d", core, offset);
     endfunction
 
     // Trials one clk_core cycle apart, up to the first end that keeps its flag, which came on the edge of the
-    // clear. That trial is repeated with another flag set beforehand.
-    task automatic outcome_collision(pattern_set set, int core, bit failing, logic [7:0] expected, string label);
+    // clear. That trial is repeated with other flags set beforehand. A wake aborts a test that waits for an
+    // acknowledge, so QUIESCE_TIMEOUT is raised during those trials to keep the timeout out of their way.
+    task automatic outcome_collision(pattern_set set, int core, bit failing, bit wake, logic [15:0] expected,
+                                     string label);
       localparam int FIRST = -6;
-      logic [7:0]  own;
+      logic [15:0] own;
+      logic [15:0] others;
       logic [63:0] status;
+      string       ending;
+      string       action;
+      string       moved;
       int          fall;
       int          first_fall;
       int          boundary;
       bit          kept;
       bit          counted;
 
-      own = outcome_bit(core, failing);
+      own = wake ? abandoned_bit(core) : outcome_bit(core, failing);
+      ending = wake ? "wake abort" : "test end";
+      action = wake ? "wake raised" : "acknowledge dropped";
+      moved = wake ? "quiesce request" : "isolation";
+      if (wake) write_register(REGISTER_QUIESCE_TIMEOUT, 64'd4000);
       boundary = FIRST - 1;
       first_fall = 0;
       for (int offset = FIRST; offset <= 30 && boundary < FIRST; offset++) begin
-        collision_trial(set, core, failing, offset, fall, status);
+        collision_trial(set, core, failing, wake, offset, fall, status);
         if (offset == FIRST) first_fall = fall;
-        kept = status[55:48] == own;
+        kept = status[63:48] == own;
         counted = status[47:32] == 16'd1;
-        check(status[55:48] == 8'd0 || kept, $sformatf("%s: STATUS %h after trial %0d", label, status, offset));
+        check(status[63:48] == 16'd0 || kept, $sformatf("%s: STATUS %h after trial %0d", label, status, offset));
         check(status[47:32] <= 16'd1, $sformatf("%s: STATUS %h, more than one lost event after the clear", label, status));
         check(kept == counted, $sformatf("%s: STATUS %h, flag %0d but lost count %0d after trial %0d", label, status, kept,
                                          status[47:32], offset));
         check(fall == first_fall + offset - FIRST,
-              $sformatf("%s: isolation fell at edge %0d in trial %0d, %0d in trial %0d", label, fall, offset, first_fall, FIRST));
-        note($sformatf("%s: acknowledge dropped at edge %0d, isolation fell at edge %0d, flags %h, events lost %0d",
-                       label, offset, fall, status[55:48], status[47:32]));
+              $sformatf("%s: %s fell at edge %0d in trial %0d, %0d in trial %0d", label, moved, fall, offset, first_fall, FIRST));
+        note($sformatf("%s: %s at edge %0d, %s fell at edge %0d, flags %h, events lost %0d",
+                       label, action, offset, moved, fall, status[63:48], status[47:32]));
         if (kept) boundary = offset;
       end
       check(boundary > FIRST, $sformatf("%s: no trial ended before the clear", label));
-      if (boundary < FIRST) return;
+      if (boundary < FIRST) begin
+        if (wake) write_register(REGISTER_QUIESCE_TIMEOUT, 64'd64);
+        return;
+      end
 
       outcome_test(set, (core + 1) % 4, !failing);
-      collision_trial(set, core, failing, boundary, fall, status);
-      check(status[55:48] == expected && status[47:32] == 16'd1 && fall == first_fall + boundary - FIRST,
-            $sformatf("%s: STATUS %h, flags %b expected, isolation fell at edge %0d", label, status, expected, fall));
-      note($sformatf("%s: clear and test end in one cycle with the acknowledge dropped at edge %0d, isolation fell at edge %0d",
-                     label, boundary, fall));
+      if (wake) begin
+        write_register(REGISTER_QUIESCE_TIMEOUT, 64'd64);
+        others = own | outcome_bit((core + 1) % 4, !failing) | abandoned_bit((core + 2) % 4);
+        outcome_abort(set, (core + 2) % 4, QUIESCE_TIMEOUT, others, {label, ": flags before the repeated trial"});
+        write_register(REGISTER_QUIESCE_TIMEOUT, 64'd4000);
+      end
+      collision_trial(set, core, failing, wake, boundary, fall, status);
+      check(status[63:48] == expected && status[47:32] == 16'd1 && fall == first_fall + boundary - FIRST,
+            $sformatf("%s: STATUS %h, flags %h expected, %s fell at edge %0d", label, status, expected, moved, fall));
+      note($sformatf("%s: clear and %s in one cycle with the %s at edge %0d, %s fell at edge %0d",
+                     label, ending, action, boundary, moved, fall));
+      if (wake) write_register(REGISTER_QUIESCE_TIMEOUT, 64'd64);
+    endtask
+
+    // A quiesce timeout while the misses of the other descriptors fill the event queue. The events-lost clear
+    // comes between the misses and the timeout, so the count afterwards is 1 for the dropped timeout alone.
+    task automatic outcome_dropped(pattern_set set, int core, logic [15:0] expected, string label);
+      expectation  batch[$];
+      expectation  control;
+      reply_packet reply;
+      event_packet found;
+      test_record  record;
+      logic [63:0] payload[$];
+      logic [63:0] status;
+      logic [47:0] now;
+      longint      start_words;
+      realtime     limit;
+      realtime     taken;
+      int          started;
+      int          finished_count;
+      int          misses;
+
+      write_register(REGISTER_QUIESCE_TIMEOUT, 64'd2000);
+      arm(core, set, 0, -1);
+      plans[core].ack_never = 1;
+      started = logs[core].started;
+      finished_count = logs[core].finished.size();
+      now = timebase_now();
+      write_descriptor(core, core, set.header_index, 1, 1000000, 1000, now);
+      wait_started(core, started + 1, 10000.0);
+      for (int d = 0; d < DESCRIPTORS; d++)
+        if (d != core) batch.push_back(post_descriptor(d, d % 4, set.header_index, 1, 1000000, 1, now));
+      foreach (batch[i]) settle(batch[i], reply);
+
+      // Misses, then the events-lost clear, with the egress port blocked
+      agent.ready_low = 1;
+      repeat (4) @(posedge vif.clk_fabric);
+      send_ticks(1);
+      repeat (200) @(posedge vif.clk_core);
+      start_words = agent.words_sent;
+      payload.push_back(64'h5);
+      control = post_request(REG_WRITE, 1, REGISTER_CONTROL, payload, STATUS_OK, "CONTROL 0x5 ahead of a quiesce timeout");
+      limit = $realtime + 2000.0;
+      while (agent.words_sent < start_words + 2 && $realtime < limit) @(posedge vif.clk_fabric);
+      taken = $realtime;
+
+      wait_finished(core, finished_count + 1, 40000.0, record);
+      if (record != null)
+        check(!record.acknowledged && !record.complete && record.request_fall_time > taken,
+              {label, ": the quiesce timeout did not come after the events-lost clear"});
+      repeat (20) @(posedge vif.clk_core);
+      agent.ready_low = 0;
+      settle(control, reply);
+
+      misses = 0;
+      forever begin
+        agent.await_event(DEADLINE_MISS, -1, 0.0, found);
+        if (found == null) break;
+        misses++;
+      end
+      check(misses < DESCRIPTORS - 1, $sformatf("%s: all %0d misses were sent, so the queue was never full", label, misses));
+      check(agent.count_events(QUIESCE_TIMEOUT, core) == 0,
+            $sformatf("%s: the quiesce timeout event was not lost%s", label, pending_events(core)));
+      read_register(REGISTER_STATUS, status);
+      check(status[63:48] == expected && status[47:32] == 16'd1,
+            $sformatf("%s: STATUS %h, flags %h and one lost event expected", label, status, expected));
+      note($sformatf("%s: quiesce timeout dropped behind %0d misses sent, STATUS %h", label, misses, status));
+      disable_descriptor(core);
+      write_register(REGISTER_QUIESCE_TIMEOUT, 64'd64);
     endtask
 
     task automatic outcome_test(pattern_set set, int core, bit failing);
@@ -1834,9 +1950,10 @@
     task automatic run_outcome();
       pattern_set  short_set;
       logic [63:0] id;
-      logic [7:0]  previous;
-      logic [7:0]  expected;
-      logic [7:0]  own;
+      logic [15:0] previous;
+      logic [15:0] expected;
+      logic [15:0] own;
+      logic [15:0] abandoned;
       realtime     limit;
       string       label;
       int          operation;
@@ -1863,10 +1980,11 @@
       previous = '0;
       foreach (outcome_steps[i]) begin
         operation = int'(outcome_steps[i][31:24]);
-        core = int'(outcome_steps[i][9:8]);
-        failing = outcome_steps[i][16];
-        expected = outcome_steps[i][7:0];
+        core = int'(outcome_steps[i][17:16]);
+        failing = outcome_steps[i][20];
+        expected = outcome_steps[i][15:0];
         own = outcome_bit(core, failing);
+        abandoned = abandoned_bit(core);
         label = $sformatf("outcome step %0d (%h)", i, outcome_steps[i]);
         case (operation)
           STEP_TEST: begin
@@ -1875,15 +1993,19 @@
             check_outcome(expected, label);
           end
           STEP_CLEAR: begin
-            check(expected == 8'd0, {label, ": case file keeps flags after the clear"});
+            check(expected == 16'd0, {label, ": case file keeps flags after the clear"});
             outcome_clear(previous, expected, label);
           end
           STEP_COLLISION: begin
             check(expected == own, {label, ": case file does not keep the flag of the test alone"});
-            outcome_collision(short_set, core, failing, expected, label);
+            outcome_collision(short_set, core, failing, 0, expected, label);
+          end
+          STEP_WAKE_CLEAR: begin
+            check(expected == abandoned, {label, ": case file does not keep the flag of the wake abort alone"});
+            outcome_collision(short_set, core, 0, 1, expected, label);
           end
           STEP_CORE_RESET: begin
-            check(expected == 8'd0, {label, ": case file keeps flags after a core reset"});
+            check(expected == 16'd0, {label, ": case file keeps flags after a core reset"});
             outcome_core_reset(short_set, core, expected, label);
           end
           STEP_FABRIC_RESET: begin
@@ -1895,19 +2017,23 @@
             check_outcome(expected, label);
           end
           STEP_ID: begin
-            check(expected == VERSION, {label, ": case file has another version"});
+            check(expected == 16'(VERSION), {label, ": case file has another version"});
             read_register(REGISTER_ID, id);
-            check(id == {32'd0, 16'h1570, expected, 8'(DESCRIPTORS)}, $sformatf("%s: ID register %h", label, id));
+            check(id == {32'd0, 16'h1570, VERSION, 8'(DESCRIPTORS)}, $sformatf("%s: ID register %h", label, id));
             expected = previous;
           end
           STEP_WAKE: begin
-            check(expected == previous, {label, ": case file sets a flag on a wake abort"});
+            check(expected == (previous | abandoned), {label, ": case file does not set the flag of a wake abort"});
             outcome_abort(short_set, core, WAKE_ABORT, expected, label);
           end
           STEP_QUIESCE: begin
-            check(expected == previous, {label, ": case file sets a flag on a quiesce timeout"});
+            check(expected == (previous | abandoned), {label, ": case file does not set the flag of a quiesce timeout"});
             outcome_abort(short_set, core, QUIESCE_TIMEOUT, expected, label);
           end
+          STEP_DROPPED: begin
+            check(expected == (previous | abandoned), {label, ": case file does not set the flag of a dropped quiesce timeout"});
+            outcome_dropped(short_set, core, expected, label);
+          end
           default: fail({label, ": unknown step"});
         endcase
         previous = expected;
--- a/tb/ist_tb.sv
+++ b/tb/ist_tb.sv
@@ -139,11 +139,23 @@
   end
 
   // Case files
-  localparam string CASE_FOLDER = "tests/cases";
-
   logic [63:0]  case_image[0:8191];
   logic [31:0]  step_image[0:1023];
 
+  // Runs start in the project root, where tests/cases holds the cases of the frozen sources. A patched copy of the
+  // bench must read the cases that its own model wrote, so the folder is taken from the path of this file.
+  function automatic string case_path(string name);
+    string source;
+    int    slashes;
+    source = `__FILE__;
+    slashes = 0;
+    for (int i = source.len() - 1; i >= 0; i--) begin
+      if (source[i] == "/") slashes++;
+      if (slashes == 2) return {source.substr(0, i), "tests/cases/", name};
+    end
+    return {"tests/cases/", name};
+  endfunction
+
   function automatic bit case_present(string path);
     int handle;
     handle = $fopen(path, "r");
@@ -172,7 +184,7 @@
     int          faults;
     int          line;
 
-    path = {CASE_FOLDER, "/set_", name, ".hex"};
+    path = case_path({"set_", name, ".hex"});
     if (!case_present(path)) return;
     foreach (case_image[i]) case_image[i] = '0;
     $readmemh(path, case_image);
@@ -217,7 +229,7 @@
     int      starts;
     int      line;
 
-    path = {CASE_FOLDER, "/edf_", name, ".hex"};
+    path = case_path({"edf_", name, ".hex"});
     if (!case_present(path)) return;
     foreach (case_image[i]) case_image[i] = '0;
     $readmemh(path, case_image);
@@ -241,7 +253,7 @@
   // Steps of the outcome case, up to the first word without an operation
   task automatic read_outcome();
     string path;
-    path = {CASE_FOLDER, "/outcome.hex"};
+    path = case_path("outcome.hex");
     if (!case_present(path)) return;
     foreach (step_image[i]) step_image[i] = '0;
     $readmemh(path, step_image);
