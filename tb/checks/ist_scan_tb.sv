// Scan shift of every chain of a netlist in test mode, with the resets held inactive
module ist_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import ist_scan_layout_pkg::*;

  localparam realtime SHIFT_PERIOD = 40.0;
  localparam int      CELL_SAMPLES = 32;
  localparam int      EDGES = 2 * MAX_LENGTH + CELL_SAMPLES;

  logic        clk_core = 1'b0;
  logic        clk_fabric = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_fabric_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_enable = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs stay unconnected, because shifting must not depend on them
  ist_top dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .test_mode    (test_mode),
    .scan_enable  (scan_enable),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  ist_scan_cells u_cells ();

  bit stimulus [CHAINS][EDGES + 1];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  int cell_wrong [CHAINS][MAX_LENGTH];
  bit cell_seen [CHAINS][MAX_LENGTH][CELL_SAMPLES];
  int sample_edge [CELL_SAMPLES];
  int samples = 0;

  // The position whose bit a cell holds in every sample, or -1
  function automatic int held_position(int chain, int slot);
    for (int position = 0; position < LENGTH[chain]; position++) begin
      bit all = 1;
      for (int s = 0; s < samples && all; s++) begin
        if (cell_seen[chain][slot][s] != stimulus[chain][sample_edge[s] - position]) all = 0;
      end
      if (all) return position;
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int misplaced;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      wrong[c] = 0;
      first_wrong[c] = -1;
      for (int t = 1; t <= EDGES; t++) stimulus[c][t] = 1'($urandom());
      for (int j = 0; j < MAX_LENGTH; j++) cell_wrong[c][j] = 0;
    end

    // Settle the clears and clock gates before the first edge
    #100.0;
    ist_scan_pkg::shifting = 1;

    for (int t = 1; t <= EDGES; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[SCAN_IN_BIT[c]] = stimulus[c][t];
      #(SHIFT_PERIOD / 2.0);
      clk_core = 1'b1;
      clk_fabric = 1'b1;
      #(SHIFT_PERIOD / 2.0);
      clk_core = 1'b0;
      clk_fabric = 1'b0;

      // After edge t, the last cell holds the bit driven before edge t - L + 1
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= LENGTH[c]) begin
          compared[c]++;
          if (scan_out[SCAN_OUT_BIT[c]] !== stimulus[c][t - LENGTH[c] + 1]) begin
            wrong[c]++;
            if (first_wrong[c] < 0) first_wrong[c] = t;
          end
        end
      end

      // Cell j holds the bit driven before edge t - j
      if (t >= MAX_LENGTH && samples < CELL_SAMPLES) begin
        u_cells.sample();
        sample_edge[samples] = t;
        for (int c = 0; c < CHAINS; c++) begin
          for (int j = 0; j < LENGTH[c]; j++) begin
            cell_seen[c][j][samples] = u_cells.values[c][j] === 1'b1;
            if (u_cells.values[c][j] !== stimulus[c][t - j]) cell_wrong[c][j]++;
          end
        end
        samples++;
      end
    end
    ist_scan_pkg::shifting = 0;

    for (int c = 0; c < CHAINS; c++) begin
      misplaced = 0;
      for (int j = 0; j < LENGTH[c]; j++) if (cell_wrong[c][j] > 0) misplaced++;
      $display("SCAN CHAIN %0d length %0d compared %0d wrong %0d first %0d cells %0d", c, LENGTH[c], compared[c],
               wrong[c], first_wrong[c], misplaced);
      for (int j = 0, shown = 0; j < LENGTH[c] && shown < 20; j++) begin
        if (cell_wrong[c][j] > 0) begin
          $display("SCAN CELL %0d %0d holds %0d", c, j, held_position(c, j));
          shown++;
        end
      end
    end
    $display("SCAN CLEARED %0d %s", ist_scan_pkg::cleared, ist_scan_pkg::first_cleared);
    $display("SCAN DONE edges %0d seed %0d", EDGES, seed);
    $finish;
  end

endmodule
