// Self-checking top-level testbench of ist_top
module ist_tb;

  import ist_bench_pkg::*;
  import ist_runs_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime FABRIC_PERIOD = 10.0;

  real core_period = 8.333;

  ist_bench_if bus ();

  // Inputs driven from the classes. The simulator does not re-evaluate continuous
  // logic after a write through a virtual interface, so each input is copied here
  // by a nonblocking assignment, which it does schedule.
  logic        rst_core_n;
  logic        rst_fabric_n;
  logic [63:0] pkt_in_data;
  logic        pkt_in_last;
  logic        pkt_in_valid;
  logic        pkt_out_ready;
  logic        timebase_tick;
  logic        test_mode = 1'b0;

  always @(bus.rst_core_n) rst_core_n <= bus.rst_core_n;
  always @(bus.rst_fabric_n) rst_fabric_n <= bus.rst_fabric_n;
  always @(bus.pkt_in_data) pkt_in_data <= bus.pkt_in_data;
  always @(bus.pkt_in_last) pkt_in_last <= bus.pkt_in_last;
  always @(bus.pkt_in_valid) pkt_in_valid <= bus.pkt_in_valid;
  always @(bus.pkt_out_ready) pkt_out_ready <= bus.pkt_out_ready;
  always @(bus.timebase_tick) timebase_tick <= bus.timebase_tick;
  always @(bus.test_mode) test_mode <= bus.test_mode;

  // Core model outputs
  logic [127:0] chain_out[4];
  logic         quiesce_ack[4];
  logic         wake[4];

  // Scan shifting is never used, so scan_enable stays low in both modes
  logic        scan_enable = 1'b0;
  logic [15:0] scan_in = '0;

  ist_top dut (
    .clk_core           (bus.clk_core),
    .clk_fabric         (bus.clk_fabric),
    .rst_core_n         (rst_core_n),
    .rst_fabric_n       (rst_fabric_n),
    .pkt_in_data        (pkt_in_data),
    .pkt_in_last        (pkt_in_last),
    .pkt_in_valid       (pkt_in_valid),
    .pkt_in_ready       (bus.pkt_in_ready),
    .pkt_out_data       (bus.pkt_out_data),
    .pkt_out_last       (bus.pkt_out_last),
    .pkt_out_valid      (bus.pkt_out_valid),
    .pkt_out_ready      (pkt_out_ready),
    .ch0_chain_in       (bus.chain_in[0]),
    .ch0_chain_out      (chain_out[0]),
    .ch0_scan_enable    (bus.chain_scan_enable[0]),
    .ch0_clock_enable   (bus.chain_clock_enable[0]),
    .core0_quiesce_req  (bus.quiesce_req[0]),
    .core0_isolate      (bus.isolate[0]),
    .core0_safe_state   (bus.safe_state[0]),
    .core0_quiesce_ack  (quiesce_ack[0]),
    .core0_wake         (wake[0]),
    .ch1_chain_in       (bus.chain_in[1]),
    .ch1_chain_out      (chain_out[1]),
    .ch1_scan_enable    (bus.chain_scan_enable[1]),
    .ch1_clock_enable   (bus.chain_clock_enable[1]),
    .core1_quiesce_req  (bus.quiesce_req[1]),
    .core1_isolate      (bus.isolate[1]),
    .core1_safe_state   (bus.safe_state[1]),
    .core1_quiesce_ack  (quiesce_ack[1]),
    .core1_wake         (wake[1]),
    .ch2_chain_in       (bus.chain_in[2]),
    .ch2_chain_out      (chain_out[2]),
    .ch2_scan_enable    (bus.chain_scan_enable[2]),
    .ch2_clock_enable   (bus.chain_clock_enable[2]),
    .core2_quiesce_req  (bus.quiesce_req[2]),
    .core2_isolate      (bus.isolate[2]),
    .core2_safe_state   (bus.safe_state[2]),
    .core2_quiesce_ack  (quiesce_ack[2]),
    .core2_wake         (wake[2]),
    .ch3_chain_in       (bus.chain_in[3]),
    .ch3_chain_out      (chain_out[3]),
    .ch3_scan_enable    (bus.chain_scan_enable[3]),
    .ch3_clock_enable   (bus.chain_clock_enable[3]),
    .core3_quiesce_req  (bus.quiesce_req[3]),
    .core3_isolate      (bus.isolate[3]),
    .core3_safe_state   (bus.safe_state[3]),
    .core3_quiesce_ack  (quiesce_ack[3]),
    .core3_wake         (wake[3]),
    .timebase_tick      (timebase_tick),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (bus.scan_out)
  );

  for (genvar c = 0; c < 4; c++) begin : g_core
    ist_core_model u_model (
      .clk          (bus.clk_core),
      .core_reset_n (rst_core_n),
      .checks_on    (bus.checks_on),
      .core_index   (2'(c)),
      .chain_in     (bus.chain_in[c]),
      .chain_out    (chain_out[c]),
      .scan_enable  (bus.chain_scan_enable[c]),
      .clock_enable (bus.chain_clock_enable[c]),
      .quiesce_req  (bus.quiesce_req[c]),
      .isolate      (bus.isolate[c]),
      .safe_state   (bus.safe_state[c]),
      .quiesce_ack  (quiesce_ack[c]),
      .wake         (wake[c])
    );
  end

  // Clocks with unrelated phases
  initial begin
    bus.clocks_on = 1'b1;
    bus.clk_core = 1'b0;
    bus.clk_fabric = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    #1.3;
    forever begin
      #(core_period / 2.0);
      if (bus.clocks_on) bus.clk_core = ~bus.clk_core;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      if (bus.clocks_on) bus.clk_fabric = ~bus.clk_fabric;
    end
  end

  // Case files
  logic [63:0]  case_image[0:8191];
  logic [31:0]  step_image[0:1023];

  // Runs start in the project root, where tests/cases holds the cases of the frozen sources. A patched copy of the
  // bench must read the cases that its own model wrote, so the folder is taken from the path of this file.
  function automatic string case_path(string name);
    string source;
    int    slashes;
    source = `__FILE__;
    slashes = 0;
    for (int i = source.len() - 1; i >= 0; i--) begin
      if (source[i] == "/") slashes++;
      if (slashes == 2) return {source.substr(0, i), "tests/cases/", name};
    end
    return {"tests/cases/", name};
  endfunction

  function automatic bit case_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"case file missing: ", path});
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  function automatic int checkpoint_count(int patterns, int interval);
    int total;
    total = 0;
    for (int w = 1; w <= patterns; w++)
      if ((interval != 0 && w % interval == 0) || w == patterns) total++;
    return total;
  endfunction

  task automatic read_set(string name, int header_index, int start, int length, int patterns, int interval, int base);
    string       path;
    pattern_set  set;
    logic [63:0] header;
    int          count;
    int          checkpoints;
    int          faults;
    int          line;

    path = case_path({"set_", name, ".hex"});
    if (!case_present(path)) return;
    foreach (case_image[i]) case_image[i] = '0;
    $readmemh(path, case_image);

    header = case_image[0];
    set = new;
    set.name = name;
    set.header_index = header_index;
    set.header = header;
    set.start_address = int'(header[11:0]);
    set.pattern_count = int'(header[23:12]);
    set.chain_length = int'(header[33:24]);
    set.signature_base = int'(header[43:36]);
    set.interval = int'(header[55:44]);
    check(set.start_address == start && set.chain_length == length && set.pattern_count == patterns &&
          set.interval == interval && set.signature_base == base && header[35:34] == 2'd0,
          $sformatf("set %s: header %h does not match its table entry", name, header));

    count = int'(case_image[1]);
    checkpoints = int'(case_image[2]);
    faults = int'(case_image[3]);
    check(count == patterns * (2 + length / 2) + 2, $sformatf("set %s: %0d pattern words", name, count));
    check(checkpoints == checkpoint_count(patterns, interval), $sformatf("set %s: %0d checkpoints", name, checkpoints));
    check(faults >= 2, $sformatf("set %s: %0d fault cases", name, faults));

    line = 4;
    for (int i = 0; i < count; i++) set.words.push_back(case_image[line + i]);
    line += count;
    for (int i = 0; i < checkpoints; i++) set.golden.push_back(case_image[line + i]);
    line += checkpoints;
    for (int i = 0; i < faults; i++) begin
      set.fault_location.push_back(case_image[line + 2 * i]);
      set.fault_bitmap.push_back(case_image[line + 2 * i + 1]);
    end
    sets[name] = set;
  endtask

  task automatic read_scenario(string name);
    string   path;
    scenario item;
    int      count;
    int      starts;
    int      line;

    path = case_path({"edf_", name, ".hex"});
    if (!case_present(path)) return;
    foreach (case_image[i]) case_image[i] = '0;
    $readmemh(path, case_image);
    item = new;
    item.timebase = case_image[0][47:0];
    count = int'(case_image[1]);
    line = 2;
    for (int d = 0; d < count; d++) begin
      item.word0.push_back(case_image[line]);
      item.word1.push_back(case_image[line + 1]);
      item.word2.push_back(case_image[line + 2]);
      line += 3;
    end
    starts = int'(case_image[line]);
    line++;
    for (int i = 0; i < starts; i++) item.order.push_back(int'(case_image[line + i][4:0]));
    check(count >= 1 && count <= DESCRIPTORS && starts >= 1, $sformatf("scenario %s: %0d descriptors, %0d starts", name, count, starts));
    scenarios[name] = item;
  endtask

  // Steps of the outcome case, up to the first word without an operation
  task automatic read_outcome();
    string path;
    path = case_path("outcome.hex");
    if (!case_present(path)) return;
    foreach (step_image[i]) step_image[i] = '0;
    $readmemh(path, step_image);
    foreach (step_image[i]) begin
      if (step_image[i][31:24] == 8'd0) break;
      outcome_steps.push_back(step_image[i]);
    end
    check(outcome_steps.size() > 0, "case outcome has no steps");
  endtask

  task automatic read_cases();
    read_set("full", 0, 'h1C0, 128, 24, 6, 0);
    read_set("short", 3, 'h900, 8, 4, 1, 16);
    read_set("bankend", 4, 'h9C2, 16, 6, 3, 24);
    read_set("nondiv", 5, 'hC00, 8, 5, 2, 32);
    read_set("next", 6, 'hD00, 128, 8, 4, 40);
    read_scenario("basic");
    read_scenario("wrap");
    read_outcome();
  endtask

  initial begin
    bench  runner;
    string test;
    int    seed;
    real   period;
    if (!$value$plusargs("test=%s", test)) test = "full_load";
    if (!$value$plusargs("period_ns=%f", period)) period = 8.333;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    runner = new(bus, period);
    runner.start();
    read_cases();
    runner.run(test);
  end

endmodule
