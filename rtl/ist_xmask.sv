// Double-buffered X-mask: mask words for the next window load while the current window's mask is in use.
module ist_xmask (
  input  logic         clk,
  input  logic         swap_clk,
  input  logic         mask_valid,
  input  logic         mask_high,
  input  logic [63:0]  mask_word,
  input  logic         swap,
  input  logic [127:0] response,
  output logic [127:0] observed
);

  logic [127:0] next_mask;
  logic [127:0] mask;

  always_ff @(posedge clk) begin
    if (mask_valid && !mask_high) begin
      next_mask[63:0] <= mask_word;
    end
    if (mask_valid && mask_high) begin
      next_mask[127:64] <= mask_word;
    end
  end

  always_ff @(posedge swap_clk) begin
    if (swap) begin
      mask <= next_mask;
    end
  end

  assign observed = response & mask;

endmodule
