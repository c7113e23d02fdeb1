// Enable counts of one SRAM macro, with every enabled edge written to the shared trace, and the rule of the
// macro's clock gate. The monitor is bound into the macro's wrapper, so that it sees the clock that reaches
// the wrapper's gate (clk_core itself for the eight banks) as well as the macro's pins.
//
// Gate rule (specification, section Stream path): the gate passes the access edge and the edge after it,
// with A_MEN, A_REN and A_WEN low on the second. So, out of reset and with test_enable low, every rising
// edge of A_CLK is either an access edge (A_MEN high) or the wrapper clock edge right after an access edge
// with all three enables low, and the wrapper clock edge right after every access edge reaches the macro.
// A breach counts as a failure of the bench, so the run ends in BENCH FAIL.
module ist_sram_monitor #(
  parameter string KIND = "macro"
) (
  input logic clk,
  input logic rst_n,
  input logic test_enable,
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

  // Gate rule: times in ps of the latest wrapper clock edge and of the one before it, of the latest two
  // macro edges, of the latest two access edges and of the latest start of a reset; -1 for none yet
  longint clock_now = -1;
  longint clock_before = -1;
  longint macro_at = -1;
  longint macro_before = -1;
  longint access_at = -1;
  longint access_before = -1;
  longint reset_at = -1;
  bit     reset_done = 1'b0;
  string  path;
  longint access_edges = 0;
  longint second_edges = 0;
  longint stray_edges = 0;
  longint missed_edges = 0;

  // $realtime is read on its own first: Verilator 5.046 takes $realtime * 1000.0 as whole nanoseconds
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  initial begin
    path = $sformatf("%m");
    index = ist_sram_census_pkg::enroll(KIND, path);
  end

  // Edges are judged from the end of the first reset, out of reset and with the test enable low
  function automatic bit judged();
    return reset_done && rst_n === 1'b1 && test_enable === 1'b0;
  endfunction

  function automatic void breach(longint count, string message);
    if (count == 1) ist_bench_pkg::fail($sformatf("SRAM gate of %s: %s", path, message));
  endfunction

  always @(rst_n) begin
    if (rst_n === 1'b0) reset_at = now_ps();
    else if (rst_n === 1'b1 && reset_at >= 0) reset_done = 1'b1;
  end

  // Each wrapper clock edge judges the one before it, when all of that edge's macro edge, if any, has been
  // seen; a macro edge of this time may have been seen already, hence the two latest of each kind. An
  // access edge whose next edge comes after the start of a reset needs no second edge, since the reset
  // clears the flop that holds the gate open.
  always @(posedge clk) begin
    if (now_ps() != clock_now) begin
      if (clock_before >= 0 && (access_at == clock_before || access_before == clock_before)
          && macro_at != clock_now && macro_before != clock_now && reset_at < clock_before && judged()) begin
        missed_edges++;
        breach(missed_edges, $sformatf("the edge at %0.3f ns after the access edge at %0.3f ns did not reach the macro",
                                       real'(clock_now) / 1000.0, real'(clock_before) / 1000.0));
      end
      clock_before = clock_now;
      clock_now = now_ps();
    end
  end

  always @(posedge A_CLK) begin
    longint previous;
    bit     after_access;
    if (A_MEN !== 1'b0) begin
      enabled++;
      if (A_REN !== 1'b0) reads++;
      if (A_WEN !== 1'b0) writes++;
      $fdisplay(ist_sram_census_pkg::trace, "E %0d %0d %b%b%b", now_ps(), index, A_MEN, A_REN, A_WEN);
    end
    // The wrapper clock edge before this one, whichever of the two processes of this time ran first
    previous = clock_now == now_ps() ? clock_before : clock_now;
    if (A_MEN === 1'b1) begin
      access_before = access_at;
      access_at = now_ps();
      if (judged()) access_edges++;
    end else if (judged()) begin
      after_access = previous >= 0 && access_at == previous;
      if (after_access && A_MEN === 1'b0 && A_REN === 1'b0 && A_WEN === 1'b0) begin
        second_edges++;
      end else begin
        stray_edges++;
        breach(stray_edges, $sformatf("macro clock edge at %0.3f ns with A_MEN A_REN A_WEN %b%b%b, %s", $realtime,
                                      A_MEN, A_REN, A_WEN, after_access ? "after an access edge but with an enable not low"
                                      : "neither an access edge nor the edge right after one"));
      end
    end
    macro_before = macro_at;
    macro_at = now_ps();
  end

  // Level changes of the enable, so that an enable without a clock edge is seen too
  always @(A_MEN) begin
    $fdisplay(ist_sram_census_pkg::trace, "M %0d %0d %b", now_ps(), index, A_MEN);
  end

  final begin
    $display("SRAM %0d enabled %0d reads %0d writes %0d", index, enabled, reads, writes);
    $display("SRAM gate of %s: access edges %0d, edges after one %0d, other edges %0d, edges after one missing %0d",
             path, access_edges, second_edges, stray_edges, missed_edges);
  end

endmodule
