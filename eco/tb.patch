--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,11 +11,14 @@
 the block passes or fails is confirmed against the golden signatures of the
 case file. The packet agent (``ist_agent_pkg``) sends requests and assembles
 every egress word into replies and events, and the runs in ``ist_runs_pkg``
-compare them with the *Pitlochry-IST Interface*. Pattern sets and scheduling
-scenarios are read from ``tests/cases``, which the reference model generates.
+compare them with the *Pitlochry-IST Interface*. Pattern sets, scheduling
+scenarios and the outcome case are read from ``build/eco/src/tests/cases``,
+which the patched reference model writes into the patched sources. This bench
+is for version 2, so it expects 2 in ID[15:8].
 
 A run is chosen with ``+test=NAME``, and every run starts with a reset of both
-domains and a check of the reset values of the registers. A run passes when
+domains and a check of the reset values of the registers, outcome flags
+included. A run passes when
 its last line is ``BENCH PASS``. A watchdog fails any run that has not
 finished after 1 ms of simulated time.
 
@@ -75,8 +78,9 @@
      - A fault on each core, one in the last pattern, the log filling past 256
        entries while it is read, the overflow flag, the clear, events lost
        with the egress blocked, and a test with more failing checkpoints than
-       the event field holds.
-     - 132 us
+       the event field holds. Then, after a reset of both domains, the steps
+       of case ``outcome`` (section Outcome flags).
+     - 209 us
    * - ``core_reset``
      - Core-domain reset in mid-packet, in mid-test and during a held reply.
        Outputs clear at once, isolation holds until the acknowledge is sampled
@@ -99,6 +103,70 @@
        with a release just after it.
      - 32 us
 
+Outcome flags
+=============
+
+Case ``outcome`` is a list of steps, one 32-bit word each, with the value that
+STATUS[55:48] must hold after the step. The bench plays them at the end of
+``fail_log`` with set ``short`` and descriptor N for core N. The ticks stand
+still between steps, so an aborted or timed-out test is never retried.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 8 92
+
+   * - Step
+     - What the bench does
+   * - 0x01
+     - One test on the core, with a fault when it is to fail, checked end to
+       end.
+   * - 0x02
+     - CONTROL 0x7, which must leave the flags alone, then CONTROL 0x9. CONTROL
+       then reads 0x1.
+   * - 0x03
+     - The clear in the cycle of a test end, found as described below.
+   * - 0x04
+     - A core-domain reset at shift 12 of a test. A STATUS read is offered
+       while the reset holds ingress, so the port takes it in the first cycle
+       after the reset.
+   * - 0x05
+     - A fabric-domain reset at shift 12 of a test, held until the test has
+       ended, with a STATUS read offered in the same way. The test's end event
+       must come after the reset.
+   * - 0x06
+     - A STATUS read. Bits 63:56 must read 0.
+   * - 0x07
+     - An ID read, compared as a whole word.
+   * - 0x08, 0x09
+     - A test that a wake aborts after 10 shifts, or one that is never
+       acknowledged, with its WAKE_ABORT or QUIESCE_TIMEOUT event.
+
+The interface gives no fixed number of clk_core cycles from a word at the
+packet port to the edge at which the command unit takes it, so a CONTROL
+write cannot be aimed at a given cycle from the ports. We find that cycle with
+a sweep, and tell each trial's side of the clear from the events-lost count.
+In each trial the test is held in its release with the egress port blocked,
+and the deadline misses of the other eleven descriptors fill the event queue,
+so the test's end event is dropped. The CONTROL word 0xD clears the flags and
+the events-lost count on the same edge, and a dropped end sets its flag on the
+edge at which it is dropped. Afterwards the count is therefore 1 when the end
+came on or after the edge of the clear and 0 when it came before, and the
+test's flag must agree with it.
+
+The clk_fabric edge that takes the CONTROL word is chosen to lie 0.05 to
+1.6 ns before a clk_core edge, so that the two clocks interleave alike in
+every trial and the clear falls on the same clk_core edge counted from there.
+Trial k drops the acknowledge on edge k of that count, from k = -6 until a
+trial keeps its flag, and isolation must fall exactly one edge later in each
+trial than in the one before. The first trial that keeps its flag ended on the
+edge of the clear, because the trial before it ended one edge earlier and
+missed it. That trial is repeated after a test on the next core has set
+another flag, and only the test's own flag may remain. With this RTL the
+boundary is at k = 0 in both collisions of the case::
+
+  outcome step 13 (03000102): acknowledge dropped at edge -1, isolation fell at edge 2, flags 00, events lost 0
+  outcome step 13 (03000102): acknowledge dropped at edge 0, isolation fell at edge 3, flags 02, events lost 1
+
 Mutants that no short run reaches
 =================================
 
