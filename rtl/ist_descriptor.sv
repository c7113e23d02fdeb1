module ist_descriptor (
  input  logic        clk,
  input  logic        compare_clk,
  input  logic        rst_n,
  input  logic [47:0] timebase,

  // Static fields from a descriptor write
  input  logic        write,
  input  logic [1:0]  write_core,
  input  logic [7:0]  write_set,
  input  logic        write_enable,
  input  logic [31:0] write_period,
  input  logic [31:0] write_relative,

  // Times from a write or an update
  input  logic        store_release,
  input  logic        store_deadline,
  input  logic [47:0] new_release,
  input  logic [47:0] new_deadline,

  // Stored fields
  output logic [1:0]  core,
  output logic [7:0]  set,
  output logic        enabled,
  output logic [31:0] period,
  output logic [31:0] relative,
  output logic [47:0] release_time,
  output logic [47:0] deadline,

  // Times reached, refreshed while compare is high
  input  logic        compare,
  output logic        release_due,
  output logic        deadline_due
);

  logic [47:0] release_distance;
  logic [47:0] deadline_distance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else if (write) begin
      enabled <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      core     <= write_core;
      set      <= write_set;
      period   <= write_period;
      relative <= write_relative;
    end
  end

  always_ff @(posedge clk) begin
    if (store_release) begin
      release_time <= new_release;
    end
  end

  always_ff @(posedge clk) begin
    if (store_deadline) begin
      deadline <= new_deadline;
    end
  end

  // A time is reached when it lies at most 2^47 ticks behind the timebase
  assign release_distance  = timebase - release_time;
  assign deadline_distance = timebase - deadline;

  always_ff @(posedge compare_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_due  <= 1'b0;
      deadline_due <= 1'b0;
    end else if (compare) begin
      release_due  <= ~release_distance[47];
      deadline_due <= ~deadline_distance[47];
    end
  end

endmodule
