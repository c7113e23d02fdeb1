// Written by hand for scripts/gating_share.py: eight of nine flops behind a clock gate (88.9%), and a spare group
// whose two gated flops would lift the share to 90.9% if they were counted.
module spare_gating (clk_core, rst_core_n, scan_enable, fetch_enable, data, address, count);
  input clk_core;
  input rst_core_n;
  input scan_enable;
  input fetch_enable;
  input [7:0] data;
  output [7:0] address;
  output count;
  wire fetch_clock;
  wire count_next;
  wire spare_00_gclk;
  wire spare_00_low0;
  wire spare_00_high;

  // Gated register
  sg13g2_slgcp_1 \u_fetch.u_gate.u_cell  (.GCLK(fetch_clock), .CLK(clk_core), .GATE(fetch_enable), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.address[0]$_DFFE_PP0P_  (.Q(address[0]), .CLK(fetch_clock), .D(data[0]), .RESET_B(rst_core_n), .SCD(data[7]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.address[1]$_DFFE_PP0P_  (.Q(address[1]), .CLK(fetch_clock), .D(data[1]), .RESET_B(rst_core_n), .SCD(address[0]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.address[2]$_DFFE_PP0P_  (.Q(address[2]), .CLK(fetch_clock), .D(data[2]), .RESET_B(rst_core_n), .SCD(address[1]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.address[3]$_DFFE_PP0P_  (.Q(address[3]), .CLK(fetch_clock), .D(data[3]), .RESET_B(rst_core_n), .SCD(address[2]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.address[4]$_DFFE_PP0P_  (.Q(address[4]), .CLK(fetch_clock), .D(data[4]), .RESET_B(rst_core_n), .SCD(address[3]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.address[5]$_DFFE_PP0P_  (.Q(address[5]), .CLK(fetch_clock), .D(data[5]), .RESET_B(rst_core_n), .SCD(address[4]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.address[6]$_DFFE_PP0P_  (.Q(address[6]), .CLK(fetch_clock), .D(data[6]), .RESET_B(rst_core_n), .SCD(address[5]), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 \u_fetch.address[7]$_DFFE_PP0P_  (.Q(address[7]), .CLK(fetch_clock), .D(data[7]), .RESET_B(rst_core_n), .SCD(address[6]), .SCE(scan_enable));

  // Free-running flop
  sg13g2_inv_1 count_inverter (.A(count), .Y(count_next));
  sg13g2_sdfrbpq_1 \u_timer.count$_DFF_PP0_  (.Q(count), .CLK(clk_core), .D(count_next), .RESET_B(rst_core_n), .SCD(address[7]), .SCE(scan_enable));

  // Spare group
  sg13g2_tielo spare_00_tielo0 (.L_LO(spare_00_low0));
  sg13g2_tiehi spare_00_tiehi (.L_HI(spare_00_high));
  sg13g2_slgcp_1 spare_00_gate (.GCLK(spare_00_gclk), .CLK(clk_core), .GATE(spare_00_high), .SCE(spare_00_low0));
  sg13g2_sdfrbpq_1 spare_00_flop0 (.CLK(spare_00_gclk), .D(spare_00_low0), .RESET_B(spare_00_high), .SCD(spare_00_low0), .SCE(spare_00_low0));
  sg13g2_sdfrbpq_1 spare_00_flop1 (.CLK(spare_00_gclk), .D(spare_00_low0), .RESET_B(spare_00_high), .SCD(spare_00_low0), .SCE(spare_00_low0));
  sg13g2_nand2_1 spare_00_nand2 (.A(spare_00_low0), .B(spare_00_low0));
endmodule
