// Control outputs of ist_top from an unknown start, through a reset of both domains and beyond
module ist_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CONTROLS = 23;
  localparam realtime CORE_PERIOD = 8.333;
  localparam realtime FABRIC_PERIOD = 10.0;
  localparam int      RESET_CYCLES = 20;
  localparam int      CYCLES_AFTER = 400;

  logic         clk_core = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_fabric_n = 1'b1;
  logic [63:0]  pkt_in_data = '0;
  logic         pkt_in_last = 1'b0;
  logic         pkt_in_valid = 1'b0;
  wire          pkt_in_ready;
  wire  [63:0]  pkt_out_data;
  wire          pkt_out_last;
  wire          pkt_out_valid;
  logic         pkt_out_ready = 1'b1;
  wire  [127:0] ch0_chain_in;
  wire  [127:0] ch1_chain_in;
  wire  [127:0] ch2_chain_in;
  wire  [127:0] ch3_chain_in;
  logic [127:0] ch0_chain_out = '0;
  logic [127:0] ch1_chain_out = '0;
  logic [127:0] ch2_chain_out = '0;
  logic [127:0] ch3_chain_out = '0;
  wire          ch0_scan_enable;
  wire          ch1_scan_enable;
  wire          ch2_scan_enable;
  wire          ch3_scan_enable;
  wire          ch0_clock_enable;
  wire          ch1_clock_enable;
  wire          ch2_clock_enable;
  wire          ch3_clock_enable;
  wire          core0_quiesce_req;
  wire          core1_quiesce_req;
  wire          core2_quiesce_req;
  wire          core3_quiesce_req;
  wire          core0_isolate;
  wire          core1_isolate;
  wire          core2_isolate;
  wire          core3_isolate;
  wire          core0_safe_state;
  wire          core1_safe_state;
  wire          core2_safe_state;
  wire          core3_safe_state;
  logic         core0_quiesce_ack = 1'b0;
  logic         core1_quiesce_ack = 1'b0;
  logic         core2_quiesce_ack = 1'b0;
  logic         core3_quiesce_ack = 1'b0;
  logic         core0_wake = 1'b0;
  logic         core1_wake = 1'b0;
  logic         core2_wake = 1'b0;
  logic         core3_wake = 1'b0;
  logic         timebase_tick = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_enable = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  ist_top dut (.*);

  wire [CONTROLS-1:0] controls = {
    pkt_in_ready, pkt_out_valid, pkt_out_last,
    ch0_scan_enable, ch0_clock_enable, core0_quiesce_req, core0_isolate, core0_safe_state,
    ch1_scan_enable, ch1_clock_enable, core1_quiesce_req, core1_isolate, core1_safe_state,
    ch2_scan_enable, ch2_clock_enable, core2_quiesce_req, core2_isolate, core2_safe_state,
    ch3_scan_enable, ch3_clock_enable, core3_quiesce_req, core3_isolate, core3_safe_state
  };

  // Names in the order of the concatenation, most significant first
  string names [CONTROLS] = '{
    "pkt_in_ready", "pkt_out_valid", "pkt_out_last",
    "ch0_scan_enable", "ch0_clock_enable", "core0_quiesce_req", "core0_isolate", "core0_safe_state",
    "ch1_scan_enable", "ch1_clock_enable", "core1_quiesce_req", "core1_isolate", "core1_safe_state",
    "ch2_scan_enable", "ch2_clock_enable", "core2_quiesce_req", "core2_isolate", "core2_safe_state",
    "ch3_scan_enable", "ch3_clock_enable", "core3_quiesce_req", "core3_isolate", "core3_safe_state"
  };

  bit      released = 0;
  realtime release_time = 0.0;
  int      samples = 0;
  int      unknown [CONTROLS];
  realtime last_unknown [CONTROLS];

  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (clocks_on);
    #3.7;
    forever #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;
  end

  // Samples at both clocks, on the falling edge to stay clear of the registers
  always @(negedge clk_core or negedge clk_fabric) begin
    if (released) begin
      samples++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[CONTROLS - 1 - i])) begin
          unknown[i]++;
          last_unknown[i] = $realtime;
        end
      end
    end
  end

  initial begin
    int failed;
    int unknown_at_start;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown[i] = 0;
      last_unknown[i] = -1.0;
    end

    // Unknown start with the resets inactive. The clocks wait for the reset, because the RTL's assertions would
    // judge the unknown state.
    #10.0;
    unknown_at_start = 0;
    for (int i = 0; i < CONTROLS; i++) if ($isunknown(controls[i])) unknown_at_start++;
    $display("XPROP START %0d of %0d unknown", unknown_at_start, CONTROLS);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #1.0;
    clocks_on = 1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    release_time = $realtime;
    released = 1;
    repeat (CYCLES_AFTER) @(posedge clk_core);
    released = 0;

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      $display("XPROP OUTPUT %s samples %0d unknown %0d last %0.3f", names[i], samples, unknown[i], last_unknown[i]);
      if (unknown[i] > 0) failed++;
    end
    $display("XPROP RELEASE %0.3f END %0.3f", release_time, $realtime);
    if (failed > 0) $display("XPROP FAIL %0d outputs unknown after reset", failed);
    else $display("XPROP PASS");
    $finish;
  end

endmodule
