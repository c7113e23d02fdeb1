// Enable counts of one SRAM macro, with every enabled edge written to the shared trace
module ist_sram_monitor #(
  parameter string KIND = "macro"
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_REN,
  input logic A_WEN
);

  timeunit 1ns;
  timeprecision 1ps;

  int     index;
  longint enabled = 0;
  longint reads = 0;
  longint writes = 0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  initial index = ist_sram_census_pkg::enroll(KIND, $sformatf("%m"));

  always @(posedge A_CLK) begin
    if (A_MEN !== 1'b0) begin
      enabled++;
      if (A_REN !== 1'b0) reads++;
      if (A_WEN !== 1'b0) writes++;
      $fdisplay(ist_sram_census_pkg::trace, "E %0d %0d %b%b%b", now_ps(), index, A_MEN, A_REN, A_WEN);
    end
  end

  // Level changes of the enable, so that an enable without a clock edge is seen too
  always @(A_MEN) begin
    $fdisplay(ist_sram_census_pkg::trace, "M %0d %0d %b", now_ps(), index, A_MEN);
  end

  final begin
    $display("SRAM %0d enabled %0d reads %0d writes %0d", index, enabled, reads, writes);
  end

endmodule
