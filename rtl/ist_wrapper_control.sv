// Quiesce, isolation and scan-enable control for one core. It runs on its own clock gate from the quiesce
// request until isolation has dropped, so it keeps watching the acknowledge while the channel unit is idle
// and after a core-domain reset. Isolation and the acknowledge register clear only in a reset of both domains.
module ist_wrapper_control (
  input  logic clk,
  input  logic rst_n,
  input  logic isolation_rst_n,
  input  logic test_enable,
  input  logic quiesce_request,
  input  logic shift_pulse,
  input  logic capture_pulse,
  input  logic quiesce_ack,
  input  logic wake,
  output logic quiesce_req,
  output logic isolation,
  output logic scan_enable,
  output logic acknowledge,
  output logic wake_seen,
  output logic stop
);

  logic active;
  logic wrapper_clk;
  logic blocked;
  logic wake_sample;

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
      isolation   <= acknowledge & (isolation | quiesce_req);
    end
  end

  // Request, scan enable and wake
  always_ff @(posedge wrapper_clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_sample <= 1'b0;
      quiesce_req <= 1'b0;
      scan_enable <= 1'b0;
      blocked     <= 1'b0;
    end else begin
      wake_sample <= wake;
      quiesce_req <= quiesce_request | (quiesce_req & scan_enable);
      scan_enable <= quiesce_request & (shift_pulse | (scan_enable & ~capture_pulse));
      blocked     <= (blocked | (wake_seen & quiesce_req)) & ~(quiesce_request & ~quiesce_req);
    end
  end

  // The wake sample holds its last value while the gate is shut between tests, so it counts only while the
  // request is out, and a wake from an earlier attempt cannot abort the retry
  assign wake_seen = wake_sample & quiesce_req;

  // A wake stops the pulses at once and until the next test, ahead of the scheduler's abort
  assign stop = blocked | wake_seen;

endmodule
