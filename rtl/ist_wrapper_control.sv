// Quiesce, isolation and scan-enable control for one core. It runs on its own clock gate from the quiesce
// request until isolation has dropped, so it keeps watching the acknowledge while the channel unit is idle
// and after a core-domain reset. Isolation and the acknowledge register clear only in a reset of both domains.
// An acknowledge counts for a request only once it has been sampled low during that request, and isolation
// then holds until the acknowledge is sampled low with the request down.
module ist_wrapper_control (
  input  logic clk,
  input  logic rst_n,
  input  logic isolation_rst_n,
  input  logic test_enable,
  input  logic quiesce_request,
  input  logic quiesce_expire,
  input  logic shift_pulse,
  input  logic capture_pulse,
  input  logic quiesce_ack,
  input  logic wake,
  output logic quiesce_req,
  output logic isolation,
  output logic scan_enable,
  output logic acknowledge,
  output logic expired,
  output logic wake_seen,
  output logic stop
);

  logic active;
  logic wrapper_clk;
  logic blocked;
  logic wake_sample;
  logic requested;
  logic armed;
  logic counted;
  logic ready;
  logic hold;
  logic expiring;

  // Root gate enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= quiesce_request | quiesce_req | isolation;
    end
  end

  // Open in a reset of both domains, so that every register here takes its reset value, but closed in a
  // core-domain reset, which must leave the acknowledge and isolation alone
  ist_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | ~isolation_rst_n),
    .test_enable (test_enable),
    .gated_clk   (wrapper_clk)
  );

  // Acknowledge and isolation survive a core-domain reset
  always_ff @(posedge wrapper_clk or negedge isolation_rst_n) begin
    if (!isolation_rst_n) begin
      acknowledge <= 1'b0;
      isolation   <= 1'b0;
    end else begin
      acknowledge <= quiesce_ack;
      isolation   <= (counted & quiesce_req) | (isolation & (acknowledge | requested));
    end
  end

  // Counting acknowledge. armed says that a low sample of this request lies before the last sample, and
  // ready that the acknowledge now at the port would count.
  assign counted = acknowledge & armed;
  assign ready   = quiesce_req & (armed | (requested & ~acknowledge));

  // Last cycle of the quiesce timeout. The acknowledge at the port decides at this edge, so it passes
  // through a few gates into the request and expiry registers.
  assign hold     = isolation | counted | (quiesce_ack & ready);
  assign expiring = quiesce_expire & ~hold;

  // Request, scan enable and wake. requested holds the request of the cycle of the acknowledge sample and
  // resets high, so that a sample taken before a core-domain reset never releases isolation.
  always_ff @(posedge wrapper_clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_sample <= 1'b0;
      quiesce_req <= 1'b0;
      requested   <= 1'b1;
      armed       <= 1'b0;
      expired     <= 1'b0;
      scan_enable <= 1'b0;
      blocked     <= 1'b0;
    end else begin
      wake_sample <= wake;
      quiesce_req <= (quiesce_request & ~expired & ~expiring) | (quiesce_req & scan_enable);
      requested   <= quiesce_req;
      armed       <= ready;
      expired     <= quiesce_request & (expired | expiring);
      scan_enable <= quiesce_request & (shift_pulse | (scan_enable & ~capture_pulse));
      blocked     <= (blocked | (wake_seen & quiesce_req)) & ~(quiesce_request & ~quiesce_req);
    end
  end

  // The wake sample holds its last value while the gate is shut between tests, so it counts only while the
  // request is out, and a wake from an earlier attempt cannot abort the retry
  assign wake_seen = wake_sample & quiesce_req;

  // A wake stops the pulses at once and until the next test, ahead of the scheduler's abort
  assign stop = blocked | wake_seen;

  // The gate opens with the request, so the request reaches the port exactly two cycles after it is raised
  assert property (@(posedge clk) $rose(quiesce_request) |-> !active && !quiesce_req);

  // A request that has timed out never isolates
  assert property (@(posedge clk) expired |-> !isolation && !quiesce_req);

endmodule
