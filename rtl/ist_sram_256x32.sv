module ist_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        second_edge;
  logic        macro_clk;
  logic [31:0] macro_data;

  ist_clock_gate u_gate (
    .clk         (clk),
    .enable      (access | second_edge | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  // Keeps the gate open for the edge after each access, and in reset for the synchronous clear
  always_ff @(posedge macro_clk) begin
    if (!rst_n) begin
      second_edge <= 1'b0;
    end else begin
      second_edge <= access;
    end
  end

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (access),
    .A_WEN       (access & write),
    .A_REN       (access & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'h00),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0)
  );

  // DOUT settles late in the cycle after the access, so it goes straight into this register
  always_ff @(posedge macro_clk) begin
    read_data <= macro_data;
  end

endmodule
