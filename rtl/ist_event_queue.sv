// Four-entry event queue of the command unit, on the free-running clock so that no event pulse is
// missed while the command unit's own clock is stopped. Scheduler events go first, and the reset
// events wait in a flag each until a cycle without one. A full queue drops the event and counts it.
module ist_event_queue (
  input  logic        clk,
  input  logic        rst_n,

  // Sources
  input  logic        event_valid,
  input  logic [3:0]  event_code,
  input  logic [4:0]  event_descriptor,
  input  logic [7:0]  event_set,
  input  logic [7:0]  event_failures,
  input  logic [1:0]  event_core,
  input  logic [47:0] event_time,
  input  logic        fabric_reset_seen,
  input  logic [47:0] timebase,

  // Head
  output logic        head_valid,
  output logic [3:0]  head_code,
  output logic [4:0]  head_descriptor,
  output logic [7:0]  head_set,
  output logic [7:0]  head_failures,
  output logic [1:0]  head_core,
  output logic [47:0] head_time,
  input  logic        pop,

  // Lost events
  input  logic        lost_clear,
  output logic [15:0] lost
);

  localparam logic [3:0] RESET_CORE   = 4'd7;
  localparam logic [3:0] RESET_FABRIC = 4'd8;

  logic [3:0]  entry_code       [4];
  logic [4:0]  entry_descriptor [4];
  logic [7:0]  entry_set        [4];
  logic [7:0]  entry_failures   [4];
  logic [1:0]  entry_core       [4];
  logic [47:0] entry_time       [4];

  logic [1:0]  head;
  logic [1:0]  tail;
  logic [2:0]  count;
  logic        full;
  logic        core_pending;
  logic        fabric_pending;
  logic        internal_taken;
  logic        arriving;
  logic        push;
  logic [3:0]  new_code;
  logic [4:0]  new_descriptor;
  logic [7:0]  new_set;
  logic [7:0]  new_failures;
  logic [1:0]  new_core;
  logic [47:0] new_time;

  assign full           = count[2];
  assign arriving       = event_valid | core_pending | fabric_pending;
  assign push           = arriving & ~full;
  assign internal_taken = ~event_valid;

  // Source select
  always_comb begin
    if (event_valid) begin
      new_code       = event_code;
      new_descriptor = event_descriptor;
      new_set        = event_set;
      new_failures   = event_failures;
      new_core       = event_core;
      new_time       = event_time;
    end else begin
      new_code       = core_pending ? RESET_CORE : RESET_FABRIC;
      new_descriptor = '0;
      new_set        = '0;
      new_failures   = '0;
      new_core       = '0;
      new_time       = timebase;
    end
  end

  // Reset events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_pending   <= 1'b1;
      fabric_pending <= 1'b0;
    end else begin
      if (internal_taken) begin
        core_pending <= 1'b0;
      end
      if (fabric_reset_seen) begin
        fabric_pending <= 1'b1;
      end else if (internal_taken && !core_pending) begin
        fabric_pending <= 1'b0;
      end
    end
  end

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_code[tail]       <= new_code;
      entry_descriptor[tail] <= new_descriptor;
      entry_set[tail]        <= new_set;
      entry_failures[tail]   <= new_failures;
      entry_core[tail]       <= new_core;
      entry_time[tail]       <= new_time;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head_valid      = count != 3'd0;
  assign head_code       = entry_code[head];
  assign head_descriptor = entry_descriptor[head];
  assign head_set        = entry_set[head];
  assign head_failures   = entry_failures[head];
  assign head_core       = entry_core[head];
  assign head_time       = entry_time[head];

  // Lost count, saturating
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= '0;
    end else if (lost_clear || (arriving && full && lost != 16'hffff)) begin
      lost <= (lost_clear ? 16'd0 : lost) + {15'd0, arriving & full};
    end
  end

endmodule
