// Flags a flop whose asynchronous clear is asserted, or unknown, while the chains shift
module ist_scan_reset_watch (
  input logic RESET_B
);

  bit flagged = 0;

  always @(RESET_B or ist_scan_pkg::shifting) begin
    if (ist_scan_pkg::shifting && RESET_B !== 1'b1 && !flagged) begin
      flagged = 1;
      ist_scan_pkg::note_clear($sformatf("%m"));
    end
  end

endmodule
