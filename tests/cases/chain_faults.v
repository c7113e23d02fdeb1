// Three scan chains with planted faults: chain 1 is cut after its first flop, and the second flop of chain 0 takes
// an inverted scan enable. Only three chains exist where 16 are expected.
module ist_top (clk_core, rst_core_n, scan_enable, scan_in, scan_out);
 input clk_core;
 input rst_core_n;
 input scan_enable;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire clock_leaf;
 wire enable_buffered;
 wire enable_inverted;
 wire a_q;
 wire a_q_buffered;
 wire b_q;
 wire c_q;
 wire d_q;
 wire e_q;
 wire f_q;

 sg13g2_buf_8 clock_buffer (.A(clk_core), .X(clock_leaf));
 sg13g2_buf_1 enable_buffer (.A(scan_enable), .X(enable_buffered));
 sg13g2_inv_1 enable_inverter (.A(scan_enable), .Y(enable_inverted));

 sg13g2_sdfrbpq_1 chain0_a (.Q(a_q), .CLK(clock_leaf), .RESET_B(rst_core_n), .SCD(scan_in[0]), .D(b_q), .SCE(enable_buffered));
 sg13g2_buf_1 chain0_hold (.A(a_q), .X(a_q_buffered));
 sg13g2_sdfrbpq_1 chain0_b (.Q(b_q), .CLK(clock_leaf), .RESET_B(rst_core_n), .SCD(a_q_buffered), .D(a_q), .SCE(enable_inverted));
 sg13g2_buf_2 chain0_out (.A(b_q), .X(scan_out[0]));

 sg13g2_sdfrbpq_1 chain1_a (.Q(c_q), .CLK(clock_leaf), .RESET_B(rst_core_n), .SCD(scan_in[1]), .D(d_q), .SCE(enable_buffered));
 sg13g2_sdfrbpq_1 chain1_b (.Q(d_q), .CLK(clock_leaf), .RESET_B(rst_core_n), .SCD(d_q), .D(c_q), .SCE(enable_buffered));
 sg13g2_buf_2 chain1_out (.A(d_q), .X(scan_out[1]));

 sg13g2_sdfrbpq_1 chain2_a (.Q(e_q), .CLK(clock_leaf), .RESET_B(rst_core_n), .SCD(scan_in[2]), .D(f_q), .SCE(enable_buffered));
 sg13g2_sdfrbpq_1 chain2_b (.Q(f_q), .CLK(clock_leaf), .RESET_B(rst_core_n), .SCD(e_q), .D(e_q), .SCE(enable_buffered));
 sg13g2_buf_2 chain2_out (.A(f_q), .X(scan_out[2]));
endmodule
