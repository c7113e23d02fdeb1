// Runs of the top-level testbench
package ist_runs_pkg;

  import ist_bench_pkg::*;
  import ist_agent_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int DESCRIPTORS = ist_pkg::IST_DESCRIPTORS;
  localparam realtime REPLY_TIMEOUT = 200000.0;
  localparam logic [7:0] VERSION = 8'd3;

  // Steps of case file outcome
  localparam int STEP_TEST         = 1;
  localparam int STEP_CLEAR        = 2;
  localparam int STEP_COLLISION    = 3;
  localparam int STEP_CORE_RESET   = 4;
  localparam int STEP_FABRIC_RESET = 5;
  localparam int STEP_STATUS       = 6;
  localparam int STEP_ID           = 7;
  localparam int STEP_WAKE         = 8;
  localparam int STEP_QUIESCE      = 9;
  localparam int STEP_WAKE_CLEAR   = 10;
  localparam int STEP_DROPPED      = 11;

  class bench;
    virtual ist_bench_if vif;
    packet_agent         agent;
    real                 core_period = 8.333;

    // Timebase ticks, one clk_core cycle high every tick_period cycles
    int          tick_period = 0;
    int          tick_count = 0;
    longint      ticks_sent = 0;
    logic [47:0] timebase_base = '0;
    longint      ticks_at_base = 0;
    int          core_reset_edges = 0;
    realtime     run_deadline = 1000000.0;

    // Load traffic of the full-load run
    bit         traffic_on = 0;
    realtime    traffic_start = 0;
    realtime    traffic_end = 0;
    expectation traffic_items[$];

    // Register and descriptor contents expected by the backpressure run
    logic [63:0] shadow[16];
    logic [63:0] shadow_mask[16];
    logic [63:0] shadow_descriptor[int][3];

    function new(virtual ist_bench_if bus, real period);
      vif = bus;
      core_period = period;
      agent = new(bus);
    endfunction

    // Background processes of every run
    task automatic start();
      vif.rst_core_n = 1'b1;
      vif.rst_fabric_n = 1'b1;
      vif.checks_on = 1'b0;
      vif.timebase_tick = 1'b0;
      vif.test_mode = 1'b0;
      agent.start();
      fork
        tick_loop();
        core_reset_watch();
        watchdog();
      join_none
    endtask

    task automatic tick_loop();
      forever begin
        @(posedge vif.clk_core);
        if (tick_period > 0 && tick_count + 1 >= tick_period) begin
          vif.timebase_tick <= 1'b1;
          tick_count = 0;
          ticks_sent++;
        end else begin
          vif.timebase_tick <= 1'b0;
          tick_count = (tick_period > 0) ? tick_count + 1 : 0;
        end
      end
    endtask

    // Ingress must stop within a few clk_fabric edges of a core reset
    task automatic core_reset_watch();
      forever begin
        @(posedge vif.clk_fabric);
        if (!vif.rst_core_n && vif.rst_fabric_n && vif.checks_on) begin
          core_reset_edges++;
          if (core_reset_edges > 4 && vif.pkt_in_ready)
            fail($sformatf("pkt_in_ready still high %0d clk_fabric edges into a core reset", core_reset_edges));
        end else begin
          core_reset_edges = 0;
        end
      end
    endtask

    // Each run of a list gets 1 ms from its own start
    task automatic watchdog();
      while ($realtime < run_deadline) #(run_deadline - $realtime);
      fail("watchdog: the run did not finish within 1 ms of simulated time");
      verdict();
    endtask

    // One run, or a list of runs separated by commas, each from its own reset of both domains
    task automatic run(string tests);
      string   names[$];
      int      first;
      realtime started;

      first = 0;
      for (int i = 0; i <= tests.len(); i++) begin
        if (i == tests.len() || tests[i] == ",") begin
          names.push_back(tests.substr(first, i - 1));
          first = i + 1;
        end
      end

      foreach (names[i]) begin
        if (i > 0) next_run();
        started = $realtime;
        run_deadline = started + 1000000.0;
        note($sformatf("run %s, clk_core period %0.3f ns", names[i], core_period));
        case (names[i])
          "full_load":          run_full_load();
          "quarter_rate":       run_quarter_rate();
          "half_rate":          run_half_rate();
          "idle":               run_idle();
          "sched":              run_sched();
          "hung":               run_hung();
          "wake":               run_wake();
          "fail_log":           run_fail_log();
          "core_reset":         run_core_reset();
          "fabric_reset":       run_fabric_reset();
          "backpressure":       run_backpressure();
          "wrap":               run_wrap();
          "single_miss":        run_single_miss();
          "handshake_timeouts": run_handshake_timeouts();
          "write_reply":        run_write_reply();
          "empty_set":          run_empty_set();
          "stale_acknowledge":  run_stale_acknowledge();
          "core_reset_load":    run_core_reset_load();
          "reset_handshake":    run_reset_handshake();
          "miss_failures":      run_miss_failures();
          default:              fail({"unknown test ", names[i]});
        endcase
        finish_run();
        note($sformatf("run %s ended after %0.1f us", names[i], ($realtime - started) / 1000.0));
      end
      verdict();
    endtask

    // Bench state that a run may leave behind, cleared before the next run of a list. The core models'
    // checks pause until bring_up has reset both domains again.
    task automatic next_run();
      vif.checks_on = 1'b0;
      tick_period = 0;
      tick_count = 0;
      agent.valid_gap_percent = 0;
      agent.ready_percent = 100;
      agent.ready_low = 0;
      agent.cut_allowed = 0;
      traffic_on = 0;
      traffic_start = 0;
      traffic_end = 0;
      traffic_items.delete();
      repeat (4) @(posedge vif.clk_core);
      timebase_base = '0;
      ticks_at_base = ticks_sent;
    endtask

    function automatic logic [47:0] timebase_now();
      return time_add(timebase_base, ticks_sent - ticks_at_base);
    endfunction

    // Requests and replies
    function automatic bit is_read(logic [3:0] kind);
      return kind == REG_READ || kind == DESC_READ || kind == LOG_READ;
    endfunction

    function automatic expectation post_request(logic [3:0] kind, int length, logic [31:0] address,
                                                logic [63:0] payload[$], int status, string label);
      expectation item;
      logic [7:0] tag;
      item = new;
      item.serial = agent.post(kind, length, address, payload, tag);
      item.kind = kind;
      item.length = length;
      item.address = address;
      item.tag = tag;
      item.status = status;
      item.label = label;
      return item;
    endfunction

    function automatic void check_reply(expectation item, reply_packet reply);
      int expected_length;
      if (reply == null) begin
        fail({"no reply to ", item.label});
        return;
      end
      if (reply.cut) begin
        fail({"reply cut short: ", item.label});
        return;
      end
      if (item.kind >= REG_WRITE && item.kind <= LOG_READ) begin
        check(reply.kind() == int'(is_read(item.kind) ? REPLY_DATA : REPLY_ACK),
              $sformatf("%s: reply type %h", item.label, reply.kind()));
      end else begin
        check(reply.kind() == int'(REPLY_DATA) || reply.kind() == int'(REPLY_ACK),
              $sformatf("%s: reply type %h", item.label, reply.kind()));
      end
      check(reply.tag() == int'(item.tag), $sformatf("%s: tag %0d, request had %0d", item.label, reply.tag(), item.tag));
      check(reply.status() == item.status, $sformatf("%s: status %0d, %0d expected", item.label, reply.status(), item.status));
      check(reply.header[31:0] == item.address, $sformatf("%s: address %h in the reply", item.label, reply.header[31:0]));
      // A read with payload words is still carried out
      expected_length = 0;
      if (is_read(item.kind) && (item.status == STATUS_OK || item.status == STATUS_FRAMING))
        expected_length = (item.kind == DESC_READ) ? 4 : item.length;
      check(reply.length() == expected_length && reply.payload.size() == expected_length,
            $sformatf("%s: reply length %0d with %0d words, %0d expected", item.label, reply.length(), reply.payload.size(), expected_length));
      for (int i = 0; i < item.data.size() && i < reply.payload.size(); i++) begin
        check((reply.payload[i] & item.data_mask[i]) == (item.data[i] & item.data_mask[i]),
              $sformatf("%s: word %0d is %h, %h expected under mask %h", item.label, i, reply.payload[i], item.data[i], item.data_mask[i]));
      end
    endfunction

    task automatic settle(expectation item, output reply_packet reply);
      agent.await_reply(item.serial, REPLY_TIMEOUT, reply);
      check_reply(item, reply);
    endtask

    task automatic request(logic [3:0] kind, int length, logic [31:0] address, logic [63:0] payload[$],
                           int status, string label, output reply_packet reply);
      expectation item;
      item = post_request(kind, length, address, payload, status, label);
      settle(item, reply);
    endtask

    task automatic write_registers(int index, logic [63:0] values[$]);
      reply_packet reply;
      request(REG_WRITE, values.size(), index, values, STATUS_OK, $sformatf("REG_WRITE %0d", index), reply);
    endtask

    task automatic write_register(int index, logic [63:0] value);
      logic [63:0] values[$];
      values.push_back(value);
      write_registers(index, values);
    endtask

    task automatic read_registers(int index, int count, output logic [63:0] values[$]);
      reply_packet reply;
      logic [63:0] none[$];
      request(REG_READ, count, index, none, STATUS_OK, $sformatf("REG_READ %0d", index), reply);
      values.delete();
      if (reply != null) values = reply.payload;
      while (values.size() < count) values.push_back('0);
    endtask

    task automatic read_register(int index, output logic [63:0] value);
      logic [63:0] values[$];
      read_registers(index, 1, values);
      value = values[0];
    endtask

    function automatic logic [63:0] descriptor_word0(int core, int set, bit enable);
      logic [63:0] word;
      word = '0;
      word[1:0] = core[1:0];
      word[15:8] = set[7:0];
      word[16] = enable;
      return word;
    endfunction

    function automatic logic [63:0] descriptor_word1(longint period, longint deadline);
      return {deadline[31:0], period[31:0]};
    endfunction

    task automatic write_descriptor_words(int index, logic [63:0] word0, logic [63:0] word1, logic [63:0] word2);
      reply_packet reply;
      logic [63:0] payload[$];
      payload.push_back(word0);
      payload.push_back(word1);
      payload.push_back(word2);
      request(DESC_WRITE, 3, index, payload, STATUS_OK, $sformatf("DESC_WRITE %0d", index), reply);
    endtask

    task automatic write_descriptor(int index, int core, int set, bit enable, longint period, longint deadline,
                                    logic [47:0] release_time);
      write_descriptor_words(index, descriptor_word0(core, set, enable), descriptor_word1(period, deadline), {16'b0, release_time});
    endtask

    function automatic expectation post_descriptor(int index, int core, int set, bit enable, longint period,
                                                   longint deadline, logic [47:0] release_time);
      logic [63:0] payload[$];
      payload.push_back(descriptor_word0(core, set, enable));
      payload.push_back(descriptor_word1(period, deadline));
      payload.push_back({16'b0, release_time});
      return post_request(DESC_WRITE, 3, index, payload, STATUS_OK, $sformatf("DESC_WRITE %0d", index));
    endfunction

    task automatic disable_descriptor(int index);
      write_descriptor_words(index, '0, '0, '0);
    endtask

    task automatic read_descriptor(int index, output logic [63:0] words[$]);
      reply_packet reply;
      logic [63:0] none[$];
      request(DESC_READ, 4, index, none, STATUS_OK, $sformatf("DESC_READ %0d", index), reply);
      words.delete();
      if (reply != null) words = reply.payload;
      while (words.size() < 4) words.push_back('0);
    endtask

    // Descriptor fields as read back
    task automatic check_descriptor(int index, int core, int set, bit enable, bit running, longint period,
                                    longint deadline, logic [47:0] release_time, string label);
      logic [63:0] words[$];
      logic [47:0] absolute;
      read_descriptor(index, words);
      absolute = time_add(release_time, deadline);
      check(words[0][1:0] == core[1:0] && words[0][15:8] == set[7:0] && words[0][16] == enable && words[0][17] == running,
            $sformatf("%s: descriptor %0d word 0 is %h", label, index, words[0]));
      check(words[1] == descriptor_word1(period, deadline), $sformatf("%s: descriptor %0d word 1 is %h", label, index, words[1]));
      check(words[2][47:0] == release_time,
            $sformatf("%s: descriptor %0d release %0d, %0d expected", label, index, words[2][47:0], release_time));
      check(words[3][47:0] == absolute,
            $sformatf("%s: descriptor %0d deadline %0d, %0d expected", label, index, words[3][47:0], absolute));
    endtask

    task automatic write_block(logic [3:0] kind, int address, logic [63:0] words[$], string label);
      reply_packet reply;
      request(kind, words.size(), address, words, STATUS_OK, label, reply);
    endtask

    task automatic write_header(int index, logic [63:0] word);
      logic [63:0] words[$];
      words.push_back(word);
      write_block(HEADER_WRITE, index, words, $sformatf("HEADER_WRITE %0d", index));
    endtask

    task automatic load_set(pattern_set set);
      if (set == null) return;
      write_header(set.header_index, set.header);
      write_block(SIGNATURE_WRITE, set.signature_base, set.golden, {"SIGNATURE_WRITE ", set.name});
      write_block(PATTERN_LOAD, set.start_address, set.words, {"PATTERN_LOAD ", set.name});
    endtask

    // The first patterns of a set that has a checkpoint after every window. Its signatures after each
    // window give the checkpoints of the shorter set, whatever interval that one has.
    function automatic pattern_set prefix_set(pattern_set source, string name, int header_index, int address,
                                              int patterns, int interval, int base);
      pattern_set set;
      check(source.interval == 1 && patterns >= 1 && patterns <= source.pattern_count,
            $sformatf("set %s cannot be cut from set %s", name, source.name));
      set = new;
      set.name = name;
      set.header_index = header_index;
      set.start_address = address;
      set.pattern_count = patterns;
      set.chain_length = source.chain_length;
      set.interval = interval;
      set.signature_base = base;
      set.header = source.header;
      set.header[11:0] = address[11:0];
      set.header[23:12] = patterns[11:0];
      set.header[43:36] = base[7:0];
      set.header[55:44] = interval[11:0];
      for (int i = 0; i < patterns * source.stride() + 2; i++) set.words.push_back(source.words[i]);
      for (int w = 1; w <= patterns; w++)
        if (set.checkpoint_after(w)) set.golden.push_back(source.golden[w - 1]);
      return set;
    endfunction

    task automatic read_log(int first, int count, output logic [63:0] entries[$]);
      reply_packet reply;
      logic [63:0] none[$];
      request(LOG_READ, count, first, none, STATUS_OK, $sformatf("LOG_READ %0d", first), reply);
      entries.delete();
      if (reply != null) entries = reply.payload;
      while (entries.size() < count) entries.push_back('0);
    endtask

    // Timebase
    task automatic set_timebase(logic [47:0] value);
      int saved;
      saved = tick_period;
      tick_period = 0;
      repeat (4) @(posedge vif.clk_core);
      write_register(REGISTER_TIMEBASE, {16'b0, value});
      timebase_base = value;
      ticks_at_base = ticks_sent;
      tick_period = saved;
    endtask

    // Core models
    function automatic void arm(int core, pattern_set set, int rate, int fault);
      core_plan plan;
      plan = new;
      plan.set = set;
      plan.rate = rate;
      plan.armed = set != null;
      if (fault >= 0 && set != null) begin
        plan.fault_enable = 1;
        plan.fault_pattern = set.fault_pattern(fault);
        plan.fault_chain = set.fault_chain(fault);
        plan.fault_cell = set.fault_cell(fault);
      end
      plans[core] = plan;
    endfunction

    task automatic wait_started(int core, int count, realtime timeout);
      realtime limit;
      limit = $realtime + timeout;
      while (logs[core].started < count && $realtime < limit) @(posedge vif.clk_core);
      check(logs[core].started >= count, $sformatf("core %0d: test %0d did not start", core, count));
    endtask

    function automatic int current_shifts(int core);
      if (logs[core].current == null) return -1;
      return logs[core].current.shifts;
    endfunction

    function automatic bit current_complete(int core);
      if (logs[core].current == null) return 0;
      return logs[core].current.complete;
    endfunction

    task automatic wait_shifts(int core, int shifts, realtime timeout);
      realtime limit;
      limit = $realtime + timeout;
      while (current_shifts(core) < shifts && $realtime < limit) @(posedge vif.clk_core);
      check(current_shifts(core) >= shifts, $sformatf("core %0d: stream did not reach %0d shifts", core, shifts));
    endtask

    task automatic wait_finished(int core, int count, realtime timeout, output test_record record);
      realtime limit;
      limit = $realtime + timeout;
      while (logs[core].finished.size() < count && $realtime < limit) @(posedge vif.clk_core);
      record = null;
      if (logs[core].finished.size() >= count) record = logs[core].finished[count - 1];
      else fail($sformatf("core %0d: test %0d was not released", core, count));
    endtask

    function automatic void check_stream(test_record record, pattern_set set, string label);
      if (record == null || set == null) return;
      check(record.complete, $sformatf("%s: stream incomplete after %0d shifts", label, record.shifts));
      check(record.shifts == set.shift_total(), $sformatf("%s: %0d shift pulses, %0d expected", label, record.shifts, set.shift_total()));
      check(record.captures == set.pattern_count, $sformatf("%s: %0d capture pulses, %0d expected", label, record.captures, set.pattern_count));
      check(record.chain_in_errors == 0, $sformatf("%s: %0d shifts with wrong chain_in", label, record.chain_in_errors));
      check(record.spacing_errors == 0, $sformatf("%s: %0d pulses with wrong spacing", label, record.spacing_errors));
      check(record.checkpoints == set.golden.size(), $sformatf("%s: %0d checkpoints in the bench model", label, record.checkpoints));
      check(record.isolated, $sformatf("%s: core was never isolated", label));
    endfunction

    // Events
    function automatic string pending_events(int descriptor);
      string text;
      text = "";
      foreach (agent.events[i])
        if (descriptor < 0 || agent.events[i].descriptor() == descriptor) text = {text, "; pending ", agent.events[i].describe()};
      return text;
    endfunction

    task automatic expect_event(int code, int descriptor, int core, int set, realtime timeout, output event_packet found);
      agent.await_event(code, descriptor, timeout, found);
      if (found == null) begin
        fail($sformatf("no %s for descriptor %0d within %0.0f ns%s", event_name(code), descriptor, timeout, pending_events(descriptor)));
        return;
      end
      if (core >= 0) check(found.core() == core, $sformatf("%s: core %0d, %0d expected", found.describe(), found.core(), core));
      if (set >= 0) check(found.set() == set, $sformatf("%s: set %0d, %0d expected", found.describe(), found.set(), set));
      if (code == DEADLINE_MISS) check(found.failures() == 0, $sformatf("%s: failing checkpoints in a miss, 0 expected", found.describe()));
    endtask

    task automatic expect_test_end(int descriptor, int core, int set, logic [63:0] bitmap, realtime timeout,
                                   output event_packet found);
      int failures;
      failures = bit_count(bitmap);
      expect_event(bitmap == '0 ? TEST_PASS : TEST_FAIL, descriptor, core, set, timeout, found);
      if (found != null)
        check(found.failures() == failures, $sformatf("%s: %0d failing checkpoints expected", found.describe(), failures));
    endtask

    function automatic void check_time_window(event_packet found, logic [47:0] earliest, logic [47:0] latest, string label);
      if (found == null) return;
      check(time_difference(found.timebase(), earliest) >= 0 && time_difference(latest, found.timebase()) >= 0,
            $sformatf("%s: %s outside timebase %0d to %0d", label, found.describe(), earliest, latest));
    endfunction

    // One test of a set on one core, through one descriptor, checked end to end
    task automatic run_test(int core, int descriptor, int set_index, pattern_set set, int rate, int fault,
                            realtime timeout, output event_packet found, output test_record record);
      int          finished_count;
      logic [63:0] bitmap;
      string       label;
      found = null;
      record = null;
      if (set == null) return;
      label = $sformatf("set %s at rate %0d on core %0d", set.name, rate, core);
      arm(core, set, rate, fault);
      finished_count = logs[core].finished.size();
      bitmap = (fault >= 0) ? set.fault_bitmap[fault] : '0;
      write_descriptor(descriptor, core, set_index, 1, 1000000, 500000, timebase_now());
      expect_test_end(descriptor, core, set_index, bitmap, timeout, found);
      wait_finished(core, finished_count + 1, 2000.0, record);
      check_stream(record, set, label);
      if (record != null)
        check(record.mismatches == bitmap,
              $sformatf("%s: bench model fails checkpoints %h, case file says %h", label, record.mismatches, bitmap));
      if (found != null && record != null) note($sformatf("%s: %s, %0d shifts", label, event_name(found.code()), record.shifts));
    endtask

    // Log entries of one failing test
    function automatic void check_log_entries(logic [63:0] entries[$], int first, int set, int descriptor, int core,
                                              logic [63:0] bitmap, logic [47:0] earliest, logic [47:0] latest);
      int          index;
      logic [31:0] stamp;
      index = first;
      for (int k = 0; k < 64; k++) begin
        if (!bitmap[k]) continue;
        if (index >= entries.size()) begin
          fail($sformatf("log entry %0d missing", index));
          return;
        end
        stamp = entries[index][31:0];
        check(entries[index][63:56] == set[7:0] && entries[index][55:51] == descriptor[4:0] &&
              entries[index][50:49] == core[1:0] && entries[index][48:37] == k[11:0],
              $sformatf("log entry %0d is %h, set %0d descriptor %0d core %0d checkpoint %0d expected",
                        index, entries[index], set, descriptor, core, k));
        check($signed(stamp - earliest[31:0]) >= 0 && $signed(latest[31:0] - stamp) >= 0,
              $sformatf("log entry %0d time %0d outside %0d to %0d", index, stamp, earliest[31:0], latest[31:0]));
        index++;
      end
    endfunction

    // Status register fields
    task automatic check_status(int running, int blocked, int entries, int overflow, int lost, string label);
      logic [63:0] status;
      read_register(REGISTER_STATUS, status);
      if (running >= 0) check(status[0] == running[0], $sformatf("%s: STATUS %h, running %0d expected", label, status, running));
      if (blocked >= 0) check(status[11:8] == blocked[3:0], $sformatf("%s: STATUS %h, blocked %b expected", label, status, blocked[3:0]));
      if (entries >= 0) check(status[24:16] == entries[8:0], $sformatf("%s: STATUS %h, %0d log entries expected", label, status, entries));
      if (overflow >= 0) check(status[25] == overflow[0], $sformatf("%s: STATUS %h, overflow %0d expected", label, status, overflow));
      if (lost >= 0) check(status[47:32] == lost[15:0], $sformatf("%s: STATUS %h, %0d lost events expected", label, status, lost));
    endtask

    task automatic wait_not_running(realtime timeout);
      logic [63:0] status;
      realtime     limit;
      limit = $realtime + timeout;
      read_register(REGISTER_STATUS, status);
      while (status[0] && $realtime < limit) begin
        #500.0;
        read_register(REGISTER_STATUS, status);
      end
      check(!status[0], "scheduler still running a test");
    endtask

    task automatic check_last_result(int descriptor, int core, int set, int code, int failures, string label);
      logic [63:0] value;
      read_register(REGISTER_LAST_RESULT, value);
      check(value[4:0] == descriptor[4:0] && value[6:5] == core[1:0] && value[15:8] == set[7:0] &&
            value[19:16] == code[3:0] && value[31:20] == failures[11:0],
            $sformatf("%s: LAST_RESULT %h", label, value));
    endtask

    // Power-on reset of both domains and the reset values
    task automatic bring_up();
      logic [63:0] values[$];
      logic [63:0] id;
      realtime     limit;

      for (int c = 0; c < 4; c++) begin
        plans[c] = new;
        logs[c] = new;
      end
      // Two reset pulses. A two-state simulator starts every synchronizer output at 0,
      // so only the second pulse gives the internal asynchronous resets a falling edge.
      #2.0;
      vif.rst_core_n = 1'b0;
      vif.rst_fabric_n = 1'b0;
      #40.0;
      vif.rst_core_n = 1'b1;
      vif.rst_fabric_n = 1'b1;
      #60.0;
      vif.rst_core_n = 1'b0;
      vif.rst_fabric_n = 1'b0;
      #60.0;
      vif.rst_fabric_n = 1'b1;
      #13.1;
      vif.rst_core_n = 1'b1;
      vif.checks_on = 1'b1;

      limit = $realtime + 2000.0;
      while (!vif.pkt_in_ready && $realtime < limit) @(posedge vif.clk_fabric);
      check(vif.pkt_in_ready, "pkt_in_ready did not rise after the power-on reset");

      read_registers(REGISTER_ID, 8, values);
      id = values[REGISTER_ID];
      check(id[31:16] == 16'h1570 && id[15:8] == VERSION && id[7:0] == 8'(DESCRIPTORS), $sformatf("ID register %h", id));
      check(values[REGISTER_CONTROL][3:0] == 4'b0000, $sformatf("CONTROL after reset %h", values[REGISTER_CONTROL]));
      check(values[REGISTER_STATUS][0] == 1'b0 && values[REGISTER_STATUS][11:8] == 4'd0 && values[REGISTER_STATUS][25:16] == 10'd0 &&
            values[REGISTER_STATUS][63:32] == 32'd0, $sformatf("STATUS after reset %h", values[REGISTER_STATUS]));
      check(values[REGISTER_TIMEBASE][47:0] == 48'd0, $sformatf("TIMEBASE after reset %h", values[REGISTER_TIMEBASE]));
      check(values[REGISTER_QUIESCE_TIMEOUT][15:0] == 16'd1024, $sformatf("QUIESCE_TIMEOUT after reset %h", values[REGISTER_QUIESCE_TIMEOUT]));
      check(values[REGISTER_RELEASE_TIMEOUT][15:0] == 16'd1024, $sformatf("RELEASE_TIMEOUT after reset %h", values[REGISTER_RELEASE_TIMEOUT]));
      check(values[REGISTER_RETRY_DELAY][31:0] == 32'd16, $sformatf("RETRY_DELAY after reset %h", values[REGISTER_RETRY_DELAY]));
      check(values[REGISTER_LAST_RESULT][31:0] == 32'd0, $sformatf("LAST_RESULT after reset %h", values[REGISTER_LAST_RESULT]));

      drain_reset_events("after the power-on reset");
    endtask

    // A reset of both domains together need not send reset events
    task automatic drain_reset_events(string label);
      event_packet stray;
      #300.0;
      for (int code = RESET_CORE; code <= RESET_FABRIC; code++) begin
        agent.await_event(code, -1, 0.0, stray);
        if (stray != null) note($sformatf("%s: %s", label, stray.describe()));
      end
    endtask

    task automatic verdict();
      vif.clocks_on = 0;
      #50.0;
      $display("checks %0d, failures %0d", check_count, error_count);
      if (error_count == 0) $display("BENCH PASS");
      else $display("BENCH FAIL %0d failures, first: %s", error_count, first_error);
      $finish;
    endtask

    task automatic finish_run();
      #200.0;
      foreach (agent.events[i]) fail({"unexpected event: ", agent.events[i].describe()});
      foreach (agent.replies[i]) fail($sformatf("reply %h to a request that nobody checked", agent.replies[i].header));
      agent.events.delete();
      agent.replies.delete();
      for (int c = 0; c < 4; c++)
        if (logs[c] != null) begin
          if (logs[c].current != null) begin
            if (!logs[c].current.cut) fail($sformatf("core %0d: a test is still open at the end of the run", c));
          end
        end
    endtask

    task automatic last_record(int core, output test_record record);
      realtime limit;
      limit = $realtime + 2000.0;
      while (logs[core].current != null && $realtime < limit) @(posedge vif.clk_core);
      check(logs[core].current == null, $sformatf("core %0d: last test not released", core));
      record = null;
      if (logs[core].finished.size() > 0) record = logs[core].finished[logs[core].finished.size() - 1];
    endtask

    // Full rate while the packet port loads the next set
    // Set next, and a copy of set short at the end of bank 3, which the stream reads last
    task automatic keep_loading(pattern_set set, pattern_set copy, int copy_address);
      logic [63:0] header[$];
      longint      start_words;
      bit          turn;
      header.push_back(set.header);
      start_words = agent.words_sent;
      traffic_items.push_back(post_request(HEADER_WRITE, 1, set.header_index, header, STATUS_OK, "HEADER_WRITE next"));
      traffic_items.push_back(post_request(SIGNATURE_WRITE, set.golden.size(), set.signature_base, set.golden, STATUS_OK, "SIGNATURE_WRITE next"));
      while (agent.words_sent == start_words) @(posedge vif.clk_fabric);
      traffic_start = $realtime;
      turn = 0;
      while (traffic_on) begin
        if (agent.outgoing.size() < 2) begin
          if (turn) traffic_items.push_back(post_request(PATTERN_LOAD, copy.words.size(), copy_address, copy.words, STATUS_OK, "PATTERN_LOAD short copy"));
          else traffic_items.push_back(post_request(PATTERN_LOAD, set.words.size(), set.start_address, set.words, STATUS_OK, "PATTERN_LOAD next"));
          turn = !turn;
        end
        @(posedge vif.clk_fabric);
      end
      while (agent.outgoing.size() > 0) @(posedge vif.clk_fabric);
      traffic_end = $realtime;
    endtask

    task automatic run_full_load();
      pattern_set  full;
      pattern_set  next;
      pattern_set  short_set;
      pattern_set  three;
      pattern_set  one;
      logic [63:0] header;
      event_packet found;
      test_record  record;
      reply_packet reply;
      realtime     limit;

      full = sets["full"];
      next = sets["next"];
      short_set = sets["short"];
      bring_up();
      if (full == null || next == null || short_set == null) return;
      tick_period = 120;
      load_set(short_set);
      load_set(full);
      write_header(1, full.header_at_rate(2));
      write_header(2, full.header_at_rate(1));

      arm(0, full, 0, -1);
      write_descriptor(0, 0, 0, 1, 1000000, 500000, '0);
      write_register(REGISTER_CONTROL, 64'd1);
      wait_started(0, 1, 20000.0);

      // Load traffic from the quiesce request until the last shift
      traffic_on = 1;
      fork
        keep_loading(next, short_set, 'h7F2);
      join_none
      limit = $realtime + 200000.0;
      while (!current_complete(0) && logs[0].finished.size() == 0 && $realtime < limit) @(posedge vif.clk_core);
      traffic_on = 0;

      expect_test_end(0, 0, 0, '0, 100000.0, found);
      wait_finished(0, 1, 2000.0, record);
      limit = $realtime + 100000.0;
      while (traffic_end == 0 && $realtime < limit) @(posedge vif.clk_fabric);
      check(traffic_end > 0, "full_load: load traffic did not drain");
      foreach (traffic_items[i]) settle(traffic_items[i], reply);
      note($sformatf("packet port loaded set next %0d times during the stream", traffic_items.size() - 2));

      if (record != null) begin
        check_stream(record, full, "full_load");
        check(record.mismatches == '0, $sformatf("full_load: bench model fails checkpoints %h", record.mismatches));
        check(traffic_start > 0 && traffic_start <= record.first_pulse_time && traffic_end >= record.last_pulse_time,
              $sformatf("full_load: packet traffic %0.1f to %0.1f ns does not cover the stream %0.1f to %0.1f ns",
                        traffic_start, traffic_end, record.first_pulse_time, record.last_pulse_time));
        check(record.stall_cycles == 0, $sformatf("full_load: %0d stall cycles", record.stall_cycles));
        check(record.shifts >= 3072, "full_load: fewer than 3072 shift pulses");
        $display("FIGURE full_load_start_ns %0d", longint'(record.first_pulse_time));
        $display("FIGURE full_load_end_ns %0d", longint'(record.last_pulse_time));
        $display("FIGURE shift_stall_cycles %0d", record.stall_cycles);
        $display("FIGURE stream_shifts %0d", record.shifts);
      end

      check_descriptor(0, 0, 0, 1, 0, 1000000, 500000, 48'd1000000, "full_load after the test");
      check_last_result(0, 0, 0, TEST_PASS, 0, "full_load");
      check_status(0, 0, 0, 0, 0, "full_load");

      // The sets loaded during the stream run clean
      run_test(1, 1, next.header_index, next, 0, -1, 100000.0, found, record);
      header = short_set.header;
      header[11:0] = 12'h7F2;
      write_header(9, header);
      run_test(2, 2, 9, short_set, 0, -1, 20000.0, found, record);

      // Shorter sets over the same words: three patterns across the bank 3 end, then one pattern
      // whose checkpoint interval is longer than the set
      three = prefix_set(short_set, "short3", 10, 'h7F2, 3, 2, 48);
      one = prefix_set(short_set, "short1", 11, 'h900, 1, 5, 52);
      load_set(three);
      load_set(one);
      run_test(3, 3, 10, three, 0, -1, 20000.0, found, record);
      run_test(0, 4, 11, one, 0, -1, 20000.0, found, record);
      check_last_result(4, 0, 11, TEST_PASS, 0, "full_load short1");
    endtask

    // Quarter rate, same signatures, no packet traffic while streaming
    task automatic run_quarter_rate();
      pattern_set  full;
      event_packet found;
      test_record  record;

      full = sets["full"];
      bring_up();
      if (full == null) return;
      tick_period = 120;
      load_set(full);
      write_header(1, full.header_at_rate(2));
      write_header(2, full.header_at_rate(1));
      write_register(REGISTER_CONTROL, 64'd1);

      run_test(1, 0, 1, full, 2, -1, 400000.0, found, record);
      if (record != null) begin
        $display("FIGURE quarter_rate_start_ns %0d", longint'(record.first_pulse_time));
        $display("FIGURE quarter_rate_end_ns %0d", longint'(record.last_pulse_time));
      end
      check_last_result(0, 1, 1, TEST_PASS, 0, "quarter_rate");
    endtask

    // Half rate with a fault, then the small sets
    task automatic run_half_rate();
      pattern_set  full;
      pattern_set  bankend;
      pattern_set  nondiv;
      event_packet found;
      test_record  record;
      logic [63:0] entries[$];
      logic [47:0] start;
      int          failures;

      full = sets["full"];
      bankend = sets["bankend"];
      nondiv = sets["nondiv"];
      bring_up();
      if (full == null || bankend == null || nondiv == null) return;
      tick_period = 120;
      load_set(full);
      write_header(1, full.header_at_rate(2));
      write_header(2, full.header_at_rate(1));
      load_set(bankend);
      load_set(nondiv);
      write_register(REGISTER_CONTROL, 64'd1);

      start = timebase_now();
      run_test(2, 0, 2, full, 1, 0, 200000.0, found, record);
      failures = bit_count(full.fault_bitmap[0]);
      check(failures > 0, "half_rate: the fault case fails no checkpoint");
      check_status(0, 0, failures, 0, 0, "half_rate");
      check_last_result(0, 2, 2, TEST_FAIL, failures, "half_rate");
      read_log(0, failures, entries);
      if (found != null) check_log_entries(entries, 0, 2, 0, 2, full.fault_bitmap[0], start, found.timebase());

      run_test(3, 1, bankend.header_index, bankend, 0, -1, 50000.0, found, record);
      run_test(0, 2, nondiv.header_index, nondiv, 0, -1, 50000.0, found, record);
      run_test(1, 3, nondiv.header_index, nondiv, 0, 0, 50000.0, found, record);
      check_last_result(3, 1, nondiv.header_index, TEST_FAIL, bit_count(nondiv.fault_bitmap[0]), "half_rate nondiv");
    endtask

    // Ticking timebase, nothing due
    task automatic run_idle();
      logic [1023:0] snapshot;
      logic [1023:0] current;
      logic [63:0]   value;
      realtime       idle_start;
      int            changes;

      bring_up();
      write_descriptor(0, 0, 3, 1, 1000, 1000, 48'd1000000);
      write_register(REGISTER_CONTROL, 64'd1);
      repeat (20) @(posedge vif.clk_fabric);
      tick_period = 120;
      repeat (240) @(posedge vif.clk_core);

      snapshot = idle_ports();
      changes = 0;
      idle_start = $realtime;
      $display("FIGURE idle_start_ns %0d", longint'(idle_start));
      repeat (12000) begin
        @(posedge vif.clk_core);
        current = idle_ports();
        if (current != snapshot) begin
          changes++;
          if (changes <= 3) fail($sformatf("idle: an output moved, bits %h", current ^ snapshot));
          snapshot = current;
        end
        if (agent.events.size() > 0 || vif.pkt_out_valid) begin
          fail("idle: egress traffic in idle");
          break;
        end
      end
      $display("FIGURE idle_end_ns %0d", longint'($realtime));
      check(changes == 0, $sformatf("idle: outputs moved %0d times", changes));

      tick_period = 0;
      repeat (8) @(posedge vif.clk_core);
      read_register(REGISTER_TIMEBASE, value);
      check(value[47:0] == 48'(ticks_sent), $sformatf("idle: TIMEBASE %0d after %0d ticks", value[47:0], ticks_sent));
      check_status(0, 0, 0, 0, 0, "idle");
      check_descriptor(0, 0, 3, 1, 0, 1000, 1000, 48'd1000000, "idle");
    endtask

    function automatic logic [1023:0] idle_ports();
      logic [1023:0] value;
      value = '0;
      for (int c = 0; c < 4; c++) begin
        value[c * 128 +: 128] = vif.chain_in[c];
        value[512 + c * 8 +: 5] = {vif.chain_scan_enable[c], vif.chain_clock_enable[c], vif.quiesce_req[c], vif.isolate[c], vif.safe_state[c]};
      end
      value[600] = vif.pkt_in_ready;
      value[601] = vif.pkt_out_valid;
      value[617:602] = vif.scan_out;
      return value;
    endfunction

    // A scheduling scenario from a case file, run one test after another
    task automatic run_scenario(scenario item, string label);
      event_packet found;
      int          expected[4];
      int          finished_count[4];
      bit          ran[int];
      logic [47:0] absolute;
      logic [47:0] release_time;
      int          descriptor;
      int          core;
      test_record  record;

      if (item == null) return;
      tick_period = 0;
      set_timebase(item.timebase);
      for (int d = 0; d < item.word0.size(); d++) write_descriptor_words(d, item.word0[d], item.word1[d], item.word2[d]);
      for (int c = 0; c < 4; c++) begin
        finished_count[c] = logs[c].finished.size();
        expected[c] = 0;
      end
      tick_period = 120;
      write_register(REGISTER_CONTROL, 64'd1);

      // Order of the test ends
      for (int i = 0; i < item.order.size(); i++) begin
        expect_event(TEST_PASS, -1, -1, -1, 50000.0, found);
        if (found == null) break;
        descriptor = found.descriptor();
        check(descriptor == item.order[i], $sformatf("%s: test %0d ran descriptor %0d, %0d expected", label, i, descriptor, item.order[i]));
        if (descriptor >= item.word0.size()) continue;
        core = int'(item.word0[descriptor][1:0]);
        check(found.core() == core && found.set() == int'(item.word0[descriptor][15:8]) && found.failures() == 0,
              $sformatf("%s: %s", label, found.describe()));
        absolute = time_add(item.word2[descriptor][47:0], longint'(item.word1[descriptor][63:32]));
        check(time_difference(absolute, found.timebase()) >= 0, $sformatf("%s: %s after its deadline %0d", label, found.describe(), absolute));
        ran[descriptor] = 1;
        expected[core]++;
      end
      write_register(REGISTER_CONTROL, 64'd0);
      wait_not_running(20000.0);

      // Each descriptor advanced once
      for (int d = 0; d < item.word0.size(); d++) begin
        release_time = item.word2[d][47:0];
        if (ran.exists(d)) release_time = time_add(release_time, longint'(item.word1[d][31:0]));
        check_descriptor(d, int'(item.word0[d][1:0]), int'(item.word0[d][15:8]), item.word0[d][16], 0,
                         longint'(item.word1[d][31:0]), longint'(item.word1[d][63:32]), release_time, label);
      end
      for (int c = 0; c < 4; c++) begin
        check(logs[c].finished.size() == finished_count[c] + expected[c],
              $sformatf("%s: core %0d released %0d tests, %0d expected", label, c, logs[c].finished.size() - finished_count[c], expected[c]));
        for (int i = finished_count[c]; i < logs[c].finished.size(); i++) begin
          record = logs[c].finished[i];
          check_stream(record, plans[c].set, $sformatf("%s core %0d", label, c));
        end
      end
      for (int d = 0; d < item.word0.size(); d++) disable_descriptor(d);
    endtask

    // Test ends of a periodic descriptor, one in each period
    task automatic collect_periodic(int descriptor, int core, logic [47:0] first, longint period, longint deadline,
                                    int count, realtime timeout);
      event_packet found;
      logic [47:0] release_time;
      for (int k = 0; k < count; k++) begin
        expect_event(TEST_PASS, descriptor, core, 3, timeout, found);
        if (found == null) return;
        release_time = time_add(first, k * period);
        check_time_window(found, release_time, time_add(release_time, deadline), $sformatf("descriptor %0d period %0d", descriptor, k));
      end
    endtask

    // Test ends that slipped in before the scheduler was stopped
    task automatic drain_periodic(int descriptor, logic [47:0] first, longint period, longint deadline, int done,
                                  output int total);
      event_packet found;
      logic [47:0] release_time;
      total = done;
      forever begin
        agent.await_event(TEST_PASS, descriptor, 0.0, found);
        if (found == null) break;
        release_time = time_add(first, total * period);
        check_time_window(found, release_time, time_add(release_time, deadline), $sformatf("descriptor %0d period %0d", descriptor, total));
        total++;
      end
    endtask

    // DEADLINE_MISS events of descriptors that missed at one deadline, one by one from the lowest index
    task automatic expect_misses(int indices[$], logic [47:0] deadline, string label);
      event_packet found;
      logic [47:0] previous;
      previous = deadline;
      foreach (indices[i]) begin
        agent.await_event(DEADLINE_MISS, -1, 20000.0, found);
        if (found == null) begin
          fail($sformatf("%s: no DEADLINE_MISS for descriptor %0d%s", label, indices[i], pending_events(-1)));
          return;
        end
        check(found.descriptor() == indices[i] && found.core() == indices[i] % 4 && found.set() == 3,
              $sformatf("%s: miss %0d is %s, descriptor %0d expected", label, i, found.describe(), indices[i]));
        check(found.failures() == 0, $sformatf("%s: %s has failing checkpoints, 0 expected", label, found.describe()));
        check(time_difference(found.timebase(), previous) >= 0 &&
              time_difference(time_add(deadline, indices.size() + 1), found.timebase()) >= 0,
              $sformatf("%s: %s, deadline %0d, previous miss at %0d", label, found.describe(), deadline, previous));
        previous = found.timebase();
      end
    endtask

    task automatic run_sched();
      pattern_set  short_set;
      event_packet found;
      logic [47:0] first;
      logic [47:0] release_time;
      int          started;
      int          total0;
      int          total1;
      expectation  batch[$];
      reply_packet reply;
      int          indices[$];

      short_set = sets["short"];
      bring_up();
      if (short_set == null) return;
      load_set(short_set);
      for (int c = 0; c < 4; c++) arm(c, short_set, 0, -1);
      run_scenario(scenarios["basic"], "edf_basic");

      // Two periodic descriptors, exactly one test per period
      tick_period = 0;
      set_timebase(48'd10000);
      tick_period = 8;
      first = 48'd10020;
      write_descriptor(0, 0, 3, 1, 60, 50, first);
      write_descriptor(1, 1, 3, 1, 90, 75, first);
      write_register(REGISTER_CONTROL, 64'd1);
      fork
        collect_periodic(0, 0, first, 60, 50, 4, 20000.0);
        collect_periodic(1, 1, first, 90, 75, 3, 20000.0);
      join
      write_register(REGISTER_CONTROL, 64'd0);
      wait_not_running(20000.0);
      #1000.0;
      drain_periodic(0, first, 60, 50, 4, total0);
      drain_periodic(1, first, 90, 75, 3, total1);
      check_descriptor(0, 0, 3, 1, 0, 60, 50, time_add(first, total0 * 60), "periodic descriptor 0");
      check_descriptor(1, 1, 3, 1, 0, 90, 75, time_add(first, total1 * 90), "periodic descriptor 1");
      disable_descriptor(0);
      disable_descriptor(1);
      check(agent.count_events(DEADLINE_MISS, -1) == 0, "periodic descriptors missed a deadline");
      note($sformatf("periodic descriptors ran %0d and %0d tests", total0, total1));

      // Miss while waiting behind a slow acknowledge
      arm(2, short_set, 0, -1);
      plans[2].ack_delay = 600;
      write_register(REGISTER_CONTROL, 64'd1);
      started = logs[2].started;
      write_descriptor(2, 2, 3, 1, 100000, 2000, timebase_now());
      wait_started(2, started + 1, 10000.0);
      release_time = time_add(timebase_now(), 2);
      write_descriptor(3, 3, 3, 1, 200, 30, release_time);
      expect_event(DEADLINE_MISS, 3, 3, 3, 20000.0, found);
      check_time_window(found, time_add(release_time, 30), time_add(release_time, 31), "miss while waiting");
      check(logs[2].current != null, "miss while waiting: descriptor 2 was no longer running");
      check_descriptor(3, 3, 3, 1, 0, 200, 30, time_add(release_time, 200), "after a miss while waiting");
      expect_test_end(2, 2, 3, '0, 30000.0, found);
      expect_event(TEST_PASS, 3, 3, 3, 30000.0, found);
      check_time_window(found, time_add(release_time, 200), time_add(release_time, 230), "descriptor 3 after its miss");
      disable_descriptor(3);
      disable_descriptor(2);

      // Miss while running: one event, one advance at the end
      arm(0, short_set, 0, -1);
      plans[0].ack_delay = 600;
      release_time = timebase_now();
      write_descriptor(4, 0, 3, 1, 1000, 10, release_time);
      expect_event(DEADLINE_MISS, 4, 0, 3, 20000.0, found);
      check_time_window(found, time_add(release_time, 10), time_add(release_time, 11), "miss while running");
      check(logs[0].current != null, "miss while running: descriptor 4 was not running");
      check_descriptor(4, 0, 3, 1, 1, 1000, 10, release_time, "during a test that missed its deadline");
      expect_test_end(4, 0, 3, '0, 30000.0, found);
      check_descriptor(4, 0, 3, 1, 0, 1000, 10, time_add(release_time, 1000), "after a test that missed its deadline");
      disable_descriptor(4);
      #2000.0;
      check(agent.count_events(DEADLINE_MISS, 4) == 0, "a second miss for descriptor 4");

      // Rewritten while running: the test goes on, the new fields stand without the end-of-test advance
      arm(1, short_set, 0, -1);
      plans[1].ack_delay = 300;
      started = logs[1].started;
      write_descriptor(5, 1, 3, 1, 5000, 4000, timebase_now());
      wait_started(1, started + 1, 10000.0);
      release_time = time_add(timebase_now(), 3000);
      write_descriptor(5, 1, 3, 1, 7000, 6000, release_time);
      expect_test_end(5, 1, 3, '0, 30000.0, found);
      check_descriptor(5, 1, 3, 1, 0, 7000, 6000, release_time, "descriptor rewritten while running");
      disable_descriptor(5);

      // Eleven misses at one deadline behind a test that waits for its acknowledge
      arm(0, short_set, 0, -1);
      plans[0].ack_delay = 600;
      started = logs[0].started;
      write_descriptor(0, 0, 3, 1, 100000, 4000, timebase_now());
      wait_started(0, started + 1, 10000.0);
      release_time = timebase_now();
      for (int d = 1; d < DESCRIPTORS; d++) begin
        batch.push_back(post_descriptor(d, d % 4, 3, 1, 100000, 40, release_time));
        indices.push_back(d);
      end
      foreach (batch[i]) settle(batch[i], reply);
      expect_misses(indices, time_add(release_time, 40), "misses at one deadline");
      check(logs[0].current != null, "misses at one deadline: descriptor 0 was no longer running");
      expect_test_end(0, 0, 3, '0, 30000.0, found);
      for (int d = 1; d < DESCRIPTORS; d++)
        check_descriptor(d, d % 4, 3, 1, 0, 100000, 40, time_add(release_time, 100000), "after a miss at one deadline");

      // Descriptors 0 and 2 miss together behind a test of descriptor 1
      arm(1, short_set, 0, -1);
      plans[1].ack_delay = 600;
      started = logs[1].started;
      write_descriptor(1, 1, 3, 1, 100000, 4000, timebase_now());
      wait_started(1, started + 1, 10000.0);
      release_time = timebase_now();
      batch.delete();
      batch.push_back(post_descriptor(0, 0, 3, 1, 100000, 30, release_time));
      batch.push_back(post_descriptor(2, 2, 3, 1, 100000, 30, release_time));
      foreach (batch[i]) settle(batch[i], reply);
      indices.delete();
      indices.push_back(0);
      indices.push_back(2);
      expect_misses(indices, time_add(release_time, 30), "misses of descriptors 0 and 2");
      expect_test_end(1, 1, 3, '0, 30000.0, found);
      check_descriptor(0, 0, 3, 1, 0, 100000, 30, time_add(release_time, 100000), "descriptor 0 after its miss");
      check_descriptor(2, 2, 3, 1, 0, 100000, 30, time_add(release_time, 100000), "descriptor 2 after its miss");
      for (int d = 0; d < DESCRIPTORS; d++) disable_descriptor(d);

      // Every core passed, and no miss set a flag
      check_outcome(16'h000F, "sched");
    endtask

    // The test end ahead of a miss must carry failing checkpoints, or the miss checks nothing
    function automatic void check_failing(event_packet found, string label);
      if (found == null) return;
      check(found.code() == TEST_FAIL && found.failures() > 0,
            $sformatf("%s: %s, a failing test is needed ahead of the miss", label, found.describe()));
    endfunction

    // Missed while running, straight after a failing test
    task automatic running_miss(int core, int descriptor, pattern_set set, int fault);
      event_packet found;
      test_record  record;
      logic [47:0] release_time;
      logic [63:0] bitmap;
      int          finished_count;
      string       label;

      label = $sformatf("miss of running descriptor %0d on core %0d", descriptor, core);
      arm(core, set, 0, fault);
      plans[core].ack_delay = 600;
      bitmap = (fault >= 0) ? set.fault_bitmap[fault] : '0;
      finished_count = logs[core].finished.size();
      check(agent.events.size() == 0, {label, ": an event came ahead of the miss", pending_events(-1)});
      release_time = timebase_now();
      write_descriptor(descriptor, core, set.header_index, 1, 100000, 10, release_time);
      expect_event(DEADLINE_MISS, descriptor, core, set.header_index, 20000.0, found);
      check_time_window(found, time_add(release_time, 10), time_add(release_time, 11), label);
      check(logs[core].current != null, {label, ": the test was not running at its deadline"});

      expect_test_end(descriptor, core, set.header_index, bitmap, 30000.0, found);
      if (fault >= 0) check_failing(found, label);
      wait_finished(core, finished_count + 1, 2000.0, record);
      check_stream(record, set, label);
      check_descriptor(descriptor, core, set.header_index, 1, 0, 100000, 10, time_add(release_time, 100000), label);
      disable_descriptor(descriptor);
    endtask

    // Missed while waiting behind a slow acknowledge, straight after a failing test
    task automatic waiting_miss(int core, int descriptor, pattern_set set, int fault, int waiting_core, int waiting);
      event_packet found;
      test_record  record;
      logic [47:0] release_time;
      logic [63:0] bitmap;
      int          started;
      int          finished_count;
      string       label;

      label = $sformatf("miss of waiting descriptor %0d on core %0d", waiting, waiting_core);
      arm(core, set, 0, fault);
      plans[core].ack_delay = 600;
      bitmap = (fault >= 0) ? set.fault_bitmap[fault] : '0;
      started = logs[core].started;
      finished_count = logs[core].finished.size();
      check(agent.events.size() == 0, {label, ": an event came ahead of the miss", pending_events(-1)});
      write_descriptor(descriptor, core, set.header_index, 1, 100000, 4000, timebase_now());
      wait_started(core, started + 1, 10000.0);
      release_time = time_add(timebase_now(), 2);
      write_descriptor(waiting, waiting_core, set.header_index, 1, 100000, 30, release_time);
      expect_event(DEADLINE_MISS, waiting, waiting_core, set.header_index, 20000.0, found);
      check_time_window(found, time_add(release_time, 30), time_add(release_time, 31), label);
      check(logs[core].current != null, $sformatf("%s: descriptor %0d was no longer running", label, descriptor));
      check_descriptor(waiting, waiting_core, set.header_index, 1, 0, 100000, 30, time_add(release_time, 100000), label);
      disable_descriptor(waiting);

      expect_test_end(descriptor, core, set.header_index, bitmap, 30000.0, found);
      if (fault >= 0) check_failing(found, label);
      wait_finished(core, finished_count + 1, 2000.0, record);
      check_stream(record, set, label);
      disable_descriptor(descriptor);
    endtask

    // Misses straight after failing tests with 3, 1, 2 and 3 failing checkpoints
    task automatic run_miss_failures();
      pattern_set  short_set;
      pattern_set  nondiv;
      event_packet found;
      test_record  record;

      short_set = sets["short"];
      nondiv = sets["nondiv"];
      bring_up();
      if (short_set == null || nondiv == null) return;
      load_set(short_set);
      load_set(nondiv);
      write_register(REGISTER_CONTROL, 64'd1);
      tick_period = 8;

      run_test(0, 0, short_set.header_index, short_set, 0, 0, 20000.0, found, record);
      check_failing(found, "first failing test");
      disable_descriptor(0);

      // Misses of the running descriptor, each test failing ahead of the next miss
      running_miss(1, 1, short_set, 1);
      running_miss(2, 2, nondiv, 1);

      // Misses of a waiting descriptor, the first behind a failing test
      waiting_miss(3, 3, short_set, 0, 0, 4);
      waiting_miss(1, 5, short_set, -1, 2, 6);

      check_outcome(16'h00F2, "miss_failures");
      tick_period = 0;
    endtask

    // Hung and waking cores must not stop the others
    task automatic run_hung();
      pattern_set  short_set;
      event_packet found;
      event_packet first_timeout;
      event_packet second_timeout;
      event_packet latest_pass;
      event_packet abort_event;
      test_record  record;
      logic [63:0] words[$];
      logic [47:0] start;
      logic [63:0] status;
      int          started;
      int          passes;

      short_set = sets["short"];
      bring_up();
      if (short_set == null) return;
      load_set(short_set);
      write_register(REGISTER_QUIESCE_TIMEOUT, 64'd64);
      write_register(REGISTER_RELEASE_TIMEOUT, 64'd64);
      write_register(REGISTER_RETRY_DELAY, 64'd40);
      set_timebase(48'd1000);
      tick_period = 8;

      // Core 0 never acknowledges
      for (int c = 0; c < 4; c++) arm(c, short_set, 0, -1);
      plans[0].ack_never = 1;
      start = 48'd1000;
      write_descriptor(0, 0, 3, 1, 100000, 100, start);
      write_descriptor(1, 1, 3, 1, 100000, 200, start);
      write_descriptor(2, 2, 3, 1, 100000, 250, start);
      write_descriptor(3, 3, 3, 1, 100000, 300, start);
      write_register(REGISTER_CONTROL, 64'd1);
      expect_event(QUIESCE_TIMEOUT, 0, 0, 3, 20000.0, first_timeout);
      wait_finished(0, 1, 2000.0, record);
      if (record != null)
        check(record.request_cycles == 64 && !record.acknowledged && !record.isolated,
              $sformatf("quiesce timeout after %0d cycles, 64 set", record.request_cycles));
      if (first_timeout != null) begin
        read_descriptor(0, words);
        check(time_difference(words[2][47:0], first_timeout.timebase()) >= 40 && time_difference(time_add(timebase_now(), 40), words[2][47:0]) >= 0,
              $sformatf("retry release %0d after a timeout at %0d", words[2][47:0], first_timeout.timebase()));
        check(words[3][47:0] == time_add(start, 100), $sformatf("deadline %0d after a quiesce timeout", words[3][47:0]));
      end
      latest_pass = null;
      for (int d = 1; d < 4; d++) begin
        expect_test_end(d, d, 3, '0, 20000.0, found);
        check_time_window(found, start, time_add(start, 150 + 50 * d), "core tested beside a hung core");
        if (found != null && (latest_pass == null || found.arrival > latest_pass.arrival)) latest_pass = found;
      end
      expect_event(QUIESCE_TIMEOUT, 0, 0, 3, 20000.0, second_timeout);
      if (second_timeout != null && first_timeout != null)
        check(time_difference(second_timeout.timebase(), first_timeout.timebase()) >= 40, "quiesce retry came before the retry delay");
      disable_descriptor(0);
      wait_not_running(20000.0);

      // Tests run one at a time, so the last event tells which end LAST_RESULT holds
      if (second_timeout != null && latest_pass != null) begin
        if (second_timeout.arrival > latest_pass.arrival)
          check_last_result(0, 0, 3, QUIESCE_TIMEOUT, 0, "after a quiesce timeout");
        else
          check_last_result(latest_pass.descriptor(), latest_pass.core(), 3, TEST_PASS, 0, "after a quiesce timeout and passes");
      end
      check(agent.count_events(QUIESCE_TIMEOUT, 0) <= 1, "more quiesce timeouts than retries");
      agent.await_event(QUIESCE_TIMEOUT, 0, 0.0, found);

      // Core 1 holds its wake high
      plans[1].wake_held = 1;
      start = timebase_now();
      write_descriptor(1, 1, 3, 1, 100000, 300, start);
      expect_event(WAKE_ABORT, 1, 1, 3, 20000.0, abort_event);
      write_descriptor(2, 2, 3, 1, 100000, 400, start);
      write_descriptor(3, 3, 3, 1, 100000, 450, start);
      if (abort_event != null) begin
        read_descriptor(1, words);
        check(time_difference(words[2][47:0], abort_event.timebase()) >= 40 && time_difference(time_add(timebase_now(), 40), words[2][47:0]) >= 0,
              $sformatf("retry release %0d after a wake abort at %0d", words[2][47:0], abort_event.timebase()));
        check(words[3][47:0] == time_add(start, 300), $sformatf("deadline %0d after a wake abort", words[3][47:0]));
      end
      for (int d = 2; d < 4; d++) begin
        expect_test_end(d, d, 3, '0, 20000.0, found);
        check_time_window(found, start, time_add(start, 300 + 50 * d), "core tested beside a waking core");
      end
      expect_event(WAKE_ABORT, 1, 1, 3, 20000.0, found);
      if (found != null && abort_event != null)
        check(time_difference(found.timebase(), abort_event.timebase()) >= 40, "wake retry came before the retry delay");
      plans[1].wake_held = 0;
      expect_test_end(1, 1, 3, '0, 20000.0, found);
      check_time_window(found, start, time_add(start, 300), "waking core tested once its wake fell");
      last_record(1, record);
      check_stream(record, short_set, "core 1 after its wake fell");

      // Core 2 keeps its acknowledge after the release
      plans[2].release_hold = 1;
      started = logs[2].started;
      write_descriptor(2, 2, 3, 1, 100000, 300, timebase_now());
      expect_event(RELEASE_TIMEOUT, 2, 2, 3, 20000.0, found);
      disable_descriptor(2);
      if (logs[2].current != null) begin
        check_stream(logs[2].current, short_set, "core 2 before its release timeout");
        if (found != null)
          check(found.arrival - logs[2].current.request_fall_time >= 64 * core_period,
                "RELEASE_TIMEOUT came before 64 cycles had passed");
      end else begin
        fail("core 2 was released although it kept its acknowledge");
      end
      check(vif.isolate[2] && vif.safe_state[2], "core 2 isolation fell while its acknowledge was high");
      check_status(-1, 4'b0100, -1, -1, -1, "core 2 blocked");
      write_descriptor(3, 3, 3, 1, 100000, 300, timebase_now());
      expect_test_end(3, 3, 3, '0, 20000.0, found);
      write_descriptor(4, 2, 3, 1, 100000, 300, timebase_now());
      #3000.0;
      check(logs[2].started == started + 1, "a test started on a blocked core");
      check(agent.count_events(-1, 4) == 0, "an event for a descriptor of a blocked core");
      check(vif.isolate[2] && vif.safe_state[2], "core 2 isolation fell while its acknowledge was high");

      plans[2].release_hold = 0;
      wait_finished(2, logs[2].finished.size() + 1, 2000.0, record);
      check_status(-1, 0, -1, -1, -1, "core 2 unblocked");
      expect_test_end(4, 2, 3, '0, 20000.0, found);
      disable_descriptor(4);
      disable_descriptor(1);
      disable_descriptor(3);

      // The blocked test may have reported its own end
      passes = 0;
      forever begin
        agent.await_event(TEST_PASS, 2, 0.0, found);
        if (found == null) break;
        passes++;
      end
      check(passes <= 1, "more than one test end for the blocked test");
      note($sformatf("blocked test sent %0d test end events", passes));

      // Wake abort whose release then times out: no test end event, and LAST_RESULT keeps the abort
      arm(1, short_set, 0, -1);
      plans[1].wake_after_shifts = 10;
      plans[1].release_hold = 1;
      write_descriptor(5, 1, 3, 1, 100000, 2000, timebase_now());
      expect_event(WAKE_ABORT, 5, 1, 3, 20000.0, abort_event);
      expect_event(RELEASE_TIMEOUT, 5, 1, 3, 20000.0, found);
      if (abort_event != null && found != null)
        check(found.arrival > abort_event.arrival, "RELEASE_TIMEOUT came before the WAKE_ABORT it follows");
      #1000.0;
      check(agent.count_events(TEST_PASS, 5) == 0 && agent.count_events(TEST_FAIL, 5) == 0,
            $sformatf("a test end event after a wake abort whose release timed out%s", pending_events(5)));
      check_last_result(5, 1, 3, WAKE_ABORT, 0, "wake abort with a release timeout");
      check_status(-1, 4'b0010, -1, -1, -1, "core 1 blocked after a wake abort");
      check(vif.isolate[1] && vif.safe_state[1], "core 1 isolation fell while its acknowledge was high");
      plans[1].release_hold = 0;
      wait_finished(1, logs[1].finished.size() + 1, 2000.0, record);
      if (record != null) check(record.aborted && !record.complete, "core 1: the test before the release timeout was not aborted");
      expect_test_end(5, 1, 3, '0, 20000.0, found);
      last_record(1, record);
      check_stream(record, short_set, "core 1 retried after its release timeout");
      check_last_result(5, 1, 3, TEST_PASS, 0, "retry after a wake abort and a release timeout");
      disable_descriptor(5);

      // Passes of cores 1 to 3, the quiesce timeouts of core 0 and the wake aborts of core 1. The release
      // timeout of core 2 sets no flag.
      check_outcome(16'h030E, "hung");
    endtask

    // Wake in mid-stream, retry and pass
    task automatic run_wake();
      pattern_set  bankend;
      event_packet abort_event;
      event_packet found;
      test_record  record;
      logic [63:0] words[$];
      logic [47:0] release_time;
      realtime     limit;

      bankend = sets["bankend"];
      bring_up();
      if (bankend == null) return;
      load_set(bankend);
      write_register(REGISTER_RETRY_DELAY, 64'd30);
      set_timebase(48'd500);
      tick_period = 8;

      arm(3, bankend, 0, -1);
      plans[3].wake_after_shifts = 50;
      plans[3].release_delay = 10;
      write_descriptor(0, 3, 4, 1, 100000, 1000, 48'd500);
      write_register(REGISTER_CONTROL, 64'd1);
      expect_event(WAKE_ABORT, 0, 3, 4, 20000.0, abort_event);
      wait_finished(3, 1, 2000.0, record);
      if (record != null) begin
        check(record.aborted && !record.complete && record.isolated, "wake: the first test was not aborted in mid-stream");
        check(record.shifts >= 50 && record.shifts <= 54, $sformatf("wake: %0d shifts before the stream stopped", record.shifts));
        check(record.release_latency >= 2, "wake: isolation released early");
      end
      if (abort_event != null) begin
        read_descriptor(0, words);
        check(time_difference(words[2][47:0], abort_event.timebase()) >= 30 && time_difference(time_add(timebase_now(), 30), words[2][47:0]) >= 0,
              $sformatf("wake: retry release %0d after an abort at %0d", words[2][47:0], abort_event.timebase()));
        check(words[3][47:0] == 48'd1500, $sformatf("wake: deadline %0d after the abort_event", words[3][47:0]));
        check(words[0][17] == 1'b0, "wake: descriptor still running after the abort_event");
      end

      expect_test_end(0, 3, 4, '0, 20000.0, found);
      if (found != null && abort_event != null)
        check(time_difference(found.timebase(), abort_event.timebase()) >= 30, "wake: retry before the retry delay");
      wait_finished(3, 2, 2000.0, record);
      check_stream(record, bankend, "wake retry");
      disable_descriptor(0);

      // Missed while running, then aborted: the next period instead of a retry, and no second miss
      arm(3, bankend, 0, -1);
      plans[3].ack_delay = 100;
      plans[3].wake_after_shifts = 20;
      release_time = timebase_now();
      write_descriptor(1, 3, 4, 1, 5000, 5, release_time);
      expect_event(DEADLINE_MISS, 1, 3, 4, 20000.0, found);
      expect_event(WAKE_ABORT, 1, 3, 4, 20000.0, abort_event);
      wait_finished(3, 3, 2000.0, record);
      if (record != null) check(record.aborted && !record.complete, "wake after a miss: the test was not aborted");
      check_descriptor(1, 3, 4, 1, 0, 5000, 5, time_add(release_time, 5000), "wake abort after a miss while running");
      check_last_result(1, 3, 4, WAKE_ABORT, 0, "wake abort after a miss while running");
      #2000.0;
      check(agent.count_events(-1, 1) == 0, $sformatf("wake abort after a miss: more events%s", pending_events(1)));
      disable_descriptor(1);
      check_outcome(16'h0808, "wake aborts and a pass on core 3");

      // Capture mode with the clocks running, to the end of the run. Each domain's reset then comes
      // straight from its port, so with the resets high the handshake must still isolate the core.
      // test_mode changes only inside a reset of both domains, where the reset select cannot glitch.
      tick_period = 0;
      vif.rst_core_n = 1'b0;
      vif.rst_fabric_n = 1'b0;
      #40.0;
      vif.test_mode = 1'b1;
      #40.0;
      vif.rst_fabric_n = 1'b1;
      #13.1;
      release_core_reset();
      limit = $realtime + 2000.0;
      while (!vif.pkt_in_ready && $realtime < limit) @(posedge vif.clk_fabric);
      check(vif.pkt_in_ready, "pkt_in_ready did not rise after a reset in capture mode");
      drain_reset_events("after a reset in capture mode");
      check_reset_values("after a reset in capture mode");
      tick_period = 8;
      write_register(REGISTER_CONTROL, 64'd1);
      run_test(0, 2, 4, bankend, 0, -1, 20000.0, found, record);
      check_last_result(2, 0, 4, TEST_PASS, 0, "test in capture mode");
    endtask

    // Failure log on every core, a fault in the last pattern, overflow and clear
    task automatic run_fail_log();
      pattern_set  short_set;
      event_packet found;
      test_record  record;
      logic [63:0] entries[$];
      logic [63:0] first_entries[$];
      logic [63:0] bitmaps[4];
      logic [47:0] earliest[4];
      logic [47:0] latest[4];
      logic [63:0] value;
      int          fault;
      int          last_fault;
      int          total;
      int          filled;
      int          extra;
      int          chain;
      int          index;
      int          finished_count[4];
      logic [63:0] all_checkpoints;
      bit          read_during_fill;
      expectation  item;
      reply_packet reply;
      logic [63:0] zeros[$];
      int          ran;
      int          received;
      logic [63:0] status;
      pattern_set  long_set;
      logic [63:0] signatures[$];
      int          expected;

      short_set = sets["short"];
      bring_up();
      if (short_set == null) return;
      load_set(short_set);
      tick_period = 8;
      write_register(REGISTER_CONTROL, 64'd1);

      last_fault = -1;
      for (int f = 0; f < short_set.fault_location.size(); f++)
        if (short_set.fault_pattern(f) == short_set.pattern_count - 1) last_fault = f;
      check(last_fault >= 0, "fail_log: set short has no fault in its last pattern");

      // One failing test on each core
      total = 0;
      for (int c = 0; c < 4; c++) begin
        fault = (c == 3 && last_fault >= 0) ? last_fault : c % short_set.fault_location.size();
        earliest[c] = timebase_now();
        run_test(c, c, 3, short_set, 0, fault, 20000.0, found, record);
        bitmaps[c] = short_set.fault_bitmap[fault];
        latest[c] = timebase_now();
        if (found != null) latest[c] = found.timebase();
        total += bit_count(bitmaps[c]);
      end
      check_status(0, 0, total, 0, 0, "fail_log after four tests");
      check_last_result(3, 3, 3, TEST_FAIL, bit_count(bitmaps[3]), "fail_log");
      read_log(0, total, first_entries);
      index = 0;
      for (int c = 0; c < 4; c++) begin
        check_log_entries(first_entries, index, 3, c, c, bitmaps[c], earliest[c], latest[c]);
        index += bit_count(bitmaps[c]);
      end

      // Fill the log with a fault in pattern 0, which fails every checkpoint
      chain = 0;
      for (int k = 127; k >= 0; k--) if (short_set.mask(1)[k]) chain = k;
      all_checkpoints = (64'd1 << short_set.golden.size()) - 1;
      for (int c = 0; c < 4; c++) begin
        arm(c, short_set, 0, -1);
        plans[c].fault_enable = 1;
        plans[c].fault_pattern = 0;
        plans[c].fault_chain = chain;
        plans[c].fault_cell = 0;
        finished_count[c] = logs[c].finished.size();
      end
      for (int c = 0; c < 4; c++) write_descriptor(4 + c, c, 3, 1, 1, 1000000, timebase_now());
      filled = total;
      read_during_fill = 0;
      while (filled < 256 + 8) begin
        expect_event(TEST_FAIL, -1, -1, 3, 20000.0, found);
        if (found == null) break;
        check(found.descriptor() == 4 + found.core() && found.failures() == short_set.golden.size(),
              $sformatf("fail_log filling: %s", found.describe()));
        filled += found.failures();

        // Read back the first entries while the checker keeps writing
        if (filled > 128 && !read_during_fill) begin
          read_log(0, total, entries);
          for (int i = 0; i < total; i++)
            check(entries[i] == first_entries[i], $sformatf("fail_log: entry %0d read during filling is %h", i, entries[i]));
          read_during_fill = 1;
        end
      end
      write_register(REGISTER_CONTROL, 64'd0);
      wait_not_running(20000.0);
      #1000.0;
      extra = 0;
      forever begin
        agent.await_event(TEST_FAIL, -1, 0.0, found);
        if (found == null) break;
        extra++;
      end
      for (int c = 0; c < 4; c++) begin
        for (int i = finished_count[c]; i < logs[c].finished.size(); i++) begin
          check_stream(logs[c].finished[i], short_set, $sformatf("fail_log filling core %0d", c));
          check(logs[c].finished[i].mismatches == all_checkpoints,
                $sformatf("fail_log filling: bench model fails checkpoints %h", logs[c].finished[i].mismatches));
        end
      end
      note($sformatf("fail_log: %0d failing checkpoints offered to a 256-entry log", filled + extra * short_set.golden.size()));
      check_status(0, 0, 256, 1, 0, "fail_log full");

      // Full log keeps its first entries
      read_log(0, 256, entries);
      for (int i = 0; i < total; i++)
        check(entries[i] == first_entries[i], $sformatf("fail_log: entry %0d changed after the log filled", i));
      for (int i = total; i < 256; i++) begin
        check(entries[i][63:56] == 8'd3 && int'(entries[i][55:51]) == 4 + int'(entries[i][50:49]) &&
              int'(entries[i][48:37]) == (i - total) % short_set.golden.size(),
              $sformatf("fail_log: entry %0d is %h", i, entries[i]));
        if ((i - total) % short_set.golden.size() != 0)
          check(entries[i][55:49] == entries[i - 1][55:49], $sformatf("fail_log: entry %0d from another test than entry %0d", i, i - 1));
      end

      // Clear
      write_register(REGISTER_CONTROL, 64'd2);
      read_register(REGISTER_CONTROL, value);
      check(value[2:0] == 3'b000, $sformatf("fail_log: CONTROL reads %h after a log clear", value));
      check_status(0, 0, 0, 0, 0, "fail_log cleared");
      for (int c = 0; c < 4; c++) disable_descriptor(4 + c);

      // New entries start again at 0
      write_register(REGISTER_CONTROL, 64'd1);
      earliest[0] = timebase_now();
      run_test(1, 1, 3, short_set, 0, 0, 20000.0, found, record);
      read_log(0, bit_count(short_set.fault_bitmap[0]), entries);
      if (found != null) check_log_entries(entries, 0, 3, 1, 1, short_set.fault_bitmap[0], earliest[0], found.timebase());
      check_status(0, 0, bit_count(short_set.fault_bitmap[0]), 0, 0, "fail_log after the clear");

      // With the egress port blocked, events beyond the queue are counted as lost
      arm(2, short_set, 0, -1);
      finished_count[2] = logs[2].finished.size();
      write_descriptor(8, 2, 3, 1, 1, 1000000, time_add(timebase_now(), 20));
      agent.ready_low = 1;
      wait_finished(2, finished_count[2] + 16, 50000.0, record);
      for (int i = 0; i < 3; i++) zeros.push_back('0);
      item = post_request(DESC_WRITE, 3, 8, zeros, STATUS_OK, "DESC_WRITE 8 while the egress port is blocked");
      #2000.0;
      agent.ready_low = 0;
      settle(item, reply);
      wait_not_running(20000.0);
      #1000.0;
      ran = logs[2].finished.size() - finished_count[2];
      received = 0;
      forever begin
        agent.await_event(TEST_PASS, 8, 0.0, found);
        if (found == null) break;
        received++;
      end
      read_register(REGISTER_STATUS, status);
      check(status[47:32] > 0 && received + int'(status[47:32]) == ran,
            $sformatf("fail_log: %0d tests, %0d events received, STATUS counts %0d lost", ran, received, status[47:32]));
      note($sformatf("fail_log: %0d tests with the egress port blocked, %0d events lost", ran, status[47:32]));
      write_register(REGISTER_CONTROL, 64'd4);
      check_status(0, 0, -1, -1, 0, "fail_log after the event-lost clear");

      // One test with more failing checkpoints than the event field holds. Words and signatures are
      // random, so the bench model's count of mismatches is the count expected from the checker.
      long_set = new;
      long_set.name = "long";
      long_set.header_index = 12;
      long_set.start_address = 0;
      long_set.pattern_count = 260;
      long_set.chain_length = 8;
      long_set.interval = 1;
      long_set.signature_base = 100;
      long_set.header = '0;
      long_set.header[23:12] = 12'd260;
      long_set.header[33:24] = 10'd8;
      long_set.header[43:36] = 8'd100;
      long_set.header[55:44] = 12'd1;
      for (int i = 0; i < 260 * long_set.stride() + 2; i++) long_set.words.push_back({$urandom, $urandom});
      for (int i = 0; i < 256; i++) signatures.push_back({$urandom, $urandom});
      for (int k = 0; k < 260; k++) long_set.golden.push_back(signatures[(100 + k) % 256]);
      write_header(12, long_set.header);
      write_block(SIGNATURE_WRITE, 0, signatures, "SIGNATURE_WRITE of every entry");
      write_block(PATTERN_LOAD, 0, long_set.words, "PATTERN_LOAD long");
      arm(0, long_set, 0, -1);
      finished_count[0] = logs[0].finished.size();
      write_register(REGISTER_CONTROL, 64'd1);
      write_descriptor(9, 0, 12, 1, 1000000, 500000, timebase_now());
      expect_event(TEST_FAIL, 9, 0, 12, 100000.0, found);
      wait_finished(0, finished_count[0] + 1, 2000.0, record);
      check_stream(record, long_set, "fail_log long set");
      if (record != null) begin
        expected = record.failing;
        check(expected >= 256, $sformatf("fail_log long set: only %0d failing checkpoints in the bench model", expected));
        if (found != null)
          check(found.failures() == (expected > 255 ? 255 : expected),
                $sformatf("fail_log long set: %s, %0d failing checkpoints", found.describe(), expected));
        check_last_result(9, 0, 12, TEST_FAIL, expected > 4095 ? 4095 : expected, "fail_log long set");
        note($sformatf("fail_log long set: %0d failing checkpoints in one test", expected));
      end
      check_status(0, 0, 256, 1, 0, "fail_log after the long set");
      disable_descriptor(9);

      run_outcome();
    endtask

    // Outcome and abandoned-test flags, STATUS[63:48]
    function automatic logic [15:0] outcome_bit(int core, bit failing);
      return 16'b1 << (failing ? core + 4 : core);
    endfunction

    function automatic logic [15:0] abandoned_bit(int core);
      return 16'b1 << (core + 8);
    endfunction

    task automatic check_outcome(logic [15:0] expected, string label);
      logic [63:0] status;
      read_register(REGISTER_STATUS, status);
      check(status[63:48] == expected, $sformatf("%s: STATUS %h, flags %h expected", label, status, expected));
    endtask

    // Short timeouts, and no retry, since the ticks stand still between steps
    task automatic outcome_settings();
      logic [63:0] values[$];
      values.push_back(64'd64);
      values.push_back(64'd4000);
      values.push_back(64'd1000000);
      write_registers(REGISTER_QUIESCE_TIMEOUT, values);
      write_register(REGISTER_CONTROL, 64'd1);
    endtask

    task automatic send_ticks(int count);
      @(posedge vif.clk_core);
      #1.0;
      tick_period = 1;
      repeat (count) @(posedge vif.clk_core);
      #1.0;
      tick_period = 0;
    endtask

    task automatic outcome_clear(logic [15:0] previous, logic [15:0] expected, string label);
      logic [63:0] value;
      write_register(REGISTER_CONTROL, 64'h7);
      check_outcome(previous, {label, " after CONTROL 0x7"});
      write_register(REGISTER_CONTROL, 64'h9);
      read_register(REGISTER_CONTROL, value);
      check(value[3:0] == 4'b0001, $sformatf("%s: CONTROL reads %h after the outcome clear", label, value));
      check_outcome(expected, label);
    endtask

    task automatic outcome_core_reset(pattern_set set, int core, logic [15:0] expected, string label);
      expectation  item;
      reply_packet reply;
      event_packet found;
      test_record  record;
      logic [63:0] none[$];
      int          finished_count;

      arm(core, set, 0, -1);
      plans[core].cut_expected = 1;
      plans[core].release_delay = 2;
      finished_count = logs[core].finished.size();
      write_descriptor(core, core, set.header_index, 1, 1000000, 1000, timebase_now());
      wait_shifts(core, 12, 20000.0);
      #1.9;
      assert_core_reset(label);
      while (vif.pkt_in_ready) @(posedge vif.clk_fabric);
      item = post_request(REG_READ, 1, REGISTER_STATUS, none, STATUS_OK, {label, ": STATUS in the first cycle after the reset"});
      item.data.push_back({expected, 48'd0});
      item.data_mask.push_back(64'hFFFF_0000_0000_0000);
      #120.0;
      release_core_reset();
      expect_event(RESET_CORE, -1, -1, -1, 5000.0, found);
      settle(item, reply);
      wait_finished(core, finished_count + 1, 2000.0, record);
      if (record != null) check(record.cut && !record.complete, {label, ": the test was not cut"});
      outcome_settings();
    endtask

    // The reset is held until the test has ended, so the first read after it finds the flag of a test whose end
    // event is still waiting in the queue
    task automatic outcome_fabric_reset(pattern_set set, int core, bit failing, logic [15:0] expected, string label);
      expectation  item;
      reply_packet reply;
      event_packet found;
      test_record  record;
      logic [63:0] none[$];
      logic [63:0] bitmap;
      int          finished_count;
      realtime     released;

      arm(core, set, 0, failing ? 0 : -1);
      bitmap = failing ? set.fault_bitmap[0] : '0;
      finished_count = logs[core].finished.size();
      write_descriptor(core, core, set.header_index, 1, 1000000, 1000, timebase_now());
      wait_shifts(core, 12, 20000.0);
      #2.3;
      assert_fabric_reset(label);
      item = post_request(REG_READ, 1, REGISTER_STATUS, none, STATUS_OK, {label, ": STATUS in the first cycle after the reset"});
      item.data.push_back({expected, 48'd0});
      item.data_mask.push_back(64'hFFFF_0000_0000_0000);
      wait_finished(core, finished_count + 1, 5000.0, record);
      #50.0;
      vif.rst_fabric_n = 1'b1;
      released = $realtime;
      expect_event(RESET_FABRIC, -1, -1, -1, 5000.0, found);
      settle(item, reply);
      expect_test_end(core, core, set.header_index, bitmap, 5000.0, found);
      if (found != null) check(found.arrival > released, {label, ": the test end came before the reset ended"});
      check_stream(record, set, label);
    endtask

    task automatic outcome_abort(pattern_set set, int core, int code, logic [15:0] expected, string label);
      event_packet found;
      test_record  record;
      int          finished_count;

      arm(core, set, 0, -1);
      if (code == WAKE_ABORT) plans[core].wake_after_shifts = 10;
      else plans[core].ack_never = 1;
      finished_count = logs[core].finished.size();
      write_descriptor(core, core, set.header_index, 1, 1000000, 1000, timebase_now());
      expect_event(code, core, core, set.header_index, 20000.0, found);
      wait_finished(core, finished_count + 1, 2000.0, record);
      if (record != null) check(!record.complete, {label, ": the test ran to its end"});
      disable_descriptor(core);
      check_outcome(expected, label);
    endtask

    // One test end against one outcome clear, with the end event dropped by a full queue. The CONTROL word 0xD
    // also clears the events-lost count, so that count afterwards tells on which side of the clear the end came.
    // With wake set, the test waits for an acknowledge that never comes and a wake aborts it instead, and the
    // fall of the quiesce request stands in for the fall of isolation.
    task automatic collision_trial(pattern_set set, int core, bit failing, bit wake, int offset, output int fall,
                                   output logic [63:0] status);
      string       trial;
      expectation  batch[$];
      expectation  control;
      reply_packet reply;
      event_packet found;
      test_record  record;
      logic [63:0] payload[$];
      logic [47:0] now;
      int          started;
      int          finished_count;
      int          misses;
      longint      start_words;
      realtime     limit;
      realtime     core_edge;
      realtime     core_step;
      realtime     fabric_edge;
      realtime     fabric_step;
      realtime     post_time;
      realtime     taken_time;
      realtime     taken_seen;
      realtime     reference;
      realtime     release_time;
      realtime     lead;
      realtime     fall_time;

      fall = -1000;
      status = '0;
      trial = label_of(core, wake, offset);
      arm(core, set, 0, failing ? 0 : -1);
      plans[core].release_delay = 0;
      plans[core].release_hold = !wake;
      plans[core].ack_never = wake;
      started = logs[core].started;
      finished_count = logs[core].finished.size();
      now = timebase_now();
      write_descriptor(core, core, set.header_index, 1, 1000000, 1000, now);
      wait_started(core, started + 1, 10000.0);
      for (int d = 0; d < DESCRIPTORS; d++)
        if (d != core) batch.push_back(post_descriptor(d, d % 4, set.header_index, 1, 1000000, 1, now));
      foreach (batch[i]) settle(batch[i], reply);

      limit = $realtime + 10000.0;
      while (!wake && (logs[core].current == null || logs[core].current.request_fall_time == 0) && $realtime < limit)
        @(posedge vif.clk_core);
      if (wake && (logs[core].current == null || !vif.quiesce_req[core])) begin
        fail($sformatf("%s: the test is not waiting for its acknowledge", trial));
        return;
      end
      if (!wake && (logs[core].current == null || !logs[core].current.complete)) begin
        fail($sformatf("%s: the test is not held in its release", trial));
        plans[core].release_hold = 0;
        return;
      end

      // Misses of the other descriptors, one tick on, fill the queue
      agent.ready_low = 1;
      repeat (4) @(posedge vif.clk_fabric);
      send_ticks(1);
      repeat (200) @(posedge vif.clk_core);

      // The clk_fabric edge that takes the CONTROL word lies 0.05 to 1.6 ns before a clk_core edge, the reference,
      // so the clocks interleave alike in every trial and the clear comes on the same edge counted from there
      @(posedge vif.clk_core);
      core_edge = $realtime;
      @(posedge vif.clk_core);
      core_step = $realtime - core_edge;
      core_edge = $realtime;
      @(posedge vif.clk_fabric);
      fabric_edge = $realtime;
      @(posedge vif.clk_fabric);
      fabric_step = $realtime - fabric_edge;
      fabric_edge = $realtime;
      post_time = 0;
      for (int m = 1; m <= 1000 && post_time == 0; m++) begin
        taken_time = fabric_edge + (m + 3) * fabric_step;
        lead = core_step - (taken_time - core_edge - core_step * $floor((taken_time - core_edge) / core_step));
        reference = taken_time + lead;
        release_time = reference + offset * core_step + 1.0;
        if (lead > 0.05 && lead < 1.6 && release_time > $realtime + 1.0) post_time = fabric_edge + m * fabric_step + 1.0;
      end
      if (post_time == 0) begin
        fail($sformatf("%s: no clk_fabric edge found for the CONTROL word", trial));
        plans[core].release_hold = 0;
        agent.ready_low = 0;
        return;
      end

      start_words = agent.words_sent;
      fall_time = 0;
      taken_seen = 0;
      payload.push_back(64'hD);
      fork
        begin
          #(post_time - $realtime);
          control = post_request(REG_WRITE, 1, REGISTER_CONTROL, payload, STATUS_OK, "CONTROL 0xD against a test end");
        end
        begin
          #(release_time - $realtime);
          if (wake) plans[core].wake_held = 1;
          else plans[core].release_hold = 0;
        end
        begin
          limit = $realtime + 2000.0;
          while (agent.words_sent < start_words + 2 && $realtime < limit) begin
            @(posedge vif.clk_fabric);
            #0.1;
          end
          taken_seen = agent.edge_time;
        end
        begin
          for (int i = 0; i < 400; i++) begin
            @(posedge vif.clk_core);
            #0.5;
            if (wake ? !vif.quiesce_req[core] : !vif.isolate[core]) begin
              fall_time = $realtime - 0.5;
              break;
            end
          end
        end
      join
      check(taken_seen > taken_time - 0.01 && taken_seen < taken_time + 0.01,
            $sformatf("%s: CONTROL word taken at %0.3f ns, %0.3f ns planned", trial, taken_seen, taken_time));
      check(fall_time > 0, {trial, wake ? ": the quiesce request did not fall" : ": isolation did not fall"});
      if (fall_time > 0) fall = int'($floor((fall_time - reference) / core_step + 0.5));

      wait_finished(core, finished_count + 1, 2000.0, record);
      plans[core].wake_held = 0;
      if (wake) begin
        if (record != null) check(record.aborted && !record.acknowledged, {trial, ": the test was not aborted while it waited"});
      end else begin
        check_stream(record, set, trial);
        if (record != null)
          check(record.mismatches == (failing ? set.fault_bitmap[0] : '0),
                $sformatf("%s: bench model fails checkpoints %h", trial, record.mismatches));
      end
      repeat (20) @(posedge vif.clk_core);
      agent.ready_low = 0;
      settle(control, reply);

      // Queued events went out ahead of the reply
      misses = 0;
      forever begin
        agent.await_event(DEADLINE_MISS, -1, 0.0, found);
        if (found == null) break;
        misses++;
      end
      check(misses < DESCRIPTORS - 1,
            $sformatf("%s: all %0d misses were sent, so the queue was never full", trial, misses));
      check(agent.count_events(wake ? WAKE_ABORT : failing ? TEST_FAIL : TEST_PASS, core) == 0,
            $sformatf("%s: the test's own event was not lost%s", trial, pending_events(core)));
      read_register(REGISTER_STATUS, status);
    endtask

    function automatic string label_of(int core, bit wake, int offset);
      if (wake) return $sformatf("collision on core %0d, wake raised at edge %0d", core, offset);
      return $sformatf("collision on core %0d, acknowledge dropped at edge %0d", core, offset);
    endfunction

    // Trials one clk_core cycle apart, up to the first end that keeps its flag, which came on the edge of the
    // clear. That trial is repeated with other flags set beforehand. A wake aborts a test that waits for an
    // acknowledge, so QUIESCE_TIMEOUT is raised during those trials to keep the timeout out of their way.
    task automatic outcome_collision(pattern_set set, int core, bit failing, bit wake, logic [15:0] expected,
                                     string label);
      localparam int FIRST = -6;
      logic [15:0] own;
      logic [15:0] others;
      logic [63:0] status;
      string       ending;
      string       action;
      string       moved;
      int          fall;
      int          first_fall;
      int          boundary;
      bit          kept;
      bit          counted;

      own = wake ? abandoned_bit(core) : outcome_bit(core, failing);
      ending = wake ? "wake abort" : "test end";
      action = wake ? "wake raised" : "acknowledge dropped";
      moved = wake ? "quiesce request" : "isolation";
      if (wake) write_register(REGISTER_QUIESCE_TIMEOUT, 64'd4000);
      boundary = FIRST - 1;
      first_fall = 0;
      for (int offset = FIRST; offset <= 30 && boundary < FIRST; offset++) begin
        collision_trial(set, core, failing, wake, offset, fall, status);
        if (offset == FIRST) first_fall = fall;
        kept = status[63:48] == own;
        counted = status[47:32] == 16'd1;
        check(status[63:48] == 16'd0 || kept, $sformatf("%s: STATUS %h after trial %0d", label, status, offset));
        check(status[47:32] <= 16'd1, $sformatf("%s: STATUS %h, more than one lost event after the clear", label, status));
        check(kept == counted, $sformatf("%s: STATUS %h, flag %0d but lost count %0d after trial %0d", label, status, kept,
                                         status[47:32], offset));
        check(fall == first_fall + offset - FIRST,
              $sformatf("%s: %s fell at edge %0d in trial %0d, %0d in trial %0d", label, moved, fall, offset, first_fall, FIRST));
        note($sformatf("%s: %s at edge %0d, %s fell at edge %0d, flags %h, events lost %0d",
                       label, action, offset, moved, fall, status[63:48], status[47:32]));
        if (kept) boundary = offset;
      end
      check(boundary > FIRST, $sformatf("%s: no trial ended before the clear", label));
      if (boundary < FIRST) begin
        if (wake) write_register(REGISTER_QUIESCE_TIMEOUT, 64'd64);
        return;
      end

      outcome_test(set, (core + 1) % 4, !failing);
      if (wake) begin
        write_register(REGISTER_QUIESCE_TIMEOUT, 64'd64);
        others = own | outcome_bit((core + 1) % 4, !failing) | abandoned_bit((core + 2) % 4);
        outcome_abort(set, (core + 2) % 4, QUIESCE_TIMEOUT, others, {label, ": flags before the repeated trial"});
        write_register(REGISTER_QUIESCE_TIMEOUT, 64'd4000);
      end
      collision_trial(set, core, failing, wake, boundary, fall, status);
      check(status[63:48] == expected && status[47:32] == 16'd1 && fall == first_fall + boundary - FIRST,
            $sformatf("%s: STATUS %h, flags %h expected, %s fell at edge %0d", label, status, expected, moved, fall));
      note($sformatf("%s: clear and %s in one cycle with the %s at edge %0d, %s fell at edge %0d",
                     label, ending, action, boundary, moved, fall));
      if (wake) write_register(REGISTER_QUIESCE_TIMEOUT, 64'd64);
    endtask

    // A quiesce timeout while the misses of the other descriptors fill the event queue. The events-lost clear
    // comes between the misses and the timeout, so the count afterwards is 1 for the dropped timeout alone.
    task automatic outcome_dropped(pattern_set set, int core, logic [15:0] expected, string label);
      expectation  batch[$];
      expectation  control;
      reply_packet reply;
      event_packet found;
      test_record  record;
      logic [63:0] payload[$];
      logic [63:0] status;
      logic [47:0] now;
      longint      start_words;
      realtime     limit;
      realtime     taken;
      int          started;
      int          finished_count;
      int          misses;

      write_register(REGISTER_QUIESCE_TIMEOUT, 64'd2000);
      arm(core, set, 0, -1);
      plans[core].ack_never = 1;
      started = logs[core].started;
      finished_count = logs[core].finished.size();
      now = timebase_now();
      write_descriptor(core, core, set.header_index, 1, 1000000, 1000, now);
      wait_started(core, started + 1, 10000.0);
      for (int d = 0; d < DESCRIPTORS; d++)
        if (d != core) batch.push_back(post_descriptor(d, d % 4, set.header_index, 1, 1000000, 1, now));
      foreach (batch[i]) settle(batch[i], reply);

      // Misses, then the events-lost clear, with the egress port blocked
      agent.ready_low = 1;
      repeat (4) @(posedge vif.clk_fabric);
      send_ticks(1);
      repeat (200) @(posedge vif.clk_core);
      start_words = agent.words_sent;
      payload.push_back(64'h5);
      control = post_request(REG_WRITE, 1, REGISTER_CONTROL, payload, STATUS_OK, "CONTROL 0x5 ahead of a quiesce timeout");
      limit = $realtime + 2000.0;
      while (agent.words_sent < start_words + 2 && $realtime < limit) @(posedge vif.clk_fabric);
      taken = $realtime;

      wait_finished(core, finished_count + 1, 40000.0, record);
      if (record != null)
        check(!record.acknowledged && !record.complete && record.request_fall_time > taken,
              {label, ": the quiesce timeout did not come after the events-lost clear"});
      repeat (20) @(posedge vif.clk_core);
      agent.ready_low = 0;
      settle(control, reply);

      misses = 0;
      forever begin
        agent.await_event(DEADLINE_MISS, -1, 0.0, found);
        if (found == null) break;
        misses++;
      end
      check(misses < DESCRIPTORS - 1, $sformatf("%s: all %0d misses were sent, so the queue was never full", label, misses));
      check(agent.count_events(QUIESCE_TIMEOUT, core) == 0,
            $sformatf("%s: the quiesce timeout event was not lost%s", label, pending_events(core)));
      read_register(REGISTER_STATUS, status);
      check(status[63:48] == expected && status[47:32] == 16'd1,
            $sformatf("%s: STATUS %h, flags %h and one lost event expected", label, status, expected));
      note($sformatf("%s: quiesce timeout dropped behind %0d misses sent, STATUS %h", label, misses, status));
      disable_descriptor(core);
      write_register(REGISTER_QUIESCE_TIMEOUT, 64'd64);
    endtask

    task automatic outcome_test(pattern_set set, int core, bit failing);
      event_packet found;
      test_record  record;
      run_test(core, core, set.header_index, set, 0, failing ? 0 : -1, 20000.0, found, record);
    endtask

    // The case starts from a reset of both domains
    task automatic run_outcome();
      pattern_set  short_set;
      logic [63:0] id;
      logic [15:0] previous;
      logic [15:0] expected;
      logic [15:0] own;
      logic [15:0] abandoned;
      realtime     limit;
      string       label;
      int          operation;
      int          core;
      bit          failing;

      short_set = sets["short"];
      if (short_set == null || outcome_steps.size() == 0) return;
      tick_period = 0;
      vif.rst_core_n = 1'b0;
      vif.rst_fabric_n = 1'b0;
      agent.abort_packet = 1;
      #60.0;
      vif.rst_fabric_n = 1'b1;
      #13.1;
      release_core_reset();
      limit = $realtime + 2000.0;
      while (!vif.pkt_in_ready && $realtime < limit) @(posedge vif.clk_fabric);
      drain_reset_events("outcome");
      check_reset_values("outcome");
      load_set(short_set);
      outcome_settings();

      previous = '0;
      foreach (outcome_steps[i]) begin
        operation = int'(outcome_steps[i][31:24]);
        core = int'(outcome_steps[i][17:16]);
        failing = outcome_steps[i][20];
        expected = outcome_steps[i][15:0];
        own = outcome_bit(core, failing);
        abandoned = abandoned_bit(core);
        label = $sformatf("outcome step %0d (%h)", i, outcome_steps[i]);
        case (operation)
          STEP_TEST: begin
            check(expected == (previous | own), {label, ": case file does not set the flag of the test"});
            outcome_test(short_set, core, failing);
            check_outcome(expected, label);
          end
          STEP_CLEAR: begin
            check(expected == 16'd0, {label, ": case file keeps flags after the clear"});
            outcome_clear(previous, expected, label);
          end
          STEP_COLLISION: begin
            check(expected == own, {label, ": case file does not keep the flag of the test alone"});
            outcome_collision(short_set, core, failing, 0, expected, label);
          end
          STEP_WAKE_CLEAR: begin
            check(expected == abandoned, {label, ": case file does not keep the flag of the wake abort alone"});
            outcome_collision(short_set, core, 0, 1, expected, label);
          end
          STEP_CORE_RESET: begin
            check(expected == 16'd0, {label, ": case file keeps flags after a core reset"});
            outcome_core_reset(short_set, core, expected, label);
          end
          STEP_FABRIC_RESET: begin
            check(expected == (previous | own), {label, ": case file does not keep the flags and the test through a fabric reset"});
            outcome_fabric_reset(short_set, core, failing, expected, label);
          end
          STEP_STATUS: begin
            check(expected == previous, {label, ": case file changes the flags on a read"});
            check_outcome(expected, label);
          end
          STEP_ID: begin
            check(expected == 16'(VERSION), {label, ": case file has another version"});
            read_register(REGISTER_ID, id);
            check(id == {32'd0, 16'h1570, VERSION, 8'(DESCRIPTORS)}, $sformatf("%s: ID register %h", label, id));
            expected = previous;
          end
          STEP_WAKE: begin
            check(expected == (previous | abandoned), {label, ": case file does not set the flag of a wake abort"});
            outcome_abort(short_set, core, WAKE_ABORT, expected, label);
          end
          STEP_QUIESCE: begin
            check(expected == (previous | abandoned), {label, ": case file does not set the flag of a quiesce timeout"});
            outcome_abort(short_set, core, QUIESCE_TIMEOUT, expected, label);
          end
          STEP_DROPPED: begin
            check(expected == (previous | abandoned), {label, ": case file does not set the flag of a dropped quiesce timeout"});
            outcome_dropped(short_set, core, expected, label);
          end
          default: fail({label, ": unknown step"});
        endcase
        previous = expected;
      end
      note($sformatf("outcome: %0d steps", outcome_steps.size()));
    endtask

    // Core reset outputs clear at once, isolation kept
    task automatic assert_core_reset(string label);
      vif.rst_core_n = 1'b0;
      #0.5;
      for (int c = 0; c < 4; c++)
        check(!vif.quiesce_req[c] && !vif.chain_clock_enable[c] && !vif.chain_scan_enable[c] && vif.chain_in[c] == '0,
              $sformatf("%s: core %0d outputs did not clear at once", label, c));
    endtask

    task automatic release_core_reset();
      vif.rst_core_n = 1'b1;
      timebase_base = '0;
      ticks_at_base = ticks_sent;
    endtask

    task automatic check_reset_values(string label);
      logic [63:0] values[$];
      logic [63:0] words[$];
      read_registers(REGISTER_ID, 8, values);
      check(values[REGISTER_CONTROL][3:0] == 4'b0000 && values[REGISTER_STATUS][0] == 1'b0 &&
            values[REGISTER_STATUS][25:16] == 10'd0 && values[REGISTER_STATUS][63:48] == 16'd0 &&
            values[REGISTER_TIMEBASE][47:0] == 48'd0 &&
            values[REGISTER_QUIESCE_TIMEOUT][15:0] == 16'd1024 && values[REGISTER_RELEASE_TIMEOUT][15:0] == 16'd1024 &&
            values[REGISTER_RETRY_DELAY][31:0] == 32'd16,
            $sformatf("%s: registers %p", label, values));
      read_descriptor(5, words);
      check(words[0][16] == 1'b0, $sformatf("%s: descriptor 5 still enabled", label));
    endtask

    task automatic run_core_reset();
      pattern_set  short_set;
      pattern_set  bankend;
      event_packet found;
      test_record  record;
      expectation  load;
      expectation  item;
      reply_packet reply;
      logic [63:0] block[$];
      logic [63:0] none[$];
      longint      start;
      int          finished_count;
      realtime     reset_end;

      short_set = sets["short"];
      bankend = sets["bankend"];
      bring_up();
      if (short_set == null || bankend == null) return;
      load_set(short_set);
      load_set(bankend);
      write_register(REGISTER_QUIESCE_TIMEOUT, 64'd77);
      write_register(REGISTER_CONTROL, 64'd1);
      run_test(0, 0, 3, short_set, 0, 0, 20000.0, found, record);
      write_descriptor(5, 0, 3, 1, 1000, 1000, 48'd900000);
      set_timebase(48'd5000);

      // Reset in the middle of a long pattern load
      for (int i = 0; i < 300; i++) block.push_back({$urandom, $urandom});
      start = agent.words_sent;
      load = post_request(PATTERN_LOAD, 300, 0, block, STATUS_OK, "PATTERN_LOAD cut by a core reset");
      while (agent.words_sent < start + 100) @(posedge vif.clk_fabric);
      #2.9;
      assert_core_reset("core reset in a packet");
      agent.abandon(load.serial);
      item = post_request(REG_READ, 1, REGISTER_QUIESCE_TIMEOUT, none, STATUS_OK, "REG_READ after the rest of a cut packet");
      item.data.push_back(64'd1024);
      item.data_mask.push_back(64'hFFFF);
      #150.0;
      release_core_reset();
      expect_event(RESET_CORE, -1, -1, -1, 5000.0, found);
      settle(item, reply);
      check(agent.words_sent == start + 302,
            $sformatf("core reset in a packet: %0d words taken, the packet and the read have 302", agent.words_sent - start));
      check_reset_values("after a core reset in a packet");

      // Reset in the middle of a test
      arm(1, bankend, 0, -1);
      plans[1].cut_expected = 1;
      plans[1].release_hold = 1;
      write_register(REGISTER_CONTROL, 64'd1);
      write_descriptor(0, 1, 4, 1, 100000, 1000, 48'd0);
      wait_shifts(1, 40, 20000.0);
      #1.9;
      assert_core_reset("core reset in a test");
      check(vif.isolate[1] && vif.safe_state[1], "core reset in a test: isolation fell with the reset");

      // Offered once ingress has stopped, so it waits for the first cycle after the reset
      while (vif.pkt_in_ready) @(posedge vif.clk_fabric);
      item = post_request(REG_READ, 1, REGISTER_QUIESCE_TIMEOUT, none, STATUS_OK, "REG_READ in the first cycle after a core reset");
      item.data.push_back(64'd1024);
      item.data_mask.push_back(64'hFFFF);
      #120.0;
      release_core_reset();
      expect_event(RESET_CORE, -1, -1, -1, 5000.0, found);
      settle(item, reply);
      repeat (40) @(posedge vif.clk_core);
      check(vif.isolate[1] && vif.safe_state[1], "core reset in a test: isolation fell before the acknowledge");
      plans[1].release_hold = 0;
      wait_finished(1, 1, 2000.0, record);
      if (record != null) check(record.cut && !record.complete, "core reset in a test: the stream was not cut");
      check_reset_values("after a core reset in a test");

      // Reset in a test on core 0, whose acknowledge falls during the reset. Isolation must hold
      // until the reset has ended.
      arm(0, bankend, 0, -1);
      plans[0].cut_expected = 1;
      plans[0].release_delay = 2;
      finished_count = logs[0].finished.size();
      write_register(REGISTER_CONTROL, 64'd1);
      write_descriptor(0, 0, 4, 1, 100000, 1000, 48'd0);
      wait_shifts(0, 30, 20000.0);
      #1.9;
      assert_core_reset("core reset in a test on core 0");
      repeat (12) @(posedge vif.clk_core);
      check(vif.isolate[0] && vif.safe_state[0], "core reset in a test on core 0: isolation fell during the reset");
      release_core_reset();
      reset_end = $realtime;
      expect_event(RESET_CORE, -1, -1, -1, 5000.0, found);
      wait_finished(0, finished_count + 1, 2000.0, record);
      if (record != null)
        check(record.cut && !record.complete && record.ack_fall_time > 0 && record.ack_fall_time < reset_end,
              $sformatf("core reset in a test on core 0: cut %0d, acknowledge fell at %0.1f ns, reset ended at %0.1f ns",
                        record.cut, record.ack_fall_time, reset_end));
      check_reset_values("after a core reset in a test on core 0");

      // Reset while a reply waits on the egress port
      agent.ready_low = 1;
      agent.cut_allowed = 1;
      item = post_request(LOG_READ, 256, 0, none, STATUS_OK, "LOG_READ cut by a core reset");
      #2000.0;
      assert_core_reset("core reset in a reply");
      #120.0;
      release_core_reset();
      #200.0;
      agent.ready_low = 0;
      agent.await_reply(item.serial, 20000.0, reply);
      if (reply == null) fail("core reset in a reply: no part of the reply came out");
      else check(reply.cut && reply.kind() == int'(REPLY_DATA) && reply.tag() == int'(item.tag) && reply.length() == 256,
                 $sformatf("core reset in a reply: reply %h with %0d words, cut %0d", reply.header, reply.payload.size(), reply.cut));
      expect_event(RESET_CORE, -1, -1, -1, 5000.0, found);
      agent.cut_allowed = 0;

      // Memories keep their contents
      write_register(REGISTER_CONTROL, 64'd1);
      run_test(2, 1, 3, short_set, 0, -1, 20000.0, found, record);
    endtask

    // Fabric reset in a packet and in a test
    task automatic assert_fabric_reset(string label);
      vif.rst_fabric_n = 1'b0;
      agent.abort_packet = 1;
      #0.5;
      check(!vif.pkt_in_ready && !vif.pkt_out_valid, $sformatf("%s: pkt_in_ready or pkt_out_valid did not fall at once", label));
    endtask

    task automatic run_fabric_reset();
      pattern_set  bankend;
      event_packet found;
      test_record  record;
      expectation  load;
      expectation  write;
      expectation  item;
      reply_packet reply;
      logic [63:0] block[$];
      logic [63:0] payload[$];
      logic [63:0] none[$];
      longint      start;
      realtime     released;

      bankend = sets["bankend"];
      bring_up();
      if (bankend == null) return;
      load_set(bankend);
      write_header(7, bankend.header_at_rate(2));

      // Reset in the middle of a pattern load
      for (int i = 0; i < 200; i++) block.push_back({$urandom, $urandom});
      start = agent.words_sent;
      load = post_request(PATTERN_LOAD, 200, 0, block, STATUS_OK, "PATTERN_LOAD cut by a fabric reset");
      while (agent.words_sent < start + 60) @(posedge vif.clk_fabric);
      #1.7;
      assert_fabric_reset("fabric reset in a packet");
      payload.push_back(64'h1234);
      write = post_request(REG_WRITE, 1, REGISTER_RETRY_DELAY, payload, STATUS_OK, "REG_WRITE in the first cycle after a fabric reset");
      item = post_request(REG_READ, 1, REGISTER_RETRY_DELAY, none, STATUS_OK, "REG_READ after a fabric reset");
      item.data.push_back(64'h1234);
      item.data_mask.push_back(64'hFFFF_FFFF);
      #150.0;
      vif.rst_fabric_n = 1'b1;
      expect_event(RESET_FABRIC, -1, -1, -1, 5000.0, found);
      settle(write, reply);
      settle(item, reply);

      // Reset while a test streams at quarter rate
      arm(0, bankend, 2, -1);
      tick_period = 8;
      write_register(REGISTER_CONTROL, 64'd1);
      write_descriptor(0, 0, 7, 1, 100000, 5000, timebase_now());
      wait_shifts(0, 20, 20000.0);
      #2.3;
      assert_fabric_reset("fabric reset in a test");
      item = post_request(REG_READ, 1, REGISTER_STATUS, none, STATUS_OK, "STATUS in the first cycle after a fabric reset");
      item.data.push_back(64'h1);
      item.data_mask.push_back(64'hFF);
      #150.0;
      vif.rst_fabric_n = 1'b1;
      released = $realtime;
      expect_event(RESET_FABRIC, -1, -1, -1, 5000.0, found);
      settle(item, reply);
      expect_test_end(0, 0, 7, '0, 50000.0, found);
      if (found != null) check(found.arrival > released, "fabric reset in a test: the test end came before the reset ended");
      wait_finished(0, 1, 2000.0, record);
      check_stream(record, bankend, "fabric reset in a test");
      disable_descriptor(0);
    endtask

    // Random valid and ready over every request type
    function automatic expectation post_register_read(int index, int count);
      expectation  item;
      logic [63:0] none[$];
      item = post_request(REG_READ, count, index, none, STATUS_OK, $sformatf("REG_READ %0d+%0d", index, count));
      for (int i = 0; i < count; i++) begin
        item.data.push_back(shadow[index + i]);
        item.data_mask.push_back(shadow_mask[index + i]);
      end
      return item;
    endfunction

    function automatic logic [63:0] register_value(int index);
      case (index)
        REGISTER_CONTROL:         return {61'b0, 2'($urandom_range(0, 3)), 1'b0};
        REGISTER_TIMEBASE:        return {16'b0, $urandom, 16'($urandom)};
        REGISTER_QUIESCE_TIMEOUT: return 64'($urandom_range(1, 65535));
        REGISTER_RELEASE_TIMEOUT: return 64'($urandom_range(1, 65535));
        REGISTER_RETRY_DELAY:     return 64'($urandom);
        default:                  return {$urandom, $urandom};
      endcase
    endfunction

    function automatic void shadow_write(int index, logic [63:0] value);
      case (index)
        REGISTER_TIMEBASE, REGISTER_QUIESCE_TIMEOUT, REGISTER_RELEASE_TIMEOUT, REGISTER_RETRY_DELAY: shadow[index] = value;
        default: ;
      endcase
    endfunction

    function automatic expectation post_random_register_write();
      logic [63:0] values[$];
      int          first;
      int          count;
      int          segment;
      segment = $urandom_range(0, 2);
      if (segment == 0) begin
        first = REGISTER_CONTROL;
        count = 1;
      end else if (segment == 1) begin
        first = $urandom_range(REGISTER_TIMEBASE, REGISTER_RETRY_DELAY);
        count = $urandom_range(1, REGISTER_RETRY_DELAY - first + 1);
      end else begin
        first = $urandom_range(8, 15);
        count = $urandom_range(1, 16 - first);
      end
      for (int i = 0; i < count; i++) begin
        values.push_back(register_value(first + i));
        shadow_write(first + i, values[i]);
      end
      return post_request(REG_WRITE, count, first, values, STATUS_OK, $sformatf("REG_WRITE %0d+%0d", first, count));
    endfunction

    function automatic expectation post_random_descriptor_write();
      logic [63:0] words[$];
      int          index;
      index = $urandom_range(0, DESCRIPTORS - 1);
      words.push_back(descriptor_word0($urandom_range(0, 3), $urandom_range(0, 255), 1'($urandom)));
      words.push_back({$urandom, $urandom});
      words.push_back({16'b0, $urandom, 16'($urandom)});
      for (int i = 0; i < 3; i++) shadow_descriptor[index][i] = words[i];
      return post_request(DESC_WRITE, 3, index, words, STATUS_OK, $sformatf("DESC_WRITE %0d", index));
    endfunction

    function automatic int random_written_descriptor();
      int index;
      int pick;
      pick = $urandom_range(0, shadow_descriptor.num() - 1);
      index = 0;
      foreach (shadow_descriptor[i]) begin
        if (pick == 0) index = i;
        pick--;
      end
      return index;
    endfunction

    function automatic expectation post_random_descriptor_read();
      expectation  item;
      logic [63:0] none[$];
      int          index;
      index = random_written_descriptor();
      item = post_request(DESC_READ, 4, index, none, STATUS_OK, $sformatf("DESC_READ %0d", index));
      expect_descriptor_words(item, index);
      return item;
    endfunction

    function automatic void expect_descriptor_words(expectation item, int index);
      item.data.push_back(shadow_descriptor[index][0]);
      item.data_mask.push_back(64'h3_FF03);
      item.data.push_back(shadow_descriptor[index][1]);
      item.data_mask.push_back('1);
      item.data.push_back(shadow_descriptor[index][2]);
      item.data_mask.push_back({16'b0, 48'hFFFF_FFFF_FFFF});
      item.data.push_back({16'b0, time_add(shadow_descriptor[index][2][47:0], longint'(shadow_descriptor[index][1][63:32]))});
      item.data_mask.push_back({16'b0, 48'hFFFF_FFFF_FFFF});
    endfunction

    // Requests that must be refused, each with its reply status
    function automatic expectation post_bad_request(int choice);
      logic [63:0] words[$];
      logic [63:0] none[$];
      expectation  item;
      int          index;
      for (int i = 0; i < 12; i++) words.push_back({$urandom, $urandom});
      case (choice)
        0: return post_request(REG_READ, 2, 15, none, STATUS_ADDRESS, "REG_READ past register 15");
        1: return post_request(REG_READ, 17, 0, none, STATUS_ADDRESS, "REG_READ of 17 registers");
        2: return post_request(REG_READ, 0, 3, none, STATUS_ADDRESS, "REG_READ of no register");
        3: return post_request(REG_WRITE, 12, 5, words, STATUS_ADDRESS, "REG_WRITE past register 15");
        4: return post_request(DESC_WRITE, 3, DESCRIPTORS, words[0:2], STATUS_ADDRESS, "DESC_WRITE past the table");
        5: return post_request(DESC_READ, 4, DESCRIPTORS, none, STATUS_ADDRESS, "DESC_READ past the table");
        6: return post_request(HEADER_WRITE, 2, 255, words[0:1], STATUS_ADDRESS, "HEADER_WRITE past entry 255");
        7: return post_request(SIGNATURE_WRITE, 7, 250, words[0:6], STATUS_ADDRESS, "SIGNATURE_WRITE past entry 255");
        8: return post_request(PATTERN_LOAD, 8, 4090, words[0:7], STATUS_ADDRESS, "PATTERN_LOAD past word 4095");
        9: return post_request(LOG_READ, 57, 200, none, STATUS_ADDRESS, "LOG_READ past entry 255");
        10: return post_request(DESC_WRITE, 2, 0, words[0:1], STATUS_ADDRESS, "DESC_WRITE of two words");
        11: begin
          shadow_write(REGISTER_QUIESCE_TIMEOUT, {48'b0, words[0][15:0]});
          shadow_write(REGISTER_RELEASE_TIMEOUT, {48'b0, words[1][15:0]});
          words[0] = {48'b0, words[0][15:0]};
          words[1] = {48'b0, words[1][15:0]};
          return post_request(REG_WRITE, 3, REGISTER_QUIESCE_TIMEOUT, words[0:1], STATUS_FRAMING, "REG_WRITE ended early");
        end
        12: begin
          shadow_write(REGISTER_QUIESCE_TIMEOUT, {48'b0, words[0][15:0]});
          shadow_write(REGISTER_RELEASE_TIMEOUT, {48'b0, words[1][15:0]});
          words[0] = {48'b0, words[0][15:0]};
          words[1] = {48'b0, words[1][15:0]};
          return post_request(REG_WRITE, 2, REGISTER_QUIESCE_TIMEOUT, words[0:3], STATUS_FRAMING, "REG_WRITE ended late");
        end
        13: return post_request(REG_WRITE, 1, REGISTER_RETRY_DELAY, none, STATUS_FRAMING, "REG_WRITE without payload");
        14: return post_request(4'd0, 2, 7, words[0:1], STATUS_TYPE, "request of type 0");
        15: return post_request(4'd9, 0, 1, none, STATUS_TYPE, "request of type 9");
        16: return post_request(4'd15, 1, 2, words[0:0], STATUS_TYPE, "request of type 15");

        // Reads with payload words, answered with their data
        17: begin
          item = post_request(REG_READ, 2, REGISTER_QUIESCE_TIMEOUT, words[0:0], STATUS_FRAMING, "REG_READ with a payload word");
          for (int i = 0; i < 2; i++) begin
            item.data.push_back(shadow[REGISTER_QUIESCE_TIMEOUT + i]);
            item.data_mask.push_back(shadow_mask[REGISTER_QUIESCE_TIMEOUT + i]);
          end
          return item;
        end
        18: begin
          index = random_written_descriptor();
          item = post_request(DESC_READ, 4, index, words[0:1], STATUS_FRAMING, $sformatf("DESC_READ %0d with payload words", index));
          expect_descriptor_words(item, index);
          return item;
        end
        default: return post_request(LOG_READ, 3, 10, words[0:2], STATUS_FRAMING, "LOG_READ with payload words");
      endcase
    endfunction

    task automatic run_backpressure();
      pattern_set  short_set;
      expectation  pending[$];
      expectation  item;
      reply_packet reply;
      event_packet found;
      test_record  record;
      logic [63:0] chunk[$];
      logic [63:0] none[$];
      logic [63:0] id;
      int          position;
      int          size;
      int          choice;
      int          bad;
      int          loaded;
      bit          signatures_loaded;

      short_set = sets["short"];
      bring_up();
      if (short_set == null) return;
      read_register(REGISTER_ID, id);

      // Register model
      for (int i = 0; i < 16; i++) begin
        shadow[i] = '0;
        shadow_mask[i] = '1;
      end
      shadow[REGISTER_ID] = id;
      shadow_mask[REGISTER_ID] = 64'hFFFF_FFFF;
      shadow_mask[REGISTER_CONTROL] = 64'hF;
      shadow_mask[REGISTER_STATUS] = 64'hFFFF_FFFF_03FF_0F01;
      shadow_mask[REGISTER_TIMEBASE] = 64'hFFFF_FFFF_FFFF;
      shadow[REGISTER_QUIESCE_TIMEOUT] = 64'd1024;
      shadow_mask[REGISTER_QUIESCE_TIMEOUT] = 64'hFFFF;
      shadow[REGISTER_RELEASE_TIMEOUT] = 64'd1024;
      shadow_mask[REGISTER_RELEASE_TIMEOUT] = 64'hFFFF;
      shadow[REGISTER_RETRY_DELAY] = 64'd16;
      shadow_mask[REGISTER_RETRY_DELAY] = 64'hFFFF_FFFF;
      shadow_mask[REGISTER_LAST_RESULT] = 64'hFFFF_FFFF;

      // Every request type, up to four in flight
      agent.valid_gap_percent = 30;
      agent.ready_percent = 50;
      pending.push_back(post_random_descriptor_write());
      loaded = 0;
      signatures_loaded = 0;
      bad = 0;
      for (int step = 0; step < 160; step++) begin
        choice = $urandom_range(0, 9);
        if (step % 8 == 7) begin
          item = post_bad_request(bad % 20);
          bad++;
        end else if (choice <= 1) begin
          item = post_random_register_write();
        end else if (choice <= 3) begin
          position = $urandom_range(0, 15);
          item = post_register_read(position, $urandom_range(1, 16 - position));
        end else if (choice == 4) begin
          item = post_random_descriptor_write();
        end else if (choice == 5) begin
          item = post_random_descriptor_read();
        end else if (choice == 6) begin
          position = $urandom_range(0, 255);
          size = $urandom_range(1, (256 - position < 16) ? 256 - position : 16);
          item = post_request(LOG_READ, size, position, none, STATUS_OK, "LOG_READ");
        end else if (!signatures_loaded) begin
          chunk.delete();
          chunk.push_back(short_set.header);
          pending.push_back(post_request(HEADER_WRITE, 1, short_set.header_index, chunk, STATUS_OK, "HEADER_WRITE short"));
          item = post_request(SIGNATURE_WRITE, short_set.golden.size(), short_set.signature_base, short_set.golden, STATUS_OK,
                              "SIGNATURE_WRITE short");
          signatures_loaded = 1;
        end else if (loaded < short_set.words.size()) begin
          size = $urandom_range(1, 24);
          if (size > short_set.words.size() - loaded) size = short_set.words.size() - loaded;
          chunk.delete();
          for (int i = 0; i < size; i++) chunk.push_back(short_set.words[loaded + i]);
          item = post_request(PATTERN_LOAD, size, short_set.start_address + loaded, chunk, STATUS_OK,
                              $sformatf("PATTERN_LOAD short word %0d", loaded));
          loaded += size;
        end else begin
          item = post_register_read(0, 16);
        end
        pending.push_back(item);
        while (pending.size() > 4) settle(pending.pop_front(), reply);
      end
      while (pending.size() > 0) settle(pending.pop_front(), reply);
      check(signatures_loaded && loaded == short_set.words.size(), "backpressure: set short was not loaded");
      note($sformatf("backpressure: %0d requests, %0d of them refused", 160, bad));

      // Log words that find the egress port busy wait for it
      agent.valid_gap_percent = 0;
      agent.ready_percent = 10;
      item = post_request(LOG_READ, 24, 0, none, STATUS_OK, "LOG_READ with the egress port mostly not ready");
      settle(item, reply);

      // Replies stream at one word per cycle while ready is held high
      agent.ready_percent = 100;
      repeat (20) @(posedge vif.clk_fabric);
      item = post_register_read(0, 16);
      settle(item, reply);
      if (reply != null)
        check(reply.gap_cycles == 0, $sformatf("REG_READ of 16 registers: %0d idle clk_fabric cycles with ready held high", reply.gap_cycles));
      item = post_request(LOG_READ, 64, 0, none, STATUS_OK, "LOG_READ of 64 entries");
      settle(item, reply);
      if (reply != null) note($sformatf("LOG_READ of 64 entries: %0d idle clk_fabric cycles in the reply", reply.gap_cycles));

      // Set short, loaded under backpressure, passes
      write_register(REGISTER_QUIESCE_TIMEOUT, 64'd1024);
      write_register(REGISTER_RELEASE_TIMEOUT, 64'd1024);
      write_register(REGISTER_RETRY_DELAY, 64'd16);
      set_timebase('0);
      for (int d = 0; d < DESCRIPTORS; d++) disable_descriptor(d);
      write_register(REGISTER_CONTROL, 64'd1);
      run_test(0, 0, 3, short_set, 0, -1, 20000.0, found, record);
    endtask

    // Timebase wrap: order and periods across 2^48
    task automatic run_wrap();
      pattern_set  short_set;
      event_packet found;
      int          started;
      logic [47:0] first;
      logic [47:0] late_start;
      int          total;

      short_set = sets["short"];
      bring_up();
      if (short_set == null) return;
      load_set(short_set);
      for (int c = 0; c < 4; c++) arm(c, short_set, 0, -1);
      run_scenario(scenarios["wrap"], "edf_wrap");

      // Periods that cross the wrap, and a release just after it
      tick_period = 0;
      set_timebase(48'hFFFF_FFFF_FF6A);
      first = 48'hFFFF_FFFF_FF74;
      started = logs[1].started;
      write_descriptor(0, 0, 3, 1, 64, 50, first);
      write_descriptor(1, 1, 3, 1, 100000, 40, 48'd30);
      write_descriptor(2, 2, 3, 1, 100000, 200, 48'hFFFF_FFFF_FF9C);
      tick_period = 8;
      write_register(REGISTER_CONTROL, 64'd1);
      fork
        collect_periodic(0, 0, first, 64, 50, 5, 20000.0);
        begin
          wait_started(1, started + 1, 40000.0);
          late_start = timebase_now();
          check(time_difference(late_start, 48'd30) >= 0, $sformatf("wrap: descriptor 1 started at %0d, before its release 30", late_start));
          expect_event(TEST_PASS, 1, 1, 3, 20000.0, found);
          check_time_window(found, 48'd30, 48'd70, "wrap: descriptor 1");
        end
        begin
          expect_event(TEST_PASS, 2, 2, 3, 40000.0, found);
          check_time_window(found, 48'hFFFF_FFFF_FF9C, 48'd100, "wrap: descriptor 2");
        end
      join
      write_register(REGISTER_CONTROL, 64'd0);
      wait_not_running(20000.0);
      #1000.0;
      drain_periodic(0, first, 64, 50, 5, total);
      check_descriptor(0, 0, 3, 1, 0, 64, 50, time_add(first, total * 64), "wrap: descriptor 0");
      check_descriptor(1, 1, 3, 1, 0, 100000, 40, 48'd100030, "wrap: descriptor 1");
      check_descriptor(2, 2, 3, 1, 0, 100000, 200, time_add(48'hFFFF_FFFF_FF9C, 100000), "wrap: descriptor 2");
      note($sformatf("wrap: descriptor 0 ran %0d periods across the wrap", total));
    endtask

    // Falling clk_core edges, so that the run acts between the edges at which the block samples its inputs
    task automatic core_cycles(int count);
      repeat (count) @(negedge vif.clk_core);
    endtask

    // The falling edge in the first cycle in which the quiesce request of a core is at the given level
    task automatic await_request(int core, bit level, realtime timeout, output bit seen);
      realtime limit;
      limit = $realtime + timeout;
      seen = 0;
      while (!seen && $realtime < limit) begin
        @(negedge vif.clk_core);
        seen = vif.quiesce_req[core] == level;
      end
    endtask

    function automatic void scripted_acknowledge(int core, bit expect_timeout);
      plans[core].ack_scripted = 1;
      plans[core].ack_level = 0;
      plans[core].timeout_expected = expect_timeout;
    endfunction

    // Removes the matching events and returns how many there were
    function automatic int take_events(int code, int descriptor);
      int total;
      total = 0;
      for (int i = agent.events.size() - 1; i >= 0; i--) begin
        if (agent.events[i].code() == code && (descriptor < 0 || agent.events[i].descriptor() == descriptor)) begin
          agent.events.delete(i);
          total++;
        end
      end
      return total;
    endfunction

    // Deadline misses: one event for one absolute deadline
    task automatic run_single_miss();
      pattern_set  short_set;
      pattern_set  bankend;
      pattern_set  one;
      core_plan    held;
      event_packet found;
      event_packet miss;
      test_record  record;
      longint      start;
      int          started;
      int          finished_count;
      int          passes;
      int          later;
      int          misses;

      short_set = sets["short"];
      bankend = sets["bankend"];
      bring_up();
      if (short_set == null || bankend == null) return;
      one = prefix_set(short_set, "one", 1, 'h100, 1, 1, 60);
      load_set(short_set);
      load_set(bankend);
      load_set(one);
      write_register(REGISTER_RELEASE_TIMEOUT, 64'd64);

      // Period 0 keeps release 1 and deadline 4, so descriptor 4 runs back to back through six ticks
      arm(1, one, 0, -1);
      write_descriptor(4, 1, 1, 1, 0, 3, time_add(timebase_now(), 1));
      write_register(REGISTER_CONTROL, 64'd1);
      start = ticks_sent;
      tick_period = 40;
      while (ticks_sent < start + 6) @(negedge vif.clk_core);
      tick_period = 0;
      repeat (3000) @(posedge vif.clk_core);

      misses = agent.count_events(DEADLINE_MISS, 4);
      check(misses == 1, $sformatf("period 0: %0d DEADLINE_MISS events of descriptor 4 for deadline 4, 1 expected", misses));
      agent.await_event(DEADLINE_MISS, 4, 0.0, miss);
      check_time_window(miss, 48'd4, 48'd5, "period 0");
      if (miss != null) check(miss.failures() == 0, $sformatf("period 0: %s has failing checkpoints, 0 expected", miss.describe()));
      void'(take_events(DEADLINE_MISS, 4));
      later = 0;
      foreach (agent.events[i])
        if (miss != null && agent.events[i].code() == TEST_PASS && agent.events[i].arrival > miss.arrival) later++;
      passes = take_events(TEST_PASS, 4);
      check(passes >= 20 && later >= 10,
            $sformatf("period 0: %0d tests of descriptor 4 passed, %0d of them after its miss", passes, later));
      note($sformatf("period 0: %0d tests of descriptor 4, %0d after its miss", passes, later));

      // With core 1 blocked, descriptor 2 on core 2 runs while descriptor 4 stays past its deadline
      plans[1].release_hold = 1;
      expect_event(RELEASE_TIMEOUT, 4, 1, 1, 20000.0, found);
      repeat (100) @(posedge vif.clk_core);
      void'(take_events(TEST_PASS, 4));
      check_status(0, 4'b0010, -1, -1, -1, "period 0 with core 1 blocked");
      arm(2, short_set, 0, -1);
      write_descriptor(2, 2, 3, 1, 1000000, 500000, timebase_now());
      expect_test_end(2, 2, 3, '0, 20000.0, found);
      wait_finished(2, 1, 2000.0, record);
      check_stream(record, short_set, "descriptor 2 beside descriptor 4 past its deadline");
      disable_descriptor(2);

      // Unblocked, descriptor 4 runs again without a second miss
      started = logs[1].started;
      plans[1].release_hold = 0;
      wait_started(1, started + 2, 20000.0);
      disable_descriptor(4);
      last_record(1, record);
      #1000.0;
      misses = take_events(DEADLINE_MISS, 4);
      check(misses == 0, $sformatf("period 0: %0d more DEADLINE_MISS events of descriptor 4 for deadline 4", misses));
      passes = take_events(TEST_PASS, 4);
      check(passes >= 2, $sformatf("period 0: %0d tests of descriptor 4 passed after core 1 was unblocked", passes));
      foreach (logs[1].finished[i]) check_stream(logs[1].finished[i], one, $sformatf("period 0 test %0d", i));

      // Core 3 blocked, so that the fields written below stand after the test
      tick_period = 0;
      set_timebase(48'd200);
      tick_period = 20;
      arm(3, short_set, 0, -1);
      plans[3].release_hold = 1;
      held = plans[3];
      write_descriptor(5, 3, 3, 1, 1000000, 500000, timebase_now());
      expect_event(RELEASE_TIMEOUT, 5, 3, 3, 20000.0, found);
      expect_test_end(5, 3, 3, '0, 20000.0, found);
      disable_descriptor(5);
      check_status(-1, 4'b1000, -1, -1, -1, "core 3 blocked");

      // Descriptor 0 on core 2, rewritten while it streams to core 3 with its deadline 99 already past
      arm(2, bankend, 0, -1);
      finished_count = logs[2].finished.size();
      write_descriptor(0, 2, 4, 1, 1000, 1000, timebase_now());
      wait_shifts(2, 10, 20000.0);
      write_descriptor(0, 3, 4, 1, 1000, 1, 48'd98);
      check(logs[2].current != null && !current_complete(2), "rewrite with a past deadline: the test ended before the reply");
      expect_event(DEADLINE_MISS, 0, -1, 4, 20000.0, found);
      expect_test_end(0, 2, 4, '0, 20000.0, found);
      wait_finished(2, finished_count + 1, 2000.0, record);
      check_stream(record, bankend, "descriptor 0 rewritten while it ran");
      check_descriptor(0, 3, 4, 1, 0, 1000, 1, 48'd98, "rewritten with a past deadline, after the test");
      #3000.0;
      misses = take_events(DEADLINE_MISS, 0);
      check(misses == 0, $sformatf("rewritten with a past deadline: %0d more DEADLINE_MISS events for deadline 99", misses));

      // Core 3 unblocked: the written release 98 stands, and the test runs without a second miss
      arm(3, bankend, 0, -1);
      finished_count = logs[3].finished.size();
      held.release_hold = 0;
      expect_test_end(0, 3, 4, '0, 20000.0, found);
      wait_finished(3, finished_count + 2, 2000.0, record);
      check_stream(record, bankend, "descriptor 0 on core 3 from the written fields");
      check_descriptor(0, 3, 4, 1, 0, 1000, 1, 48'd1098, "after the test from the written fields");
      misses = take_events(DEADLINE_MISS, 0);
      check(misses == 0, $sformatf("rewritten with a past deadline: %0d DEADLINE_MISS events after core 3 was unblocked", misses));
      disable_descriptor(0);
      tick_period = 0;
    endtask

    // One test whose acknowledge is first sampled in cycle r + offset, r being the first cycle of the request
    task automatic quiesce_trial(pattern_set set, int core, int timeout, int offset, inout logic [15:0] flags);
      string       label;
      event_packet found;
      test_record  record;
      int          finished_count;
      int          stray;
      bit          seen;
      bit          isolated;
      bit          wins;

      label = $sformatf("QUIESCE_TIMEOUT %0d, acknowledge from cycle r + %0d on core %0d", timeout, offset, core);
      wins = offset < timeout;
      arm(core, set, 0, -1);
      scripted_acknowledge(core, !wins);
      finished_count = logs[core].finished.size();
      write_descriptor(core, core, set.header_index, 1, 1000000, 500000, timebase_now());
      await_request(core, 1, 10000.0, seen);
      if (!seen) begin
        fail({label, ": no quiesce request"});
        disable_descriptor(core);
        return;
      end

      core_cycles(offset - 1);
      plans[core].ack_level = 1;
      if (wins) begin
        await_request(core, 0, 40000.0, seen);
        core_cycles(2);
        plans[core].ack_level = 0;
        expect_test_end(core, core, set.header_index, '0, 5000.0, found);
        wait_finished(core, finished_count + 1, 2000.0, record);
        check_stream(record, set, label);
        stray = take_events(QUIESCE_TIMEOUT, core);
        check(stray == 0, $sformatf("%s: %0d QUIESCE_TIMEOUT events", label, stray));
        flags |= outcome_bit(core, 0);
      end else begin
        isolated = 0;
        for (int i = 0; i < 24; i++) begin
          core_cycles(1);
          isolated |= vif.isolate[core];
        end
        plans[core].ack_level = 0;
        expect_event(QUIESCE_TIMEOUT, core, core, set.header_index, 5000.0, found);
        wait_finished(core, finished_count + 1, 2000.0, record);
        if (record != null)
          check(record.request_cycles == timeout && !record.isolated && !isolated && record.pulses == 0,
                $sformatf("%s: request high for %0d cycles, isolation %0d, %0d pulses", label, record.request_cycles,
                          record.isolated | isolated, record.pulses));
        flags |= abandoned_bit(core);
      end
      disable_descriptor(core);
      plans[core].ack_scripted = 0;
    endtask

    // One test whose acknowledge is first sampled low in cycle f + offset, f being the first cycle after the
    // test in which the request is low
    task automatic release_trial(pattern_set set, int core, int timeout, int offset, inout logic [15:0] flags);
      string       label;
      event_packet found;
      event_packet late;
      test_record  record;
      int          finished_count;
      bit          seen;

      label = $sformatf("RELEASE_TIMEOUT %0d, acknowledge low from cycle f + %0d on core %0d", timeout, offset, core);
      arm(core, set, 0, -1);
      scripted_acknowledge(core, 0);
      finished_count = logs[core].finished.size();
      write_descriptor(core, core, set.header_index, 1, 1000000, 500000, timebase_now());
      await_request(core, 1, 10000.0, seen);
      core_cycles(2);
      plans[core].ack_level = 1;
      await_request(core, 0, 40000.0, seen);
      if (!seen) begin
        fail({label, ": the quiesce request did not fall"});
        plans[core].ack_level = 0;
        disable_descriptor(core);
        return;
      end
      core_cycles(offset - 1);
      plans[core].ack_level = 0;

      // A release timeout comes ahead of the test's end event
      expect_test_end(core, core, set.header_index, '0, 5000.0, found);
      wait_finished(core, finished_count + 1, 2000.0, record);
      check_stream(record, set, label);
      if (offset >= timeout) begin
        expect_event(RELEASE_TIMEOUT, core, core, set.header_index, 0.0, late);
        if (late != null && found != null) check(late.arrival < found.arrival, {label, ": RELEASE_TIMEOUT after the test end"});
      end else begin
        check(take_events(RELEASE_TIMEOUT, core) == 0, {label, ": a RELEASE_TIMEOUT was sent"});
      end
      check_status(0, 0, -1, -1, -1, label);
      disable_descriptor(core);
      plans[core].ack_scripted = 0;
      flags |= outcome_bit(core, 0);
    endtask

    // Both handshake timeouts, counted at the ports
    task automatic run_handshake_timeouts();
      pattern_set  short_set;
      int          quiesce_timeouts[4] = '{3, 10, 20, 64};
      int          release_timeouts[3] = '{4, 10, 64};
      logic [15:0] flags;
      int          trial;

      short_set = sets["short"];
      bring_up();
      if (short_set == null) return;
      load_set(short_set);

      // The ticks stand still, so a test that timed out is never retried
      write_register(REGISTER_RETRY_DELAY, 64'd1000);
      write_register(REGISTER_CONTROL, 64'd1);
      flags = '0;
      trial = 0;
      foreach (quiesce_timeouts[i]) begin
        write_register(REGISTER_QUIESCE_TIMEOUT, 64'(quiesce_timeouts[i]));
        for (int offset = 1; offset <= quiesce_timeouts[i]; offset++) begin
          quiesce_trial(short_set, trial % 4, quiesce_timeouts[i], offset, flags);
          trial++;
        end
      end
      write_register(REGISTER_QUIESCE_TIMEOUT, 64'd1024);
      foreach (release_timeouts[i]) begin
        write_register(REGISTER_RELEASE_TIMEOUT, 64'(release_timeouts[i]));
        for (int offset = release_timeouts[i] - 2; offset <= release_timeouts[i]; offset++) begin
          release_trial(short_set, trial % 4, release_timeouts[i], offset, flags);
          trial++;
        end
      end
      check_outcome(flags, "handshake timeouts");
      note($sformatf("handshake timeouts: %0d trials", trial));
    endtask

    // First attempt never acknowledged. The core raises its acknowledge in the first cycle after the request
    // fell and holds it, and one tick later the retry's request rises with that acknowledge still high.
    task automatic stale_start(pattern_set set, int core, string label, output bit ready, output int retry);
      event_packet found;
      test_record  record;
      int          finished_count;
      bit          seen;
      bit          isolated;

      ready = 0;
      arm(core, set, 0, -1);
      scripted_acknowledge(core, 1);
      finished_count = logs[core].finished.size();
      retry = finished_count + 2;
      write_descriptor(core, core, set.header_index, 1, 1000000, 500000, timebase_now());
      await_request(core, 1, 10000.0, seen);
      await_request(core, 0, 10000.0, seen);
      if (!seen) begin
        fail({label, ": the first request did not time out"});
        disable_descriptor(core);
        return;
      end
      plans[core].ack_level = 1;
      isolated = 0;
      for (int i = 0; i < 12; i++) begin
        core_cycles(1);
        isolated |= vif.isolate[core];
      end
      expect_event(QUIESCE_TIMEOUT, core, core, set.header_index, 5000.0, found);
      wait_finished(core, finished_count + 1, 2000.0, record);
      if (record != null)
        check(record.request_cycles == 20 && !record.isolated && !isolated,
              $sformatf("%s: first request high for %0d cycles, isolation %0d", label, record.request_cycles, isolated));

      send_ticks(1);
      await_request(core, 1, 10000.0, seen);
      check(seen, {label, ": no retry"});
      ready = seen;
    endtask

    // The retry times out with no isolation and no pulse
    task automatic stale_timeout(pattern_set set, int core, string label, int timeout, int retry);
      event_packet found;
      test_record  record;
      bit          isolated;

      isolated = 0;
      for (int i = 0; i < timeout + 12; i++) begin
        core_cycles(1);
        isolated |= vif.isolate[core];
      end
      plans[core].ack_level = 0;
      expect_event(QUIESCE_TIMEOUT, core, core, set.header_index, 5000.0, found);
      wait_finished(core, retry, 2000.0, record);
      if (record != null)
        check(record.request_cycles == timeout && !record.isolated && !isolated && record.pulses == 0,
              $sformatf("%s: request high for %0d cycles, isolation %0d, %0d pulses", label, record.request_cycles,
                        record.isolated | isolated, record.pulses));
      disable_descriptor(core);
      plans[core].ack_scripted = 0;
    endtask

    // The test runs to its end, and the acknowledge falls two cycles after the request
    task automatic stale_pass(pattern_set set, int core, string label, int retry);
      event_packet found;
      test_record  record;
      bit          seen;

      await_request(core, 0, 40000.0, seen);
      core_cycles(2);
      plans[core].ack_level = 0;
      expect_test_end(core, core, set.header_index, '0, 5000.0, found);
      wait_finished(core, retry, 2000.0, record);
      check_stream(record, set, label);
      check(take_events(QUIESCE_TIMEOUT, core) == 0, {label, ": a second QUIESCE_TIMEOUT was sent"});
      disable_descriptor(core);
      plans[core].ack_scripted = 0;
    endtask

    // Acknowledge that falls during the stream: isolation holds until the acknowledge is sampled low after
    // the request fell, which is in cycle f itself when it is already low
    task automatic drop_during_stream(pattern_set set, int core, bit raise_again, string label);
      event_packet found;
      test_record  record;
      int          finished_count;
      bit          seen;
      bit          low_early;
      logic        isolation[3];

      arm(core, set, 0, -1);
      scripted_acknowledge(core, 0);
      finished_count = logs[core].finished.size();
      write_descriptor(core, core, set.header_index, 1, 1000000, 500000, timebase_now());
      await_request(core, 1, 10000.0, seen);
      core_cycles(2);
      plans[core].ack_level = 1;
      wait_shifts(core, 10, 20000.0);
      plans[core].ack_level = 0;
      if (raise_again) begin
        wait_shifts(core, 20, 20000.0);
        plans[core].ack_level = 1;
      end

      // Isolation in cycles f to f + 2. An acknowledge still high at f is dropped there, so it is first
      // sampled low in f + 1 and isolation must hold through f + 2.
      low_early = 0;
      seen = 0;
      for (int i = 0; i < 40000 && !seen; i++) begin
        core_cycles(1);
        seen = !vif.quiesce_req[core];
        if (!seen) low_early |= !vif.isolate[core];
      end
      plans[core].ack_level = 0;
      for (int i = 0; i < 3; i++) begin
        isolation[i] = vif.isolate[core];
        if (i < 2) core_cycles(1);
      end
      check(seen && !low_early && isolation[0] && isolation[1] && isolation[2] == raise_again,
            $sformatf("%s: isolation low during the request %0d, isolation in cycles f to f + 2 %0d%0d%0d", label,
                      low_early, isolation[0], isolation[1], isolation[2]));
      expect_test_end(core, core, set.header_index, '0, 5000.0, found);
      wait_finished(core, finished_count + 1, 2000.0, record);
      check_stream(record, set, label);
      disable_descriptor(core);
      plans[core].ack_scripted = 0;
    endtask

    // Which acknowledge counts for a request
    task automatic run_stale_acknowledge();
      pattern_set short_set;
      string      label;
      bit         ready;
      int         retry;

      short_set = sets["short"];
      bring_up();
      if (short_set == null) return;
      load_set(short_set);
      write_register(REGISTER_QUIESCE_TIMEOUT, 64'd20);
      write_register(REGISTER_RETRY_DELAY, 64'd1);
      write_register(REGISTER_CONTROL, 64'd1);

      // Dropped in cycle r + 1 and never raised again
      label = "stale acknowledge dropped in the retry";
      stale_start(short_set, 2, label, ready, retry);
      if (ready) begin
        plans[2].ack_level = 0;
        stale_timeout(short_set, 2, label, 20, retry);
      end

      // Held through the retry
      label = "stale acknowledge held through the retry";
      stale_start(short_set, 1, label, ready, retry);
      if (ready) stale_timeout(short_set, 1, label, 20, retry);

      // Low from cycle r + 1, high again from r + 5 or from the last cycle of the request
      label = "stale acknowledge low and then high from r + 5";
      stale_start(short_set, 3, label, ready, retry);
      if (ready) begin
        plans[3].timeout_expected = 0;
        plans[3].ack_level = 0;
        core_cycles(4);
        plans[3].ack_level = 1;
        stale_pass(short_set, 3, label, retry);
      end
      label = "stale acknowledge low and then high from r + 19";
      stale_start(short_set, 0, label, ready, retry);
      if (ready) begin
        plans[0].timeout_expected = 0;
        plans[0].ack_level = 0;
        core_cycles(18);
        plans[0].ack_level = 1;
        stale_pass(short_set, 0, label, retry);
      end

      // Acknowledge that falls during the stream, and one that falls and rises again
      drop_during_stream(short_set, 2, 0, "acknowledge low from shift 10");
      drop_during_stream(short_set, 1, 1, "acknowledge low from shift 10 to shift 20");
      check_outcome(16'h0F0F, "stale acknowledge");
    endtask

    // Descriptor write against a tick that makes the old fields due. The clk_fabric edge after which the write's
    // header is offered lies a given lead before a clk_core edge, the reference, and the tick is on the port in
    // the cycle that starts spacing edges after the reference.
    task automatic reply_trial(pattern_set set, int spacing, real lead_low, real lead_high, inout int early,
                               inout int trials);
      logic [47:0] release_time;
      expectation  item;
      reply_packet reply;
      event_packet found;
      test_record  record;
      realtime     core_edge;
      realtime     core_step;
      realtime     fabric_edge;
      realtime     fabric_step;
      realtime     offer;
      realtime     lead;
      realtime     reference;
      realtime     watch_end;
      realtime     core0_rise;
      string       label;
      int          started0;
      int          finished0;
      int          finished2;
      bit          old_fields;

      arm(0, set, 0, -1);
      arm(2, set, 0, -1);
      started0 = logs[0].started;
      finished0 = logs[0].finished.size();
      finished2 = logs[2].finished.size();
      release_time = time_add(timebase_now(), 1);
      write_descriptor(0, 0, set.header_index, 1, 64'h1000_0000, 100, release_time);

      @(posedge vif.clk_core);
      core_edge = $realtime;
      @(posedge vif.clk_core);
      core_step = $realtime - core_edge;
      core_edge = $realtime;
      @(posedge vif.clk_fabric);
      fabric_edge = $realtime;
      @(posedge vif.clk_fabric);
      fabric_step = $realtime - fabric_edge;
      fabric_edge = $realtime;
      reference = 0;
      for (int m = 10; m <= 1000 && reference == 0; m++) begin
        offer = fabric_edge + m * fabric_step;
        lead = core_step - (offer - core_edge - core_step * $floor((offer - core_edge) / core_step));
        if (lead >= lead_low && lead < lead_high) reference = offer + lead;
      end
      label = $sformatf("DESC_WRITE offered %0.2f ns before a clk_core edge, tick %0d cycles after that edge", lead, spacing);
      if (reference == 0) begin
        fail($sformatf("no clk_fabric edge %0.2f to %0.2f ns before a clk_core edge", lead_low, lead_high));
        return;
      end

      core0_rise = 0;
      watch_end = reference + 200 * core_step;
      fork
        begin
          #(offer - fabric_step + 1.0 - $realtime);
          item = post_descriptor(0, 2, set.header_index, 1, 64'h1000_0000, 100, release_time);
        end
        begin
          #(reference + (spacing - 1) * core_step + 1.0 - $realtime);
          tick_period = 1;
          @(posedge vif.clk_core);
          #1.0;
          tick_period = 0;
        end
        begin
          while (core0_rise == 0 && $realtime < watch_end) begin
            @(posedge vif.clk_core);
            #0.1;
            if (vif.quiesce_req[0]) core0_rise = $realtime - 0.1;
          end
        end
      join
      settle(item, reply);
      if (reply != null)
        check(reply.offered >= offer - 0.01, $sformatf("%s: ACK offered at %0.3f ns, before the write's header at %0.3f ns",
                                                       label, reply.offered, offer));
      old_fields = core0_rise > 0;
      if (reply != null && old_fields) begin
        check(core0_rise < reply.offered,
              $sformatf("%s: core 0 quiesce request rose at %0.3f ns, after the ACK was on pkt_out_data at %0.3f ns",
                        label, core0_rise, reply.offered));
        if (spacing >= 0) note($sformatf("%s: core 0 started from the old fields at %0.3f ns, ACK offered at %0.3f ns",
                                         label, core0_rise, reply.offered));
      end

      // One test from the old fields, only if it started ahead of the reply, and one from the written fields
      if (old_fields) begin
        expect_test_end(0, 0, set.header_index, '0, 20000.0, found);
        wait_finished(0, finished0 + 1, 2000.0, record);
        check_stream(record, set, {label, ", core 0"});
        early++;
      end
      expect_test_end(0, 2, set.header_index, '0, 20000.0, found);
      wait_finished(2, finished2 + 1, 2000.0, record);
      check_stream(record, set, {label, ", core 2"});
      check(logs[0].started == started0 + int'(old_fields), $sformatf("%s: %0d tests on core 0", label, logs[0].started - started0));
      check_descriptor(0, 2, set.header_index, 1, 0, 64'h1000_0000, 100, time_add(release_time, 64'h1000_0000), label);
      trials++;
    endtask

    // Every lead of a clk_fabric edge before the next clk_core edge that the two clocks offer, each against
    // 20 tick positions. The leads repeat with the beat of the clocks, five at 8.333 ns and three at 7.5 ns.
    task automatic run_write_reply();
      pattern_set short_set;
      realtime    core_edge;
      realtime    core_step;
      realtime    fabric_edge;
      realtime    fabric_step;
      realtime    offer;
      realtime    leads[$];
      int         phases;
      int         early;
      int         trials;

      short_set = sets["short"];
      bring_up();
      if (short_set == null) return;
      load_set(short_set);
      write_register(REGISTER_CONTROL, 64'd1);
      @(posedge vif.clk_core);
      core_edge = $realtime;
      @(posedge vif.clk_core);
      core_step = $realtime - core_edge;
      core_edge = $realtime;
      @(posedge vif.clk_fabric);
      fabric_edge = $realtime;
      @(posedge vif.clk_fabric);
      fabric_step = $realtime - fabric_edge;
      fabric_edge = $realtime;
      for (int m = 0; m < 60; m++) begin
        offer = fabric_edge + m * fabric_step;
        leads.push_back(offer - core_edge - core_step * $floor((offer - core_edge) / core_step));
      end
      leads.sort();
      phases = 1;
      for (int i = 1; i < leads.size(); i++) if (leads[i] - leads[i - 1] > 0.5) phases++;
      if (leads[leads.size() - 1] - leads[0] > core_step - 0.5) phases--;
      early = 0;
      trials = 0;
      for (int phase = 0; phase < phases; phase++)
        for (int spacing = -3; spacing < 17; spacing++)
          reply_trial(short_set, spacing, phase * core_step / phases, (phase + 1) * core_step / phases, early, trials);
      note($sformatf("write reply: %0d leads, %0d trials, %0d tests from the old fields", phases, trials, early));
    endtask

    // A header with N = 0 ends with TEST_PASS and releases the core
    task automatic run_empty_set();
      pattern_set  short_set;
      event_packet found;
      test_record  record;

      short_set = sets["short"];
      bring_up();
      if (short_set == null) return;
      load_set(short_set);
      write_block(PATTERN_LOAD, 'h100, short_set.words[0:9], "PATTERN_LOAD at 0x100");
      write_header(9, 64'h0000_1000_0800_0100);

      // The stream is undefined, so the core model only checks pulses against isolation
      plans[1] = new;
      plans[1].armed = 1;
      write_descriptor(0, 1, 9, 1, 64'h1000_0000, 64'h1000_0000, '0);
      write_register(REGISTER_CONTROL, 64'd1);
      expect_test_end(0, 1, 9, '0, 20000.0, found);
      wait_finished(1, 1, 2000.0, record);
      if (record != null) check(record.isolated && !record.cut, "N = 0: the core was not isolated and released");
      check_last_result(0, 1, 9, TEST_PASS, 0, "N = 0");
      check_status(0, 0, 0, 0, 0, "N = 0");
      check_descriptor(0, 1, 9, 1, 0, 64'h1000_0000, 64'h1000_0000, 48'h1000_0000, "N = 0");

      // The next test runs
      run_test(2, 1, 3, short_set, 0, -1, 20000.0, found, record);
      check_last_result(1, 2, 3, TEST_PASS, 0, "after N = 0");
      check_outcome(16'h0006, "N = 0 and set short");
    endtask

    // Core-domain resets that cut a pattern load, a header write or a signature write beside a running test.
    // Every write rewrites words with the values that they already hold, so the memories must read back as
    // before however the reset cuts it.
    task automatic reset_trial(logic [3:0] kind, logic [63:0] words[$], int address, pattern_set running, int core,
                               real offset, int cut_after, string label);
      event_packet found;
      test_record  record;
      expectation  item;
      longint      start_words;
      int          finished_count;

      arm(core, running, 0, -1);
      plans[core].cut_expected = 1;
      plans[core].release_delay = 2;
      finished_count = logs[core].finished.size();
      write_register(REGISTER_CONTROL, 64'd1);
      write_descriptor(core, core, running.header_index, 1, 1000000, 500000, timebase_now());
      wait_shifts(core, 2, 20000.0);

      start_words = agent.words_sent;
      item = post_request(kind, words.size(), address, words, STATUS_OK, label);
      while (agent.words_sent < start_words + cut_after) @(posedge vif.clk_fabric);
      @(posedge vif.clk_core);
      if (offset < 0) #(core_period + offset);
      else #(offset);
      assert_core_reset(label);
      agent.abandon(item.serial);
      #120.0;
      release_core_reset();
      expect_event(RESET_CORE, -1, -1, -1, 5000.0, found);
      while (agent.outgoing.size() > 0) @(posedge vif.clk_fabric);
      check(agent.words_sent == start_words + words.size() + 1,
            $sformatf("%s: %0d words taken, the request has %0d", label, agent.words_sent - start_words, words.size() + 1));
      wait_finished(core, finished_count + 1, 2000.0, record);
      if (record != null) check(record.cut && !record.complete, {label, ": the test was not cut"});
    endtask

    task automatic run_core_reset_load();
      pattern_set  stored[$];
      pattern_set  entries[64];
      pattern_set  running;
      pattern_set  other;
      pattern_set  short_set;
      logic [63:0] headers[$];
      logic [63:0] signatures[$];
      event_packet found;
      test_record  record;
      real         offsets[7];
      realtime     edge_time;
      int          blocks[$];
      int          trial;
      int          base;
      string       label;

      bring_up();
      stored.push_back(sets["full"]);
      stored.push_back(sets["short"]);
      stored.push_back(sets["bankend"]);
      stored.push_back(sets["nondiv"]);
      stored.push_back(sets["next"]);
      foreach (stored[i]) if (stored[i] == null) return;
      short_set = sets["short"];
      foreach (stored[i]) load_set(stored[i]);

      // Header entries 0 to 63 and signature entries 0 to 63. Entries that no stored set uses hold copies of
      // set short, whose signatures fill the free blocks of four signature entries in turn.
      for (int i = 0; i < 64; i++) signatures.push_back('0);
      foreach (stored[i])
        foreach (stored[i].golden[k]) signatures[stored[i].signature_base + k] = stored[i].golden[k];
      for (int b = 0; b < 64; b += 4)
        if (signatures[b] == '0 && signatures[b + 1] == '0 && signatures[b + 2] == '0 && signatures[b + 3] == '0) begin
          blocks.push_back(b);
          for (int k = 0; k < 4; k++) signatures[b + k] = short_set.golden[k];
        end
      blocks.push_back(short_set.signature_base);
      foreach (entries[e]) entries[e] = null;
      foreach (stored[i]) entries[stored[i].header_index] = stored[i];
      base = 0;
      for (int e = 0; e < 64; e++) begin
        if (entries[e] == null) begin
          entries[e] = prefix_set(short_set, $sformatf("short at entry %0d", e), e, short_set.start_address,
                                  short_set.pattern_count, short_set.interval, blocks[base % blocks.size()]);
          base++;
        end
        headers.push_back(entries[e].header);
      end
      write_block(HEADER_WRITE, 0, headers, "HEADER_WRITE of entries 0 to 63");
      write_block(SIGNATURE_WRITE, 0, signatures, "SIGNATURE_WRITE of entries 0 to 63");

      // Resets within 1 ns of a clk_core edge and in mid-cycle, against each kind of write
      @(posedge vif.clk_core);
      edge_time = $realtime;
      @(posedge vif.clk_core);
      offsets = '{-0.9, -0.4, -0.05, 0.05, 0.4, 0.9, ($realtime - edge_time) / 2.0};
      trial = 0;
      for (int kind = 0; kind < 3; kind++) begin
        foreach (offsets[i]) begin
          running = (trial % 2 == 0) ? sets["next"] : sets["full"];
          other = (trial % 2 == 0) ? sets["full"] : sets["next"];
          label = $sformatf("core reset %0.2f ns from a clk_core edge", offsets[i]);
          case (kind)
            0: reset_trial(PATTERN_LOAD, other.words[0:199], other.start_address, running, trial % 4, offsets[i], 12 + trial,
                           {label, " in PATTERN_LOAD ", other.name, " while set ", running.name, " streams"});
            1: reset_trial(HEADER_WRITE, headers, 0, running, trial % 4, offsets[i], 12 + trial,
                           {label, " in HEADER_WRITE while set ", running.name, " streams"});
            default: reset_trial(SIGNATURE_WRITE, signatures, 0, running, trial % 4, offsets[i], 12 + trial,
                                 {label, " in SIGNATURE_WRITE while set ", running.name, " streams"});
          endcase
          trial++;
        end
      end
      check_reset_values("after the resets");

      // Every stored set, and a test through every header entry
      write_register(REGISTER_CONTROL, 64'd1);
      for (int e = 0; e < 64; e++)
        run_test(e % 4, e % DESCRIPTORS, e, entries[e], 0, -1, 100000.0, found, record);
      note($sformatf("core_reset_load: %0d resets, then %0d tests through header entries 0 to 63", trial, 64));
    endtask

    // Core-domain resets on the boundaries of the quiesce handshake

    // First of the next count clk_core edges after which isolate or safe_state of a core is not at level, or 0.
    // Each edge is judged 1 ps after it, once its registers have settled.
    task automatic first_change(int core, bit level, int count, output int changed);
      changed = 0;
      for (int i = 1; i <= count; i++) begin
        @(posedge vif.clk_core);
        #0.001;
        if (changed == 0 && (vif.isolate[core] !== level || vif.safe_state[core] !== level)) changed = i;
      end
    endtask

    // rst_core_n falls offset ns after the next clk_core edge and rises offset ns after the eighth edge from there
    task automatic held_reset(int core, bit level, bit request, real offset, string label);
      bit cleared;
      int changed;

      @(posedge vif.clk_core);
      #(offset);
      check(vif.isolate[core] === level && vif.safe_state[core] === level && vif.quiesce_req[core] === request,
            $sformatf("%s: isolate %b safe_state %b quiesce_req %b before the reset, %b %b %b expected", label,
                      vif.isolate[core], vif.safe_state[core], vif.quiesce_req[core], level, level, request));
      vif.rst_core_n = 1'b0;
      #0.001;
      cleared = 1;
      for (int c = 0; c < 4; c++)
        cleared &= !vif.quiesce_req[c] && !vif.chain_clock_enable[c] && !vif.chain_scan_enable[c] && vif.chain_in[c] == '0;
      check(cleared, {label, ": quiesce request and channel outputs did not clear at once"});
      check(vif.isolate[core] === level && vif.safe_state[core] === level,
            $sformatf("%s: isolate %b safe_state %b 1 ps after rst_core_n fell, %b held", label, vif.isolate[core],
                      vif.safe_state[core], level));

      first_change(core, level, 8, changed);
      check(changed == 0, $sformatf("%s: isolate and safe_state left %b after edge %0d of the reset", label, level, changed));
      #(offset - 0.001);
      release_core_reset();
    endtask

    // Request from cycle r with the acknowledge low, acknowledge first sampled high in c = r + 4 and a reset in
    // cycle c + position. Isolation is high from c + 2 only if the request is still high in c + 1, so a reset in c
    // or c + 1 holds it low and one in c + 2 holds it high.
    task automatic handshake_reset(pattern_set set, int core, int position, real offset, string label);
      event_packet found;
      test_record  record;
      int          finished_count;
      int          failures;
      int          changed;
      int          latency;
      bit          seen;
      bit          level;

      level = position == 2;
      failures = error_count;
      arm(core, set, 0, -1);
      plans[core].cut_expected = 1;
      scripted_acknowledge(core, 0);
      finished_count = logs[core].finished.size();
      write_register(REGISTER_CONTROL, 64'd1);
      write_descriptor(core, core, set.header_index, 1, 1000000, 500000, timebase_now());
      await_request(core, 1, 10000.0, seen);
      if (!seen) begin
        fail({label, ": no quiesce request"});
        disable_descriptor(core);
        plans[core].ack_scripted = 0;
        return;
      end
      core_cycles(3);
      plans[core].ack_level = 1;
      repeat (position) @(posedge vif.clk_core);
      held_reset(core, level, 1, offset, label);

      // Acknowledge still high after the reset, then low
      first_change(core, level, 12, changed);
      check(changed == 0,
            $sformatf("%s: isolate and safe_state left %b after edge %0d with rst_core_n high and the acknowledge high",
                      label, level, changed));
      latency = 0;
      if (level) begin
        check_status(0, 1 << core, -1, -1, -1, {label, ", acknowledge high after the reset"});
        @(posedge vif.clk_core);
        #0.001;
        check(vif.isolate[core] && vif.safe_state[core], {label, ": isolation fell with the acknowledge high"});
        plans[core].ack_level = 0;

        // The acknowledge is first sampled low at the second edge from here
        first_change(core, 1, 8, changed);
        latency = changed - 1;
        check(changed == 3 || changed == 4,
              $sformatf("%s: isolation fell %0d cycles after the acknowledge was sampled low, 2 or 3 expected", label, latency));
      end else begin
        plans[core].ack_level = 0;
        first_change(core, 0, 6, changed);
        check(changed == 0, $sformatf("%s: isolate and safe_state left 0 after edge %0d from the fall of the acknowledge",
                                      label, changed));
      end

      wait_finished(core, finished_count + 1, 2000.0, record);
      if (record != null) begin
        check(record.cut && !record.complete && record.isolated == level && (level || record.pulses == 0) &&
              record.request_cycles == 4 + position,
              $sformatf("%s: cut %0d, isolated %0d, %0d pulses, request high for %0d cycles, %0d expected", label,
                        record.cut, record.isolated, record.pulses, record.request_cycles, 4 + position));
        if (level) check(record.release_latency == latency,
                         $sformatf("%s: the core model measured a release latency of %0d", label, record.release_latency));
      end
      expect_event(RESET_CORE, -1, -1, -1, 5000.0, found);
      check(take_events(TEST_PASS, -1) + take_events(TEST_FAIL, -1) == 0, {label, ": the cut test sent an end event"});
      check_status(0, 0, -1, -1, -1, {label, ", after the release"});
      plans[core].ack_scripted = 0;
      if (error_count == failures)
        note($sformatf("%s: isolation held at %0d%s", label, level,
                       level ? $sformatf(", fell %0d cycles after the acknowledge was sampled low", latency) : ""));
    endtask

    // A test streams to its end and its request falls in cycle f with the acknowledge high. The acknowledge is
    // first sampled low in x = f + 2, and the reset falls in x + 1, ahead of the edge at which isolation would fall.
    task automatic release_reset(pattern_set set, int core, real offset, string label);
      event_packet found;
      test_record  record;
      int          finished_count;
      int          failures;
      int          changed;
      bit          seen;

      failures = error_count;
      arm(core, set, 0, -1);
      scripted_acknowledge(core, 0);
      finished_count = logs[core].finished.size();
      write_register(REGISTER_CONTROL, 64'd1);
      write_descriptor(core, core, set.header_index, 1, 1000000, 500000, timebase_now());
      await_request(core, 1, 10000.0, seen);
      core_cycles(2);
      plans[core].ack_level = 1;
      await_request(core, 0, 40000.0, seen);
      if (!seen) begin
        fail({label, ": the quiesce request did not fall"});
        plans[core].ack_level = 0;
        disable_descriptor(core);
        plans[core].ack_scripted = 0;
        return;
      end
      core_cycles(1);
      plans[core].ack_level = 0;
      @(posedge vif.clk_core);
      held_reset(core, 1, 0, offset, label);

      // The core domain leaves the reset at the third edge with rst_core_n high, as the core model counts it, and
      // isolation falls 2 or 3 cycles after that
      first_change(core, 1, 12, changed);
      check(changed == 5 || changed == 6,
            $sformatf("%s: isolate and safe_state first low after edge %0d with rst_core_n high, edge 5 or 6 expected",
                      label, changed));

      wait_finished(core, finished_count + 1, 2000.0, record);
      check_stream(record, set, label);
      if (record != null)
        check(!record.cut && record.release_latency == changed - 3,
              $sformatf("%s: cut %0d, the core model measured a release latency of %0d", label, record.cut,
                        record.release_latency));
      expect_event(RESET_CORE, -1, -1, -1, 5000.0, found);
      check(take_events(TEST_PASS, -1) + take_events(TEST_FAIL, -1) == 0, {label, ": the cut test sent an end event"});
      check_status(0, 0, -1, -1, -1, {label, ", after the release"});
      plans[core].ack_scripted = 0;
      if (error_count == failures)
        note($sformatf("%s: isolation held at 1, first low after edge %0d with rst_core_n high", label, changed));
    endtask

    function automatic string reset_label(int core, real offset, string cycle);
      return $sformatf("core %0d, rst_core_n falling %0d ps into cycle %s", core, int'(offset * 1000.0), cycle);
    endfunction

    task automatic run_reset_handshake();
      pattern_set short_set;
      realtime    edge_time;
      real        period;
      real        offsets[4];
      int         trial;

      short_set = sets["short"];
      bring_up();
      if (short_set == null) return;
      load_set(short_set);

      @(posedge vif.clk_core);
      edge_time = $realtime;
      @(posedge vif.clk_core);
      period = $realtime - edge_time;
      offsets = '{0.001, 0.172, period / 2.0, period - 0.4};
      trial = 0;

      // Reset in c + 1 at four points of the cycle
      foreach (offsets[i]) begin
        handshake_reset(short_set, trial % 4, 1, offsets[i], reset_label(trial % 4, offsets[i], "c + 1"));
        trial++;
      end

      // Neighbours in c and c + 2
      handshake_reset(short_set, trial % 4, 0, 0.172, reset_label(trial % 4, 0.172, "c"));
      trial++;
      handshake_reset(short_set, trial % 4, 0, period - 0.4, reset_label(trial % 4, period - 0.4, "c"));
      trial++;
      handshake_reset(short_set, trial % 4, 2, 0.001, reset_label(trial % 4, 0.001, "c + 2"));
      trial++;
      handshake_reset(short_set, trial % 4, 2, 0.172, reset_label(trial % 4, 0.172, "c + 2"));
      trial++;

      // Reset in the release
      release_reset(short_set, trial % 4, 0.079, reset_label(trial % 4, 0.079, "x + 1"));
      trial++;
      release_reset(short_set, trial % 4, period - 0.4, reset_label(trial % 4, period - 0.4, "x + 1"));
      trial++;
      note($sformatf("reset_handshake: %0d core resets, clk_core period %0.3f ns", trial, period));
    endtask
  endclass

endpackage
