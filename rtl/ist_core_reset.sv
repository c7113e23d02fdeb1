// Core-domain reset: the two-flop synchronizer of ist_reset_sync, and behind it a copy for the flops that drive
// the SRAM macros. The copy falls at the first clk_core edge after the port's reset falls, never between edges,
// and rises one cycle after the synchronized reset. Those flops take it as a synchronous clear, with their clock
// gates held open while it is low, so that a macro pin changes only at a clock edge and every path from the copy
// to a pin is timed like any other. In the cycle after the core reset rises every other register still holds its
// reset value, so the later rise loses nothing.
module ist_core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic macro_rst_sync_n
);

  logic stage;
  logic released;
  logic held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  // Copy for the macros. It has no clear of its own, because its fall must wait for a clock edge, and it samples
  // the synchronizer's output, since the first stage may feed nothing but the second.
  always_ff @(posedge clk) begin
    held <= released;
  end

  // Test mode takes the port's reset past the synchronizer, so scan shifting never resets the domain
  assign rst_sync_n       = test_mode ? rst_n : released;
  assign macro_rst_sync_n = test_mode ? rst_n : held;

endmodule
