// Ring generator and phase shifter of one channel unit. Each shift pulse injects a 32-bit slice into the
// 64-bit ring in a single cycle and loads the phase-shifter register, which drives the 128 scan-in channels.
// The first shift of a test starts the ring from zero, and the unload window drives zeros.
module ist_decompressor (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         shift,
  input  logic         restart,
  input  logic         unload,
  input  logic [31:0]  slice,
  output logic [127:0] chain_in
);

  logic [63:0]  ring;
  logic [63:0]  ring_base;
  logic [63:0]  injection;
  logic [63:0]  ring_next;
  logic [127:0] spread;

  // Injectors on the even ring bits
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      injection[2*j]   = slice[j];
      injection[2*j+1] = 1'b0;
    end
  end

  // Ring update, never pipelined
  assign ring_base = restart ? 64'd0 : ring;
  assign ring_next = {ring_base[62:0], 1'b0} ^ (ring_base[63] ? 64'h1b : 64'h0) ^ injection;

  always_ff @(posedge clk) begin
    if (shift && !unload) begin
      ring <= ring_next;
    end
  end

  // Phase shifter
  always_comb begin
    for (int k = 0; k < 128; k++) begin
      spread[k] = ring_next[k % 64]
                ^ ring_next[(5*k + 17 + 5*(k / 64)) % 64]
                ^ ring_next[(21*k + 37 + 9*(k / 64)) % 64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_in <= '0;
    end else if (shift) begin
      chain_in <= unload ? 128'd0 : spread;
    end
  end

endmodule