--- a/tb/ist_bench_pkg.sv
+++ b/tb/ist_bench_pkg.sv
@@ -338,7 +338,8 @@
   endclass
 
   // Case files, read once by the testbench top
-  pattern_set sets[string];
-  scenario    scenarios[string];
+  pattern_set  sets[string];
+  scenario     scenarios[string];
+  logic [31:0] outcome_steps[$];
 
 endpackage
--- a/tb/ist_runs_pkg.sv
+++ b/tb/ist_runs_pkg.sv
@@ -9,6 +9,18 @@
 
   localparam int DESCRIPTORS = ist_pkg::IST_DESCRIPTORS;
   localparam realtime REPLY_TIMEOUT = 200000.0;
+  localparam logic [7:0] VERSION = 8'd2;
+
+  // Steps of case file outcome
+  localparam int STEP_TEST         = 1;
+  localparam int STEP_CLEAR        = 2;
+  localparam int STEP_COLLISION    = 3;
+  localparam int STEP_CORE_RESET   = 4;
+  localparam int STEP_FABRIC_RESET = 5;
+  localparam int STEP_STATUS       = 6;
+  localparam int STEP_ID           = 7;
+  localparam int STEP_WAKE         = 8;
+  localparam int STEP_QUIESCE      = 9;
 
   class bench;
     virtual ist_bench_if vif;
@@ -537,10 +549,10 @@
 
       read_registers(REGISTER_ID, 8, values);
       id = values[REGISTER_ID];
