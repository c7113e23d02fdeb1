// Written by hand for scripts/xprop_reset.py: the ports of ist_top around a few registers, of which
// the isolation flag of core 2 has no reset. It only holds its value until a test sets or clears it,
// so it stays unknown after reset.
module ist_top (
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic [63:0]  pkt_in_data,
  input  logic         pkt_in_last,
  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  output logic [63:0]  pkt_out_data,
  output logic         pkt_out_last,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,
  output logic [127:0] ch0_chain_in,
  input  logic [127:0] ch0_chain_out,
  output logic         ch0_scan_enable,
  output logic         ch0_clock_enable,
  output logic         core0_quiesce_req,
  output logic         core0_isolate,
  output logic         core0_safe_state,
  input  logic         core0_quiesce_ack,
  input  logic         core0_wake,
  output logic [127:0] ch1_chain_in,
  input  logic [127:0] ch1_chain_out,
  output logic         ch1_scan_enable,
  output logic         ch1_clock_enable,
  output logic         core1_quiesce_req,
  output logic         core1_isolate,
  output logic         core1_safe_state,
  input  logic         core1_quiesce_ack,
  input  logic         core1_wake,
  output logic [127:0] ch2_chain_in,
  input  logic [127:0] ch2_chain_out,
  output logic         ch2_scan_enable,
  output logic         ch2_clock_enable,
  output logic         core2_quiesce_req,
  output logic         core2_isolate,
  output logic         core2_safe_state,
  input  logic         core2_quiesce_ack,
  input  logic         core2_wake,
  output logic [127:0] ch3_chain_in,
  input  logic [127:0] ch3_chain_out,
  output logic         ch3_scan_enable,
  output logic         ch3_clock_enable,
  output logic         core3_quiesce_req,
  output logic         core3_isolate,
  output logic         core3_safe_state,
  input  logic         core3_quiesce_ack,
  input  logic         core3_wake,
  input  logic         timebase_tick,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [3:0] request;
  logic [3:0] isolation;
  logic       ready;

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      ready <= 1'b0;
    end else begin
      ready <= rst_core_n;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request <= 4'b0000;
    end else begin
      request <= {core3_wake, core2_wake, core1_wake, core0_wake} & ~request;
    end
  end

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      isolation[0] <= 1'b0;
      isolation[1] <= 1'b0;
      isolation[3] <= 1'b0;
    end else begin
      isolation[0] <= core0_quiesce_ack;
      isolation[1] <= core1_quiesce_ack;
      isolation[3] <= core3_quiesce_ack;
    end
  end

  // Core 2's flag is set and cleared by the acknowledge, and has no reset
  always_ff @(posedge clk_core) begin
    if (core2_quiesce_ack) begin
      isolation[2] <= 1'b1;
    end else if (core2_wake) begin
      isolation[2] <= 1'b0;
    end
  end

  assign pkt_in_ready = ready;
  assign pkt_out_data = '0;
  assign pkt_out_last = 1'b0;
  assign pkt_out_valid = 1'b0;
  assign ch0_chain_in = '0;
  assign ch1_chain_in = '0;
  assign ch2_chain_in = '0;
  assign ch3_chain_in = '0;
  assign ch0_scan_enable = request[0];
  assign ch1_scan_enable = request[1];
  assign ch2_scan_enable = request[2];
  assign ch3_scan_enable = request[3];
  assign ch0_clock_enable = request[0];
  assign ch1_clock_enable = request[1];
  assign ch2_clock_enable = request[2];
  assign ch3_clock_enable = request[3];
  assign core0_quiesce_req = request[0];
  assign core1_quiesce_req = request[1];
  assign core2_quiesce_req = request[2];
  assign core3_quiesce_req = request[3];
  assign core0_isolate = isolation[0];
  assign core1_isolate = isolation[1];
  assign core2_isolate = isolation[2];
  assign core3_isolate = isolation[3];
  assign core0_safe_state = isolation[0];
  assign core1_safe_state = isolation[1];
  assign core2_safe_state = isolation[2];
  assign core3_safe_state = isolation[3];
  assign scan_out = '0;

endmodule
