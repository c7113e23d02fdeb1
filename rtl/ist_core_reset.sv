// Reset of a clk_core domain: the two-flop synchronizer of ist_reset_sync, and behind it a copy that falls at the
// first clk_core edge after the port's reset falls, never between edges, and rises one cycle after the
// synchronized reset. Every register of the domain whose output can reach an SRAM macro pin, through logic and
// through other registers, clears from the copy: the flops that drive the macro pins as a synchronous clear, with
// their clock gates held open while it is low, and all others at their asynchronous clear pins. None of them then
// changes between clock edges, so a reset asserted at any moment never lets a register capture a mix of old and
// new values on its way to a macro write. The synchronized reset itself clears only the registers behind the
// core's ports that must clear at once, and holds the wrappers' isolation registers, which a core-domain reset
// must leave as they are from the moment it is asserted. In the cycle after the synchronized reset rises, the registers on the
// copy still hold their reset values, so the later rise loses nothing.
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
