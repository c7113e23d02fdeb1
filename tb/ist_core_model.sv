// Scan chains and wrapper handshake of one core under test
module ist_core_model
  import ist_bench_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         checks_on,
  input  logic [1:0]   core_index,
  input  logic [127:0] chain_in,
  output logic [127:0] chain_out,
  input  logic         scan_enable,
  input  logic         clock_enable,
  input  logic         quiesce_req,
  input  logic         isolate,
  input  logic         safe_state,
  output logic         quiesce_ack,
  output logic         wake
);

  timeunit 1ns;
  timeprecision 1ps;

  // Chains, one 128-bit word per cell position, kept as a ring buffer
  logic [127:0] cells[0:1023];
  int           length = 8;
  int           head = 0;

  bit four_state = 0;
  int report_count = 0;

  // Handshake state
  longint cycle = 0;
  bit     previous_request = 0;
  bit     previous_isolate = 0;
  bit     previous_scan_enable = 0;
  bit     in_test = 0;
  bit     releasing = 0;
  bit     reset_seen = 0;
  int     ack_countdown = 0;
  int     release_countdown = 0;
  longint request_edge = 0;
  bit     ack_low_seen = 0;
  longint ack_high_edge = -1;
  longint ack_low_edge = -1;
  longint reset_end_edge = -1;
  bit     request_after_ack = 0;
  longint wake_edge = -1;
  bit     wake_from_stream = 0;

  // Stream state
  int          window = 0;
  int          shift_index = 0;
  int          checkpoint = 0;
  longint      last_pulse_edge = -1;
  bit          last_pulse_shift = 0;
  bit          stream_done = 0;
  bit          scan_enable_fell = 0;
  logic [63:0] ring = '0;
  logic [63:0] misr = '0;

  core_plan   plan;
  core_plan   fallback;
  test_record record;
  core_log    history;

  initial begin
    logic probe;
    probe = 1'bx;
    four_state = $isunknown(probe);
    fallback = new;
    plan = fallback;
    record = new;
    quiesce_ack = 1'b0;
    wake = 1'b0;
    chain_out = '0;
    randomize_cells();
  end

  function automatic void report(string message);
    report_count++;
    if (report_count <= 12) fail($sformatf("core %0d: %s", core_index, message));
    else error_count++;
  endfunction

  function automatic void randomize_cells();
    for (int i = 0; i < 1024; i++) cells[i] = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int position(int index);
    return (head + index) % length;
  endfunction

  // Scan-out value, with masked channels unknown while a set streams
  function automatic logic [127:0] present();
    logic [127:0] value;
    logic [127:0] observed;
    logic [127:0] noise;
    pattern_set   set;
    value = cells[position(length - 1)];
    set = plan.set;
    if (set == null) return value;
    if (in_test && !releasing && window <= set.pattern_count) begin
      observed = set.mask(window);
      // A two-state simulator cannot show X, so masked channels carry random values there
      if (four_state) noise = 'x;
      else noise = {$urandom, $urandom, $urandom, $urandom};
      value = (value & observed) | (noise & ~observed);
    end
    return value;
  endfunction

  // Capture of all cells at once, then the injected fault
  function automatic void capture();
    logic [127:0] old_cells[0:1023];
    logic [127:0] next_cell;
    logic [127:0] parity;
    for (int i = 0; i < length; i++) old_cells[i] = cells[position(i)];
    for (int i = 0; i < length; i++) begin
      next_cell = old_cells[(i + 1) % length];
      parity = (i % 2 == 0) ? {64{2'b10}} : {64{2'b01}};
      cells[position(i)] = old_cells[i] ^ {next_cell[0], next_cell[127:1]} ^ parity;
    end
    if (plan.fault_enable && plan.fault_pattern == window) begin
      cells[position(plan.fault_cell)][plan.fault_chain] = ~cells[position(plan.fault_cell)][plan.fault_chain];
    end
  endfunction

  function automatic void begin_test(bit isolated);
    if (in_test) begin
      report("quiesce request while the previous test is still being released");
      return;
    end
    if (isolated) report("quiesce request while the core is still isolated");
    history = logs[core_index];
    plan = plans[core_index];
    if (plan == null) plan = fallback;
    if (!plan.armed) begin
      report("unexpected test start");
      plan = fallback;
    end
    record = new;
    record.core = core_index;
    record.set_name = "none";
    length = 8;
    if (plan.set != null) begin
      record.set_name = plan.set.name;
      length = plan.set.chain_length;
    end
    history.started++;
    history.current = record;
    in_test = 1;
    releasing = 0;
    window = 0;
    shift_index = 0;
    checkpoint = 0;
    last_pulse_edge = -1;
    stream_done = 0;
    scan_enable_fell = 0;
    ring = '0;
    misr = '0;
    ack_low_seen = 0;
    ack_high_edge = -1;
    ack_low_edge = -1;
    wake_edge = -1;
    request_after_ack = 0;
    request_edge = cycle;
    ack_countdown = plan.ack_delay;
    head = 0;
    randomize_cells();
  endfunction

  function automatic void shift_step();
    logic [127:0] expected;
    logic [127:0] response;
    pattern_set set;
    set = plan.set;
    if (window < set.pattern_count) begin
      ring = ring_step(ring, set.slice(window, shift_index));
      expected = phase_shift(ring);
    end else begin
      expected = '0;
    end
    if (chain_in !== expected) begin
      record.chain_in_errors++;
      if (record.chain_in_errors <= 2)
        report($sformatf("chain_in differs in window %0d shift %0d: %h expected %h", window, shift_index, chain_in, expected));
    end

    // Response of the previous pattern
    if (window >= 1 && window <= set.pattern_count) begin
      response = cells[position(length - 1)];
      misr = misr_step(misr, response & set.mask(window));
    end

    head = (head + length - 1) % length;
    cells[head] = chain_in;
    shift_index++;
    record.shifts++;

    if (shift_index == length) begin
      if (set.checkpoint_after(window)) begin
        if (checkpoint >= set.golden.size()) report("more checkpoints than the case file has signatures");
        else if (misr != set.golden[checkpoint]) begin
          record.failing++;
          if (checkpoint < 64) record.mismatches[checkpoint] = 1'b1;
        end
        checkpoint++;
        record.checkpoints++;
      end
      if (window == set.pattern_count) begin
        stream_done = 1;
        record.complete = 1;
      end
    end
  endfunction

  function automatic void pulse_step(bit shift, bit request, bit isolated);
    longint spacing;
    bit     expect_shift;
    if (!in_test || !request || !isolated) begin
      report("clock enable pulse outside an isolated test");
      return;
    end
    if (plan.set == null) return;
    if (stream_done) begin
      report("pulse after the unload window");
      return;
    end
    if (wake_edge >= 0 && cycle > wake_edge + 3) report("pulse more than 3 cycles after the wake was sampled");

    // Spacing from the previous pulse
    if (last_pulse_edge >= 0) begin
      spacing = cycle - last_pulse_edge;
      if (spacing != plan.divider()) begin
        record.spacing_errors++;
        if (record.spacing_errors <= 2)
          report($sformatf("pulse %0d came %0d cycles after the previous one, %0d expected", record.pulses, spacing, plan.divider()));
      end
      if (plan.rate == 0) record.stall_cycles += int'(spacing) - 1;
    end else begin
      record.first_pulse_time = $realtime;
    end

    expect_shift = shift_index < length;
    if (shift != expect_shift)
      report($sformatf("%s pulse in window %0d after %0d shifts", shift ? "shift" : "capture", window, shift_index));
    if (shift) begin
      if (shift_index < length) shift_step();
    end else if (window < plan.set.pattern_count) begin
      capture();
      window++;
      shift_index = 0;
      record.captures++;
    end

    last_pulse_edge = cycle;
    last_pulse_shift = shift;
    record.pulses++;
    record.last_pulse_time = $realtime;
  endfunction

  // Scan enable between pulses
  function automatic void quiet_step(bit shift, bit request);
    if (!in_test || !request || releasing) begin
      if (shift && core_reset_n) report("scan enable high outside a test");
      return;
    end
    if (last_pulse_edge < 0) return;
    if (!stream_done && wake_edge < 0) begin
      if (shift != last_pulse_shift) report("scan enable changed between pulses");
    end else if (!shift) begin
      scan_enable_fell = 1;
    end else if (scan_enable_fell) begin
      report("scan enable rose again during the release");
    end
  endfunction

  function automatic void end_request(bit in_reset);
    record.request_fall_time = $realtime;
    record.request_cycles = cycle - request_edge;
    releasing = 1;
    release_countdown = plan.release_delay;
    if (in_reset) begin
      record.cut = 1;
      if (!plan.cut_expected) report("test cut by a core reset");
    end else begin
      if (scan_enable || previous_scan_enable) report("quiesce request fell before scan enable had fallen");
      if (clock_enable) report("quiesce request fell during a pulse");
      if (!stream_done && wake_edge < 0 && !plan.ack_never && !plan.cut_expected && !plan.timeout_expected &&
          plan.set != null)
        report($sformatf("quiesce request fell after %0d shifts, before the stream completed, with wake low", record.shifts));
    end
    wake_from_stream = 0;
  endfunction

  function automatic void close_test();
    history.finished.push_back(record);
    history.current = null;
    in_test = 0;
    releasing = 0;
  endfunction

  always @(negedge core_reset_n) reset_seen = 1;

  always @(posedge clk) begin
    bit     request;
    bit     isolated;
    bit     ack;
    bit     in_reset;
    longint latency;

    cycle++;
    request = quiesce_req;
    isolated = isolate;
    ack = quiesce_ack;
    in_reset = !core_reset_n || reset_seen;
    if (core_reset_n && reset_seen) reset_end_edge = cycle;

    if (checks_on) begin
      if (isolate !== safe_state) report("isolate and safe_state differ");

      if (request && !previous_request) begin_test(isolated);

      // Acknowledge and wake as the port samples them. An acknowledge already high when the request rises
      // counts only after it has been sampled low during the request.
      if (in_test) begin
        if (!ack && !releasing) begin
          ack_low_seen = 1;
        end else if (ack && ack_low_seen && ack_high_edge < 0 && !releasing) begin
          ack_high_edge = cycle;
          record.acknowledged = 1;
        end
        if (ack_high_edge >= 0 && cycle == ack_high_edge + 1) request_after_ack = request;
        if (wake && request && !releasing && wake_edge < 0) begin
          wake_edge = cycle;
          record.aborted = 1;
        end
      end

      // Isolation rise, two cycles after the acknowledge and three at most
      if (isolated && !previous_isolate) begin
        if (!in_test || ack_high_edge < 0) begin
          report("isolation rose without an acknowledge");
        end else begin
          latency = cycle - ack_high_edge;
          record.isolated = 1;
          if (latency < 2 || latency > 3)
            report($sformatf("isolation rose %0d cycles after the acknowledge was sampled", latency));
        end
      end
      if (in_test && !isolated && !record.isolated && ack_high_edge >= 0 && request_after_ack && cycle == ack_high_edge + 4)
        report("isolation did not rise within three cycles of the acknowledge");
      if (scan_enable && !isolated) report("scan enable high while isolation is low");

      // Isolation fall, only after the acknowledge is sampled low
      if (!isolated && previous_isolate) begin
        if (!core_reset_n) report("isolation fell during a core reset");
        else if (!in_test || !releasing || ack_low_edge < 0) report("isolation fell before the acknowledge was sampled low");
        else begin
          // The core domain's registers leave the reset at the third clk_core edge after rst_core_n rises: two
          // synchronizer stages, then the copy of the reset that clears them
          latency = cycle - ((reset_end_edge + 3 > ack_low_edge) ? reset_end_edge + 3 : ack_low_edge);
          record.release_latency = int'(latency);
          if (latency < 2 || latency > 3)
            report($sformatf("isolation fell %0d cycles after the acknowledge was sampled low", latency));
        end
      end

      if (in_reset) begin
        if (clock_enable) report("pulse during a core reset");
      end else if (clock_enable) begin
        pulse_step(scan_enable, request, isolated);
      end else begin
        quiet_step(scan_enable, request);
      end

      if (!request && previous_request && in_test) end_request(in_reset);

      // The first sample after the request fell counts for the release
      if (in_test && releasing && !ack && ack_low_edge < 0) ack_low_edge = cycle;

      // Drive the acknowledge
      if (plans[core_index] != null && plans[core_index].ack_scripted) begin
        if (in_test && quiesce_ack && !plans[core_index].ack_level) record.ack_fall_time = $realtime;
        quiesce_ack <= plans[core_index].ack_level;
      end else begin
        if (in_test && !releasing && request && !plan.ack_never && !quiesce_ack) begin
          if (ack_countdown <= 0) quiesce_ack <= 1'b1;
          else ack_countdown--;
        end
        if (in_test && releasing && quiesce_ack && !plan.release_hold) begin
          if (release_countdown <= 0) begin
            // The SoC resets the core before it drops the acknowledge
            quiesce_ack <= 1'b0;
            record.ack_fall_time = $realtime;
            randomize_cells();
          end else begin
            release_countdown--;
          end
        end
      end

      // Drive wake
      if (in_test && !releasing && request && plan.wake_after_shifts >= 0 && record.shifts >= plan.wake_after_shifts) begin
        wake_from_stream = 1;
        plan.wake_after_shifts = -1;
      end
      if (wake_from_stream) wake <= 1'b1;
      else if (plans[core_index] == null) wake <= 1'b0;
      else wake <= plans[core_index].wake_held;

      // Close once isolation has had time to fall, which is after the end of a core reset
      if (in_test && releasing && !in_reset && ack_low_edge >= 0 && cycle >= ack_low_edge + 4 &&
          (reset_end_edge < 0 || cycle >= reset_end_edge + 6)) begin
        if (isolated) report("isolation still high four cycles after the acknowledge was sampled low");
        close_test();
      end
    end

    previous_request = request;
    previous_isolate = isolated;
    previous_scan_enable = scan_enable;
    if (core_reset_n) reset_seen = 0;
    chain_out <= present();
  end

endmodule