-      check(id[31:16] == 16'h1570 && id[15:8] == 8'd1 && id[7:0] == 8'(DESCRIPTORS), $sformatf("ID register %h", id));
-      check(values[REGISTER_CONTROL][2:0] == 3'b000, $sformatf("CONTROL after reset %h", values[REGISTER_CONTROL]));
+      check(id[31:16] == 16'h1570 && id[15:8] == VERSION && id[7:0] == 8'(DESCRIPTORS), $sformatf("ID register %h", id));
+      check(values[REGISTER_CONTROL][3:0] == 4'b0000, $sformatf("CONTROL after reset %h", values[REGISTER_CONTROL]));
       check(values[REGISTER_STATUS][0] == 1'b0 && values[REGISTER_STATUS][11:8] == 4'd0 && values[REGISTER_STATUS][25:16] == 10'd0 &&
-            values[REGISTER_STATUS][47:32] == 16'd0, $sformatf("STATUS after reset %h", values[REGISTER_STATUS]));
+            values[REGISTER_STATUS][63:32] == 32'd0, $sformatf("STATUS after reset %h", values[REGISTER_STATUS]));
       check(values[REGISTER_TIMEBASE][47:0] == 48'd0, $sformatf("TIMEBASE after reset %h", values[REGISTER_TIMEBASE]));
       check(values[REGISTER_QUIESCE_TIMEOUT][15:0] == 16'd1024, $sformatf("QUIESCE_TIMEOUT after reset %h", values[REGISTER_QUIESCE_TIMEOUT]));
       check(values[REGISTER_RELEASE_TIMEOUT][15:0] == 16'd1024, $sformatf("RELEASE_TIMEOUT after reset %h", values[REGISTER_RELEASE_TIMEOUT]));
@@ -1499,6 +1511,408 @@
       end
       check_status(0, 0, 256, 1, 0, "fail_log after the long set");
       disable_descriptor(9);
+
+      run_outcome();
+    endtask
+
+    // Outcome flags, STATUS[55:48]
+    function automatic logic [7:0] outcome_bit(int core, bit failing);
+      return 8'b1 << (failing ? core + 4 : core);
+    endfunction
+
+    task automatic check_outcome(logic [7:0] expected, string label);
+      logic [63:0] status;
+      read_register(REGISTER_STATUS, status);
+      check(status[55:48] == expected && status[63:56] == 8'd0,
+            $sformatf("%s: STATUS %h, outcome flags %b expected", label, status, expected));
+    endtask
+
+    // Short timeouts, and no retry, since the ticks stand still between steps
+    task automatic outcome_settings();
+      logic [63:0] values[$];
+      values.push_back(64'd64);
+      values.push_back(64'd4000);
+      values.push_back(64'd1000000);
+      write_registers(REGISTER_QUIESCE_TIMEOUT, values);
+      write_register(REGISTER_CONTROL, 64'd1);
+    endtask
+
+    task automatic send_ticks(int count);
+      @(posedge vif.clk_core);
+      #1.0;
+      tick_period = 1;
+      repeat (count) @(posedge vif.clk_core);
+      #1.0;
+      tick_period = 0;
+    endtask
+
+    task automatic outcome_clear(logic [7:0] previous, logic [7:0] expected, string label);
+      logic [63:0] value;
+      write_register(REGISTER_CONTROL, 64'h7);
+      check_outcome(previous, {label, " after CONTROL 0x7"});
+      write_register(REGISTER_CONTROL, 64'h9);
+      read_register(REGISTER_CONTROL, value);
+      check(value[3:0] == 4'b0001, $sformatf("%s: CONTROL reads %h after the outcome clear", label, value));
+      check_outcome(expected, label);
+    endtask
+
+    task automatic outcome_core_reset(pattern_set set, int core, logic [7:0] expected, string label);
+      expectation  item;
+      reply_packet reply;
+      event_packet found;
+      test_record  record;
+      logic [63:0] none[$];
+      int          finished_count;
+
+      arm(core, set, 0, -1);
+      plans[core].cut_expected = 1;
+      plans[core].release_delay = 2;
+      finished_count = logs[core].finished.size();
+      write_descriptor(core, core, set.header_index, 1, 1000000, 1000, timebase_now());
+      wait_shifts(core, 12, 20000.0);
+      #1.9;
+      assert_core_reset(label);
+      while (vif.pkt_in_ready) @(posedge vif.clk_fabric);
+      item = post_request(REG_READ, 1, REGISTER_STATUS, none, STATUS_OK, {label, ": STATUS in the first cycle after the reset"});
+      item.data.push_back({8'd0, expected, 48'd0});
+      item.data_mask.push_back(64'hFFFF_0000_0000_0000);
+      #120.0;
+      release_core_reset();
+      expect_event(RESET_CORE, -1, -1, -1, 5000.0, found);
+      settle(item, reply);
+      wait_finished(core, finished_count + 1, 2000.0, record);
+      if (record != null) check(record.cut && !record.complete, {label, ": the test was not cut"});
+      outcome_settings();
+    endtask
+
+    // The reset is held until the test has ended, so the first read after it finds the flag of a test whose end
+    // event is still waiting in the queue
+    task automatic outcome_fabric_reset(pattern_set set, int core, bit failing, logic [7:0] expected, string label);
+      expectation  item;
+      reply_packet reply;
+      event_packet found;
+      test_record  record;
+      logic [63:0] none[$];
+      logic [63:0] bitmap;
+      int          finished_count;
+      realtime     released;
+
+      arm(core, set, 0, failing ? 0 : -1);
+      bitmap = failing ? set.fault_bitmap[0] : '0;
+      finished_count = logs[core].finished.size();
+      write_descriptor(core, core, set.header_index, 1, 1000000, 1000, timebase_now());
+      wait_shifts(core, 12, 20000.0);
+      #2.3;
+      assert_fabric_reset(label);
+      item = post_request(REG_READ, 1, REGISTER_STATUS, none, STATUS_OK, {label, ": STATUS in the first cycle after the reset"});
+      item.data.push_back({8'd0, expected, 48'd0});
+      item.data_mask.push_back(64'hFFFF_0000_0000_0000);
+      wait_finished(core, finished_count + 1, 5000.0, record);
+      #50.0;
+      vif.rst_fabric_n = 1'b1;
+      released = $realtime;
+      expect_event(RESET_FABRIC, -1, -1, -1, 5000.0, found);
+      settle(item, reply);
+      expect_test_end(core, core, set.header_index, bitmap, 5000.0, found);
+      if (found != null) check(found.arrival > released, {label, ": the test end came before the reset ended"});
+      check_stream(record, set, label);
+    endtask
+
+    task automatic outcome_abort(pattern_set set, int core, int code, logic [7:0] expected, string label);
+      event_packet found;
+      test_record  record;
+      int          finished_count;
+
+      arm(core, set, 0, -1);
+      if (code == WAKE_ABORT) plans[core].wake_after_shifts = 10;
+      else plans[core].ack_never = 1;
+      finished_count = logs[core].finished.size();
+      write_descriptor(core, core, set.header_index, 1, 1000000, 1000, timebase_now());
+      expect_event(code, core, core, set.header_index, 20000.0, found);
+      wait_finished(core, finished_count + 1, 2000.0, record);
+      if (record != null) check(!record.complete, {label, ": the test ran to its end"});
+      disable_descriptor(core);
+      check_outcome(expected, label);
+    endtask
+
+    // One test end against one outcome clear, with the end event dropped by a full queue. The CONTROL word 0xD
+    // also clears the events-lost count, so that count afterwards tells on which side of the clear the end came.
+    task automatic collision_trial(pattern_set set, int core, bit failing, int offset, output int fall,
+                                   output logic [63:0] status);
+      expectation  batch[$];
+      expectation  control;
+      reply_packet reply;
+      event_packet found;
+      test_record  record;
+      logic [63:0] payload[$];
+      logic [47:0] now;
+      int          started;
+      int          finished_count;
+      int          misses;
+      longint      start_words;
+      realtime     limit;
+      realtime     core_edge;
+      realtime     core_step;
+      realtime     fabric_edge;
+      realtime     fabric_step;
+      realtime     post_time;
+      realtime     taken_time;
+      realtime     taken_seen;
+      realtime     reference;
+      realtime     release_time;
+      realtime     lead;
+      realtime     fall_time;
+
+      fall = -1000;
+      status = '0;
+      arm(core, set, 0, failing ? 0 : -1);
+      plans[core].release_delay = 0;
+      plans[core].release_hold = 1;
+      started = logs[core].started;
+      finished_count = logs[core].finished.size();
+      now = timebase_now();
+      write_descriptor(core, core, set.header_index, 1, 1000000, 1000, now);
+      wait_started(core, started + 1, 10000.0);
+      for (int d = 0; d < DESCRIPTORS; d++)
+        if (d != core) batch.push_back(post_descriptor(d, d % 4, set.header_index, 1, 1000000, 1, now));
+      foreach (batch[i]) settle(batch[i], reply);
+
+      limit = $realtime + 10000.0;
+      while ((logs[core].current == null || logs[core].current.request_fall_time == 0) && $realtime < limit)
+        @(posedge vif.clk_core);
+      if (logs[core].current == null || !logs[core].current.complete) begin
+        fail($sformatf("%s: the test is not held in its release", label_of(core, offset)));
+        plans[core].release_hold = 0;
+        return;
+      end
+
+      // Misses of the other descriptors, one tick on, fill the queue
+      agent.ready_low = 1;
+      repeat (4) @(posedge vif.clk_fabric);
+      send_ticks(1);
+      repeat (200) @(posedge vif.clk_core);
+
+      // The clk_fabric edge that takes the CONTROL word lies 0.05 to 1.6 ns before a clk_core edge, the reference,
+      // so the clocks interleave alike in every trial and the clear comes on the same edge counted from there
+      @(posedge vif.clk_core);
+      core_edge = $realtime;
+      @(posedge vif.clk_core);
+      core_step = $realtime - core_edge;
+      core_edge = $realtime;
+      @(posedge vif.clk_fabric);
+      fabric_edge = $realtime;
+      @(posedge vif.clk_fabric);
+      fabric_step = $realtime - fabric_edge;
+      fabric_edge = $realtime;
+      post_time = 0;
+      for (int m = 1; m <= 1000 && post_time == 0; m++) begin
+        taken_time = fabric_edge + (m + 3) * fabric_step;
+        lead = core_step - (taken_time - core_edge - core_step * $floor((taken_time - core_edge) / core_step));
+        reference = taken_time + lead;
+        release_time = reference + offset * core_step + 1.0;
+        if (lead > 0.05 && lead < 1.6 && release_time > $realtime + 1.0) post_time = fabric_edge + m * fabric_step + 1.0;
+      end
+      if (post_time == 0) begin
+        fail($sformatf("%s: no clk_fabric edge found for the CONTROL word", label_of(core, offset)));
+        plans[core].release_hold = 0;
+        agent.ready_low = 0;
+        return;
+      end
+
+      start_words = agent.words_sent;
+      fall_time = 0;
+      taken_seen = 0;
+      payload.push_back(64'hD);
+      fork
+        begin
+          #(post_time - $realtime);
+          control = post_request(REG_WRITE, 1, REGISTER_CONTROL, payload, STATUS_OK, "CONTROL 0xD against a test end");
+        end
+        begin
+          #(release_time - $realtime);
+          plans[core].release_hold = 0;
+        end
+        begin
+          limit = $realtime + 2000.0;
+          while (agent.words_sent < start_words + 2 && $realtime < limit) begin
+            @(posedge vif.clk_fabric);
+            #0.1;
+          end
+          taken_seen = agent.edge_time;
+        end
+        begin
+          for (int i = 0; i < 400; i++) begin
+            @(posedge vif.clk_core);
+            #0.5;
+            if (!vif.isolate[core]) begin
+              fall_time = $realtime - 0.5;
+              break;
+            end
+          end
+        end
+      join
+      check(taken_seen > taken_time - 0.01 && taken_seen < taken_time + 0.01,
+            $sformatf("%s: CONTROL word taken at %0.3f ns, %0.3f ns planned", label_of(core, offset), taken_seen, taken_time));
+      check(fall_time > 0, $sformatf("%s: isolation did not fall", label_of(core, offset)));
+      if (fall_time > 0) fall = int'($floor((fall_time - reference) / core_step + 0.5));
+
+      wait_finished(core, finished_count + 1, 2000.0, record);
+      check_stream(record, set, label_of(core, offset));
+      if (record != null)
+        check(record.mismatches == (failing ? set.fault_bitmap[0] : '0),
+              $sformatf("%s: bench model fails checkpoints %h", label_of(core, offset), record.mismatches));
+      repeat (20) @(posedge vif.clk_core);
+      agent.ready_low = 0;
+      settle(control, reply);
+
+      // Queued events went out ahead of the reply
+      misses = 0;
+      forever begin
+        agent.await_event(DEADLINE_MISS, -1, 0.0, found);
+        if (found == null) break;
+        misses++;
+      end
+      check(misses < DESCRIPTORS - 1,
+            $sformatf("%s: all %0d misses were sent, so the queue was never full", label_of(core, offset), misses));
+      check(agent.count_events(failing ? TEST_FAIL : TEST_PASS, core) == 0,
+            $sformatf("%s: the test end event was not lost%s", label_of(core, offset), pending_events(core)));
+      read_register(REGISTER_STATUS, status);
+    endtask
+
+    function automatic string label_of(int core, int offset);
+      return $sformatf("collision on core %0d, acknowledge dropped at edge %0d", core, offset);
+    endfunction
+
+    // Trials one clk_core cycle apart, up to the first end that keeps its flag, which came on the edge of the
+    // clear. That trial is repeated with another flag set beforehand.
+    task automatic outcome_collision(pattern_set set, int core, bit failing, logic [7:0] expected, string label);
+      localparam int FIRST = -6;
+      logic [7:0]  own;
+      logic [63:0] status;
+      int          fall;
+      int          first_fall;
+      int          boundary;
+      bit          kept;
+      bit          counted;
+
+      own = outcome_bit(core, failing);
+      boundary = FIRST - 1;
+      first_fall = 0;
+      for (int offset = FIRST; offset <= 30 && boundary < FIRST; offset++) begin
+        collision_trial(set, core, failing, offset, fall, status);
+        if (offset == FIRST) first_fall = fall;
+        kept = status[55:48] == own;
+        counted = status[47:32] == 16'd1;
+        check(status[55:48] == 8'd0 || kept, $sformatf("%s: STATUS %h after trial %0d", label, status, offset));
+        check(status[47:32] <= 16'd1, $sformatf("%s: STATUS %h, more than one lost event after the clear", label, status));
+        check(kept == counted, $sformatf("%s: STATUS %h, flag %0d but lost count %0d after trial %0d", label, status, kept,
+                                         status[47:32], offset));
+        check(fall == first_fall + offset - FIRST,
+              $sformatf("%s: isolation fell at edge %0d in trial %0d, %0d in trial %0d", label, fall, offset, first_fall, FIRST));
+        note($sformatf("%s: acknowledge dropped at edge %0d, isolation fell at edge %0d, flags %h, events lost %0d",
+                       label, offset, fall, status[55:48], status[47:32]));
+        if (kept) boundary = offset;
+      end
+      check(boundary > FIRST, $sformatf("%s: no trial ended before the clear", label));
+      if (boundary < FIRST) return;
+
+      outcome_test(set, (core + 1) % 4, !failing);
+      collision_trial(set, core, failing, boundary, fall, status);
+      check(status[55:48] == expected && status[47:32] == 16'd1 && fall == first_fall + boundary - FIRST,
+            $sformatf("%s: STATUS %h, flags %b expected, isolation fell at edge %0d", label, status, expected, fall));
+      note($sformatf("%s: clear and test end in one cycle with the acknowledge dropped at edge %0d, isolation fell at edge %0d",
+                     label, boundary, fall));
+    endtask
+
+    task automatic outcome_test(pattern_set set, int core, bit failing);
+      event_packet found;
+      test_record  record;
+      run_test(core, core, set.header_index, set, 0, failing ? 0 : -1, 20000.0, found, record);
+    endtask
+
+    // The case starts from a reset of both domains
+    task automatic run_outcome();
+      pattern_set  short_set;
+      logic [63:0] id;
+      logic [7:0]  previous;
+      logic [7:0]  expected;
+      logic [7:0]  own;
+      realtime     limit;
+      string       label;
+      int          operation;
+      int          core;
+      bit          failing;
+
+      short_set = sets["short"];
+      if (short_set == null || outcome_steps.size() == 0) return;
+      tick_period = 0;
+      vif.rst_core_n = 1'b0;
+      vif.rst_fabric_n = 1'b0;
+      agent.abort_packet = 1;
+      #60.0;
+      vif.rst_fabric_n = 1'b1;
+      #13.1;
+      release_core_reset();
+      limit = $realtime + 2000.0;
+      while (!vif.pkt_in_ready && $realtime < limit) @(posedge vif.clk_fabric);
+      drain_reset_events("outcome");
+      check_reset_values("outcome");
+      load_set(short_set);
+      outcome_settings();
+
+      previous = '0;
+      foreach (outcome_steps[i]) begin
+        operation = int'(outcome_steps[i][31:24]);
+        core = int'(outcome_steps[i][9:8]);
+        failing = outcome_steps[i][16];
+        expected = outcome_steps[i][7:0];
+        own = outcome_bit(core, failing);
+        label = $sformatf("outcome step %0d (%h)", i, outcome_steps[i]);
+        case (operation)
+          STEP_TEST: begin
+            check(expected == (previous | own), {label, ": case file does not set the flag of the test"});
+            outcome_test(short_set, core, failing);
+            check_outcome(expected, label);
+          end
+          STEP_CLEAR: begin
+            check(expected == 8'd0, {label, ": case file keeps flags after the clear"});
+            outcome_clear(previous, expected, label);
+          end
+          STEP_COLLISION: begin
+            check(expected == own, {label, ": case file does not keep the flag of the test alone"});
+            outcome_collision(short_set, core, failing, expected, label);
+          end
+          STEP_CORE_RESET: begin
+            check(expected == 8'd0, {label, ": case file keeps flags after a core reset"});
+            outcome_core_reset(short_set, core, expected, label);
+          end
+          STEP_FABRIC_RESET: begin
+            check(expected == (previous | own), {label, ": case file does not keep the flags and the test through a fabric reset"});
+            outcome_fabric_reset(short_set, core, failing, expected, label);
+          end
+          STEP_STATUS: begin
+            check(expected == previous, {label, ": case file changes the flags on a read"});
+            check_outcome(expected, label);
+          end
+          STEP_ID: begin
+            check(expected == VERSION, {label, ": case file has another version"});
+            read_register(REGISTER_ID, id);
+            check(id == {32'd0, 16'h1570, expected, 8'(DESCRIPTORS)}, $sformatf("%s: ID register %h", label, id));
+            expected = previous;
+          end
+          STEP_WAKE: begin
+            check(expected == previous, {label, ": case file sets a flag on a wake abort"});
+            outcome_abort(short_set, core, WAKE_ABORT, expected, label);
+          end
+          STEP_QUIESCE: begin
+            check(expected == previous, {label, ": case file sets a flag on a quiesce timeout"});
+            outcome_abort(short_set, core, QUIESCE_TIMEOUT, expected, label);
+          end
+          default: fail({label, ": unknown step"});
+        endcase
+        previous = expected;
+      end
+      note($sformatf("outcome: %0d steps", outcome_steps.size()));
     endtask
 
     // Core reset outputs clear at once, isolation kept
@@ -1520,8 +1934,9 @@
       logic [63:0] values[$];
       logic [63:0] words[$];
       read_registers(REGISTER_ID, 8, values);
-      check(values[REGISTER_CONTROL][2:0] == 3'b000 && values[REGISTER_STATUS][0] == 1'b0 &&
-            values[REGISTER_STATUS][25:16] == 10'd0 && values[REGISTER_TIMEBASE][47:0] == 48'd0 &&
+      check(values[REGISTER_CONTROL][3:0] == 4'b0000 && values[REGISTER_STATUS][0] == 1'b0 &&
+            values[REGISTER_STATUS][25:16] == 10'd0 && values[REGISTER_STATUS][63:48] == 16'd0 &&
+            values[REGISTER_TIMEBASE][47:0] == 48'd0 &&
             values[REGISTER_QUIESCE_TIMEOUT][15:0] == 16'd1024 && values[REGISTER_RELEASE_TIMEOUT][15:0] == 16'd1024 &&
             values[REGISTER_RETRY_DELAY][31:0] == 32'd16,
             $sformatf("%s: registers %p", label, values));
@@ -1898,8 +2313,8 @@
       end
       shadow[REGISTER_ID] = id;
       shadow_mask[REGISTER_ID] = 64'hFFFF_FFFF;
-      shadow_mask[REGISTER_CONTROL] = 64'h7;
-      shadow_mask[REGISTER_STATUS] = 64'h0000_FFFF_03FF_0F01;
+      shadow_mask[REGISTER_CONTROL] = 64'hF;
+      shadow_mask[REGISTER_STATUS] = 64'hFFFF_FFFF_03FF_0F01;
       shadow_mask[REGISTER_TIMEBASE] = 64'hFFFF_FFFF_FFFF;
       shadow[REGISTER_QUIESCE_TIMEOUT] = 64'd1024;
       shadow_mask[REGISTER_QUIESCE_TIMEOUT] = 64'hFFFF;
--- a/tb/ist_tb.sv
+++ b/tb/ist_tb.sv
@@ -138,8 +138,11 @@
     end
   end
 
-  // Case files
+  // Case files, as the patched reference model writes them into the patched sources
+  localparam string CASE_FOLDER = "build/eco/src/tests/cases";
+
   logic [63:0]  case_image[0:8191];
+  logic [31:0]  step_image[0:1023];
 
   function automatic bit case_present(string path);
     int handle;
@@ -169,7 +172,7 @@
     int          faults;
     int          line;
 
-    path = {"tests/cases/set_", name, ".hex"};
+    path = {CASE_FOLDER, "/set_", name, ".hex"};
     if (!case_present(path)) return;
     foreach (case_image[i]) case_image[i] = '0;
     $readmemh(path, case_image);
@@ -214,7 +217,7 @@
     int      starts;
     int      line;
 
-    path = {"tests/cases/edf_", name, ".hex"};
+    path = {CASE_FOLDER, "/edf_", name, ".hex"};
     if (!case_present(path)) return;
     foreach (case_image[i]) case_image[i] = '0;
     $readmemh(path, case_image);
@@ -235,6 +238,20 @@
     scenarios[name] = item;
   endtask
 
+  // Steps of the outcome case, up to the first word without an operation
+  task automatic read_outcome();
+    string path;
+    path = {CASE_FOLDER, "/outcome.hex"};
+    if (!case_present(path)) return;
+    foreach (step_image[i]) step_image[i] = '0;
+    $readmemh(path, step_image);
+    foreach (step_image[i]) begin
+      if (step_image[i][31:24] == 8'd0) break;
+      outcome_steps.push_back(step_image[i]);
+    end
+    check(outcome_steps.size() > 0, "case outcome has no steps");
+  endtask
+
   task automatic read_cases();
     read_set("full", 0, 'h1C0, 128, 24, 6, 0);
     read_set("short", 3, 'h900, 8, 4, 1, 16);
@@ -243,6 +260,7 @@
     read_set("next", 6, 'hD00, 128, 8, 4, 40);
     read_scenario("basic");
     read_scenario("wrap");
+    read_outcome();
   endtask
 
   initial begin
