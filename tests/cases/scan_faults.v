// Written by hand for scripts/scan_shift.py: three short scan chains with planted faults.
// Chain 0 holds a reset synchronizer without the test-mode bypass, so shifting clears c0_2 and c0_3.
// Chain 1 is cut, because the scan input of c1_2 is tied low.
// Chain 2 is whole, but scan_faults_chains.txt lists c2_1 and c2_2 in swapped order.
module ist_top (clk_core, clk_fabric, rst_core_n, rst_fabric_n, test_mode, scan_enable, scan_in, scan_out);
  input clk_core;
  input clk_fabric;
  input rst_core_n;
  input rst_fabric_n;
  input test_mode;
  input scan_enable;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire high;
  wire low;
  wire q0_0;
  wire q0_1;
  wire q0_2;
  wire q0_3;
  wire q1_0;
  wire q1_1;
  wire q1_2;
  wire q1_3;
  wire q2_0;
  wire q2_1;
  wire q2_2;
  wire q2_3;

  sg13g2_tiehi tie_high (.L_HI(high));
  sg13g2_tielo tie_low (.L_LO(low));

  sg13g2_sdfrbpq_1 c0_0 (.Q(q0_0), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(scan_in[0]), .D(high), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 c0_1 (.Q(q0_1), .CLK(clk_core), .RESET_B(rst_core_n), .SCD(q0_0), .D(q0_0), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 c0_2 (.Q(q0_2), .CLK(clk_core), .RESET_B(q0_1), .SCD(q0_1), .D(low), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 c0_3 (.Q(q0_3), .CLK(clk_core), .RESET_B(q0_1), .SCD(q0_2), .D(low), .SCE(scan_enable));

  sg13g2_sdfrbpq_1 c1_0 (.Q(q1_0), .CLK(clk_core), .RESET_B(high), .SCD(scan_in[1]), .D(low), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 c1_1 (.Q(q1_1), .CLK(clk_core), .RESET_B(high), .SCD(q1_0), .D(low), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 c1_2 (.Q(q1_2), .CLK(clk_core), .RESET_B(high), .SCD(low), .D(low), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 c1_3 (.Q(q1_3), .CLK(clk_core), .RESET_B(high), .SCD(q1_2), .D(low), .SCE(scan_enable));

  sg13g2_sdfrbpq_1 c2_0 (.Q(q2_0), .CLK(clk_fabric), .RESET_B(rst_fabric_n), .SCD(scan_in[2]), .D(low), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 c2_1 (.Q(q2_1), .CLK(clk_fabric), .RESET_B(rst_fabric_n), .SCD(q2_0), .D(low), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 c2_2 (.Q(q2_2), .CLK(clk_fabric), .RESET_B(rst_fabric_n), .SCD(q2_1), .D(low), .SCE(scan_enable));
  sg13g2_sdfrbpq_1 c2_3 (.Q(q2_3), .CLK(clk_fabric), .RESET_B(rst_fabric_n), .SCD(q2_2), .D(low), .SCE(scan_enable));

  assign scan_out[0] = q0_3;
  assign scan_out[1] = q1_3;
  assign scan_out[2] = q2_3;
  assign scan_out[15:3] = 13'b0;
endmodule
