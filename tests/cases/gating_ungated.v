// Written by hand for scripts/gating_share.py: six flops behind an instantiated and an inferred clock gate, and the
// four flops of u_timer on the free clock, so only 60% of the flops are gated.
module gating_ungated (clk_core, rst_core_n, scan_enable, fetch_enable, load_enable, data, address, count);
  input clk_core;
  input rst_core_n;
  input scan_enable;
  input fetch_enable;
  input load_enable;
  input [5:0] data;
  output [5:0] address;
  output [3:0] count;
  wire fetch_clock;
  wire fetch_clock_buffered;
  wire load_clock;
  wire timer_clock;
  wire timer_clock_buffered;
  wire [3:0] count_next;

  // Instantiated gate, then an inferred one behind it
  sg13g2_slgcp_1 \u_fetch.u_gate.u_cell  (.GCLK(fetch_clock), .CLK(clk_core), .GATE(fetch_enable), .SCE(scan_enable));
  sg13g2_buf_2 clock_buffer_1 (.A(fetch_clock), .X(fetch_clock_buffered));
  sg13g2_slgcp_1 clockgate$_1 (.GCLK(load_clock), .CLK(fetch_clock_buffered), .GATE(load_enable), .SCE(scan_enable));

  sg13g2_sdfrbpq_1 \u_fetch.address[0]$_DFFE_PP0P_  (.Q(address[0]), .CLK(fetch_clock_buffered), .D(data[0]), .RESET_B(rst_core_n), .SCD(data[5]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.address[1]$_DFFE_PP0P_  (.Q(address[1]), .CLK(fetch_clock_buffered), .D(data[1]), .RESET_B(rst_core_n), .SCD(address[0]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.address[2]$_DFFE_PP0P_  (.Q(address[2]), .CLK(fetch_clock), .D(data[2]), .RESET_B(rst_core_n), .SCD(address[1]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.u_load.word[0]$_DFFE_PP0P_  (.Q(address[3]), .CLK(load_clock), .D(data[3]), .RESET_B(rst_core_n), .SCD(address[2]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.u_load.word[1]$_DFFE_PP0P_  (.Q(address[4]), .CLK(load_clock), .D(data[4]), .RESET_B(rst_core_n), .SCD(address[3]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.u_load.word[2]$_DFFE_PP0P_  (.Q(address[5]), .CLK(load_clock), .D(data[5]), .RESET_B(rst_core_n), .SCD(address[4]), .SCE(scan_enable));

  // Timer on the free clock
  assign timer_clock = clk_core;
  sg13g2_buf_4 clock_buffer_2 (.A(timer_clock), .X(timer_clock_buffered));
  sg13g2_inv_1 count_inverter_0 (.A(count[0]), .Y(count_next[0]));
  sg13g2_xor2_1 count_adder_1 (.A(count[1]), .B(count[0]), .X(count_next[1]));
  sg13g2_xor2_1 count_adder_2 (.A(count[2]), .B(count[1]), .X(count_next[2]));
  sg13g2_xor2_1 count_adder_3 (.A(count[3]), .B(count[2]), .X(count_next[3]));
  sg13g2_sdfrbpq_1 \u_timer.count[0]$_DFF_PP0_  (.Q(count[0]), .CLK(timer_clock_buffered), .D(count_next[0]), .RESET_B(rst_core_n), .SCD(address[5]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_timer.count[1]$_DFF_PP0_  (.Q(count[1]), .CLK(timer_clock_buffered), .D(count_next[1]), .RESET_B(rst_core_n), .SCD(count[0]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_timer.count[2]$_DFF_PP0_  (.Q(count[2]), .CLK(timer_clock), .D(count_next[2]), .RESET_B(rst_core_n), .SCD(count[1]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_timer.count[3]$_DFF_PP0_  (.Q(count[3]), .CLK(clk_core), .D(count_next[3]), .RESET_B(rst_core_n), .SCD(count[2]), .SCE(scan_enable));
endmodule
