// Channel unit of one core: stream input register, decompressor, scan-out port register, X-mask, compactor
// and wrapper control. A shift command in the input register raises the clock and scan enables and loads
// the phase-shifter register on the same edge, so the core sees its scan-in data during the pulse. The
// scan-out port register samples at the edge that ends a shift pulse, and the MISR takes it one cycle later.
// rst_n and isolation_rst_n are the copies of the resets that fall at clk_core edges; port_rst_n and
// isolation_port_rst_n come straight from the synchronizers and clear the registers behind the core's ports
// at once: the clock enable, the phase-shifter register and the wrapper's port registers. While port_rst_n is
// low, the wrapper's isolation registers keep their value.
module ist_channel_unit
  import ist_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         isolation_rst_n,
  input  logic         port_rst_n,
  input  logic         isolation_port_rst_n,
  input  logic         test_enable,
  input  logic         unit_enable,
  input  stream_bus_t  stream_bus,

  output logic [127:0] chain_in,
  input  logic [127:0] chain_out,
  output logic         scan_enable,
  output logic         clock_enable,
  output logic         quiesce_req,
  output logic         isolate,
  output logic         safe_state,
  input  logic         quiesce_ack,
  input  logic         wake,

  input  logic         quiesce_request,
  input  logic         quiesce_expire,
  output logic         quiesce_state,
  output logic         isolated,
  output logic         acknowledge,
  output logic         expired,
  output logic         released,
  output logic         wake_seen,

  output logic         checkpoint_valid,
  output logic         checkpoint_last,
  output logic [63:0]  checkpoint_misr
);

  logic         unit_clk;
  logic         shift_clk;
  logic         sample_clk;
  logic         update_clk;
  logic         stop;
  logic         isolation;
  logic         isolation_state;

  logic         command_shift;
  logic         command_capture;
  logic         command_first;
  logic         command_compact;
  logic         command_unload;
  logic         command_checkpoint;
  logic [31:0]  command_slice;
  logic         shift_pulse;
  logic         capture_pulse;

  logic         sample;
  logic         sample_first;
  logic         sample_compact;
  logic         sample_checkpoint;
  logic         sample_last;
  logic [127:0] response;
  logic [127:0] observed;

  logic         update;
  logic         update_compact;
  logic         update_checkpoint;
  logic         update_last;

  // Root gate
  ist_clock_gate u_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Stage gates behind the root gate. Each stage's registers load only in the cycle after its own
  // pulse flop is set, so at a lower shift rate their clock trees run at that rate and not every cycle.
  ist_clock_gate u_shift_gate (
    .clk         (unit_clk),
    .enable      (command_shift),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  ist_clock_gate u_sample_gate (
    .clk         (unit_clk),
    .enable      (sample),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  ist_clock_gate u_update_gate (
    .clk         (unit_clk),
    .enable      (update),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  // Stream input register
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_shift      <= 1'b0;
      command_capture    <= 1'b0;
      command_first      <= 1'b0;
      command_compact    <= 1'b0;
      command_unload     <= 1'b0;
      command_checkpoint <= 1'b0;
    end else begin
      command_shift      <= stream_bus.shift;
      command_capture    <= stream_bus.capture;
      command_first      <= stream_bus.first;
      command_compact    <= stream_bus.compact;
      command_unload     <= stream_bus.unload;
      command_checkpoint <= stream_bus.checkpoint;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (stream_bus.shift) begin
      command_slice <= stream_bus.slice;
    end
  end

  assign shift_pulse   = command_shift & ~stop;
  assign capture_pulse = command_capture & ~stop;

  // Clock enable to the core
  always_ff @(posedge unit_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= shift_pulse | capture_pulse;
    end
  end

  // Stimulus side
  ist_decompressor u_decompressor (
    .clk      (shift_clk),
    .rst_n    (port_rst_n),
    .shift    (shift_pulse),
    .restart  (command_first & ~command_compact),
    .unload   (command_unload),
    .slice    (command_slice),
    .chain_in (chain_in)
  );

  // Response side, one and two cycles behind the pulse
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample            <= 1'b0;
      sample_first      <= 1'b0;
      sample_compact    <= 1'b0;
      sample_checkpoint <= 1'b0;
      sample_last       <= 1'b0;
      update            <= 1'b0;
      update_compact    <= 1'b0;
      update_checkpoint <= 1'b0;
      update_last       <= 1'b0;
    end else begin
      sample            <= shift_pulse;
      sample_first      <= command_first;
      sample_compact    <= command_compact;
      sample_checkpoint <= command_checkpoint;
      sample_last       <= command_unload;
      update            <= sample;
      update_compact    <= sample_compact;
      update_checkpoint <= sample_checkpoint;
      update_last       <= sample_last;
    end
  end

  // Scan-out port register
  always_ff @(posedge sample_clk) begin
    if (sample) begin
      response <= chain_out;
    end
  end

  ist_xmask u_xmask (
    .clk        (unit_clk),
    .swap_clk   (sample_clk),
    .mask_valid (stream_bus.mask_valid),
    .mask_high  (stream_bus.mask_high),
    .mask_word  (stream_bus.mask),
    .swap       (sample & sample_first),
    .response   (response),
    .observed   (observed)
  );

  ist_compactor u_compactor (
    .clk              (unit_clk),
    .update_clk       (update_clk),
    .rst_n            (rst_n),
    .update           (update),
    .compact          (update_compact),
    .checkpoint       (update_checkpoint),
    .last             (update_last),
    .observed         (observed),
    .checkpoint_valid (checkpoint_valid),
    .checkpoint_last  (checkpoint_last),
    .checkpoint_misr  (checkpoint_misr)
  );

  // Core handshake
  ist_wrapper_control u_wrapper (
    .clk             (clk),
    .rst_n           (rst_n),
    .isolation_rst_n (isolation_rst_n),
    .port_rst_n           (port_rst_n),
    .isolation_port_rst_n (isolation_port_rst_n),
    .test_enable     (test_enable),
    .quiesce_request (quiesce_request),
    .quiesce_expire  (quiesce_expire),
    .shift_pulse     (shift_pulse),
    .capture_pulse   (capture_pulse),
    .quiesce_ack     (quiesce_ack),
    .wake            (wake),
    .quiesce_req     (quiesce_req),
    .quiesce_state   (quiesce_state),
    .isolation       (isolation),
    .isolation_state (isolation_state),
    .scan_enable     (scan_enable),
    .acknowledge     (acknowledge),
    .expired         (expired),
    .wake_seen       (wake_seen),
    .stop            (stop)
  );

  assign isolate    = isolation;
  assign safe_state = isolation;
  assign isolated   = isolation_state;
  assign released   = ~isolation_state;

  // The core sees pulses only while it is isolated
  assert property (@(posedge clk) clock_enable | scan_enable |-> isolation);

endmodule
