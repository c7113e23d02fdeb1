// One registered stage of the earliest-deadline tournament: each group of four candidates is reduced to
// its winner in a single cycle. All six pairwise deadline compares of a group run side by side, so the
// stage costs one 48-bit compare, an AND of the results and a one-hot select. Ties go to the lower index.
module ist_edf_stage #(
  parameter  int INPUTS = 16,
  localparam int GROUPS = (INPUTS + 3) / 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    load,
  input  logic [INPUTS-1:0]       in_valid,
  input  logic [INPUTS-1:0][4:0]  in_index,
  input  logic [INPUTS-1:0][47:0] in_deadline,
  output logic [GROUPS-1:0]       out_valid,
  output logic [GROUPS-1:0][4:0]  out_index,
  output logic [GROUPS-1:0][47:0] out_deadline
);

  localparam int PADDED = 4 * GROUPS;

  logic [PADDED-1:0]       valid;
  logic [PADDED-1:0][4:0]  index;
  logic [PADDED-1:0][47:0] deadline;

  // Missing candidates of the last group are never valid
  always_comb begin
    valid    = '0;
    index    = '0;
    deadline = '0;
    valid[INPUTS-1:0]    = in_valid;
    index[INPUTS-1:0]    = in_index;
    deadline[INPUTS-1:0] = in_deadline;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : group_select
    logic [3:0]       member_valid;
    logic [3:0][4:0]  member_index;
    logic [3:0][47:0] member_deadline;
    logic [3:0][3:0]  earlier;
    logic [3:0]       wins;
    logic [4:0]       winner_index;
    logic [47:0]      winner_deadline;

    assign member_valid    = valid[4*group +: 4];
    assign member_index    = index[4*group +: 4];
    assign member_deadline = deadline[4*group +: 4];

    // earlier[a][b]: candidate b is strictly earlier than candidate a (a < b)
    for (genvar a = 0; a < 4; a++) begin : first
      for (genvar b = 0; b < 4; b++) begin : second
        if (a < b) begin : pair
          logic [47:0] distance;
          assign distance      = member_deadline[b] - member_deadline[a];
          assign earlier[a][b] = distance[47];
        end else begin : none
          assign earlier[a][b] = 1'b0;
        end
      end
    end

    // A candidate wins when it beats every valid rival
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        wins[k] = member_valid[k];
        for (int j = 0; j < k; j++) begin
          wins[k] = wins[k] & (~member_valid[j] | earlier[j][k]);
        end
        for (int j = k + 1; j < 4; j++) begin
          wins[k] = wins[k] & (~member_valid[j] | ~earlier[k][j]);
        end
      end
    end

    always_comb begin
      winner_index    = '0;
      winner_deadline = '0;
      for (int k = 0; k < 4; k++) begin
        winner_index    = winner_index | ({5{wins[k]}} & member_index[k]);
        winner_deadline = winner_deadline | ({48{wins[k]}} & member_deadline[k]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        out_valid[group] <= 1'b0;
      end else if (load) begin
        out_valid[group] <= |wins;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        out_index[group]    <= winner_index;
        out_deadline[group] <= winner_deadline;
      end
    end
  end

endmodule
