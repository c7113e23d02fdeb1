// Spatial compactor and 64-bit MISR. The MISR clears during the first window of a test and clocks once
// per shift of the later windows. At a checkpoint its updated value is copied to the checkpoint register.
module ist_compactor (
  input  logic         clk,
  input  logic         update_clk,
  input  logic         rst_n,
  input  logic         update,
  input  logic         compact,
  input  logic         checkpoint,
  input  logic         last,
  input  logic [127:0] observed,
  output logic         checkpoint_valid,
  output logic         checkpoint_last,
  output logic [63:0]  checkpoint_misr
);

  logic [63:0] spatial;
  logic [63:0] misr;
  logic [63:0] misr_next;

  // Channel pairs
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      spatial[i] = observed[2*i] ^ observed[2*i+1];
    end
  end

  assign misr_next = {misr[62:0], 1'b0} ^ (misr[63] ? 64'h1b : 64'h0) ^ spatial;

  always_ff @(posedge update_clk) begin
    if (update) begin
      misr <= compact ? misr_next : 64'd0;
    end
  end

  // Checkpoint copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checkpoint_valid <= 1'b0;
      checkpoint_last  <= 1'b0;
    end else begin
      checkpoint_valid <= update & checkpoint;
      checkpoint_last  <= update & checkpoint & last;
    end
  end

  always_ff @(posedge update_clk) begin
    if (update && checkpoint) begin
      checkpoint_misr <= misr_next;
    end
  end

endmodule
