// Quiesce, isolation and scan-enable control for one core. It runs on its own clock gate from the quiesce
// request until isolation has dropped, so it keeps watching the acknowledge while the channel unit is idle
// and after a core-domain reset. Isolation and the acknowledge register clear only in a reset of both domains.
// An acknowledge counts for a request only once it has been sampled low during that request, and isolation
// then holds until the acknowledge is sampled low with the request down.
// The state registers clear from the copies of the resets that fall at clk_core edges, so that none of them
// changes between edges. The request, scan enable and isolation at the core's ports come from registers of their
// own, which take the same next values and clear at once from the resets' synchronizers; nothing else reads them.
// A core-domain reset holds both isolation registers from the moment it is asserted: port_rst_n, the synchronized
// reset, falls at once, and while it is low each of them takes its own value again at every edge, up to the edge
// at which the state registers' copy falls and after it.
module ist_wrapper_control (
  input  logic clk,
  input  logic rst_n,
  input  logic isolation_rst_n,
  input  logic port_rst_n,
  input  logic isolation_port_rst_n,
  input  logic test_enable,
  input  logic quiesce_request,
  input  logic quiesce_expire,
  input  logic shift_pulse,
  input  logic capture_pulse,
  input  logic quiesce_ack,
  input  logic wake,
  output logic quiesce_req,
  output logic quiesce_state,
  output logic isolation,
  output logic isolation_state,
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
  logic scan_state;
  logic quiesce_next;
  logic scan_next;
  logic isolation_next;

  // Root gate enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= quiesce_request | quiesce_state | isolation_state;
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

  // Acknowledge and isolation survive a core-domain reset. The state registers behind isolation_next take their
  // reset values only at the edge after the copy falls, so the next value counts only while port_rst_n is high.
  assign isolation_next = (counted & quiesce_state) | (isolation_state & (acknowledge | requested));

  always_ff @(posedge wrapper_clk or negedge isolation_rst_n) begin
    if (!isolation_rst_n) begin
      acknowledge     <= 1'b0;
      isolation_state <= 1'b0;
    end else begin
      acknowledge     <= quiesce_ack;
      isolation_state <= port_rst_n ? isolation_next : isolation_state;
    end
  end

  // Port copy of isolation, for isolate and safe_state
  always_ff @(posedge wrapper_clk or negedge isolation_port_rst_n) begin
    if (!isolation_port_rst_n) begin
      isolation <= 1'b0;
    end else begin
      isolation <= port_rst_n ? isolation_next : isolation;
    end
  end

  // Counting acknowledge. armed says that a low sample of this request lies before the last sample, and
  // ready that the acknowledge now at the port would count.
  assign counted = acknowledge & armed;
  assign ready   = quiesce_state & (armed | (requested & ~acknowledge));

  // Last cycle of the quiesce timeout. The acknowledge at the port decides at this edge, so it passes
  // through a few gates into the request and expiry registers.
  assign hold     = isolation_state | counted | (quiesce_ack & ready);
  assign expiring = quiesce_expire & ~hold;

  // Request, scan enable and wake. requested holds the request of the cycle of the acknowledge sample and
  // resets high, so that a sample taken before a core-domain reset never releases isolation.
  assign quiesce_next = (quiesce_request & ~expired & ~expiring) | (quiesce_state & scan_state);
  assign scan_next    = quiesce_request & (shift_pulse | (scan_state & ~capture_pulse));

  always_ff @(posedge wrapper_clk or negedge rst_n) begin
    if (!rst_n) begin
      wake_sample   <= 1'b0;
      quiesce_state <= 1'b0;
      requested     <= 1'b1;
      armed         <= 1'b0;
      expired       <= 1'b0;
      scan_state    <= 1'b0;
      blocked       <= 1'b0;
    end else begin
      wake_sample   <= wake;
      quiesce_state <= quiesce_next;
      requested     <= quiesce_state;
      armed         <= ready;
      expired       <= quiesce_request & (expired | expiring);
      scan_state    <= scan_next;
      blocked       <= (blocked | (wake_seen & quiesce_state)) & ~(quiesce_request & ~quiesce_state);
    end
  end

  // Port copies of the request and the scan enable
  always_ff @(posedge wrapper_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      quiesce_req <= 1'b0;
      scan_enable <= 1'b0;
    end else begin
      quiesce_req <= quiesce_next;
      scan_enable <= scan_next;
    end
  end

  // The wake sample holds its last value while the gate is shut between tests, so it counts only while the
  // request is out, and a wake from an earlier attempt cannot abort the retry
  assign wake_seen = wake_sample & quiesce_state;

  // A wake stops the pulses at once and until the next test, ahead of the scheduler's abort
  assign stop = blocked | wake_seen;

  // The gate opens with the request, so the request reaches the port exactly two cycles after it is raised
  assert property (@(posedge clk) $rose(quiesce_request) |-> !active && !quiesce_state);

  // A request that has timed out never isolates
  assert property (@(posedge clk) expired |-> !isolation_state && !quiesce_state);

  // Each port register equals its state register whenever the resets are not asserted
  assert property (@(posedge clk) disable iff (!port_rst_n || !rst_n)
                   quiesce_req == quiesce_state && scan_enable == scan_state);
  assert property (@(posedge clk) disable iff (!isolation_port_rst_n || !isolation_rst_n)
                   isolation == isolation_state);

  // Neither isolation register changes at an edge at which the synchronized core reset is low
  assert property (@(posedge clk) disable iff (!isolation_port_rst_n || !isolation_rst_n)
                   !port_rst_n |=> $stable(isolation_state) && $stable(isolation));

endmodule
