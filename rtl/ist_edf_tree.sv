// Earliest-deadline selection over the descriptor table as a tournament of four-way stages. A stage
// loads once its inputs are fresh and its own result is not, and the result is fresh from the next cycle
// if nothing changed at that edge. winner_fresh therefore means that the winner was computed from the
// present table and timebase.
module ist_edf_tree #(
  parameter int COUNT = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [COUNT-1:0]       pending,
  input  logic [COUNT-1:0][47:0] deadline,
  input  logic                   source_fresh,
  input  logic                   change,
  output logic                   winner_valid,
  output logic [4:0]             winner_index,
  output logic                   winner_fresh
);

  // Candidates entering each stage
  function automatic int stage_inputs(int stage);
    int width;
    width = COUNT;
    for (int level = 0; level < stage; level++) begin
      width = (width + 3) / 4;
    end
    return width;
  endfunction

  localparam int STAGES = (COUNT > 16) ? 3 : (COUNT > 4) ? 2 : 1;

  logic [STAGES:0] fresh;

  assign fresh[0] = source_fresh;

  for (genvar stage = 0; stage < STAGES; stage++) begin : level
    localparam int INPUTS  = stage_inputs(stage);
    localparam int OUTPUTS = stage_inputs(stage + 1);

    logic [INPUTS-1:0]        in_valid;
    logic [INPUTS-1:0][4:0]   in_index;
    logic [INPUTS-1:0][47:0]  in_deadline;
    logic [OUTPUTS-1:0]       out_valid;
    logic [OUTPUTS-1:0][4:0]  out_index;
    logic [OUTPUTS-1:0][47:0] out_deadline;

    if (stage == 0) begin : leaves
      assign in_valid    = pending;
      assign in_deadline = deadline;
      for (genvar leaf = 0; leaf < COUNT; leaf++) begin : number
        assign in_index[leaf] = 5'(leaf);
      end
    end else begin : inner
      assign in_valid    = level[stage-1].out_valid;
      assign in_index    = level[stage-1].out_index;
      assign in_deadline = level[stage-1].out_deadline;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fresh[stage+1] <= 1'b0;
      end else begin
        fresh[stage+1] <= fresh[stage] & ~change;
      end
    end

    ist_edf_stage #(
      .INPUTS (INPUTS)
    ) u_stage (
      .clk          (clk),
      .rst_n        (rst_n),
      .load         (fresh[stage] & ~fresh[stage+1]),
      .in_valid     (in_valid),
      .in_index     (in_index),
      .in_deadline  (in_deadline),
      .out_valid    (out_valid),
      .out_index    (out_index),
      .out_deadline (out_deadline)
    );
  end

  assign winner_valid = level[STAGES-1].out_valid[0];
  assign winner_index = level[STAGES-1].out_index[0];
  assign winner_fresh = fresh[STAGES];

endmodule
