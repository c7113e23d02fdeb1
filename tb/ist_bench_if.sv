// Design ports as seen by the testbench classes and core models
interface ist_bench_if;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks and resets
  logic clk_core;
  logic clk_fabric;
  logic rst_core_n;
  logic rst_fabric_n;
  logic checks_on;
  logic clocks_on;

  // Packet port
  logic [63:0] pkt_in_data;
  logic        pkt_in_last;
  logic        pkt_in_valid;
  logic        pkt_in_ready;
  logic [63:0] pkt_out_data;
  logic        pkt_out_last;
  logic        pkt_out_valid;
  logic        pkt_out_ready;

  // Cores
  logic [127:0] chain_in[4];
  logic         chain_scan_enable[4];
  logic         chain_clock_enable[4];
  logic         quiesce_req[4];
  logic         isolate[4];
  logic         safe_state[4];

  // Timebase and test pins
  logic        timebase_tick;
  logic        test_mode;
  logic [15:0] scan_out;

endinterface
