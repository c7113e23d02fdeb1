// Compares each checkpoint MISR of the core under test with its golden signature and logs the mismatches.
// Checkpoint k of a test reads signature entry (base + k) mod 256, compares two cycles later and, on a
// mismatch, writes one 64-bit entry into the two log macros. The scheduler holds the test fields from
// check_start until the next test, and the checker runs on its root gate only while there is work.
module ist_checker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             macro_rst_n,
  input  logic             test_enable,

  // Test from the scheduler
  input  logic             check_start,
  input  logic [11:0]      check_patterns,
  input  logic [7:0]       check_signature_base,
  input  logic [4:0]       check_descriptor,
  input  logic [7:0]       check_set,
  input  logic [1:0]       check_core,
  input  logic [31:0]      timebase,
  output logic             check_busy,
  output logic [11:0]      check_failures,

  // Checkpoints from the channel units
  input  logic [3:0]       checkpoint_valid,
  input  logic [3:0]       checkpoint_last,
  input  logic [3:0][63:0] checkpoint_misr,

  // Signature writes
  input  logic             signature_write_valid,
  input  logic [7:0]       signature_write_address,
  input  logic [63:0]      signature_write_data,
  output logic             signature_write_ready,

  // Log read-back
  input  logic             log_read_valid,
  input  logic [7:0]       log_read_address,
  output logic             log_read_ready,
  output logic             log_data_valid,
  output logic [63:0]      log_data,
  input  logic             log_clear,
  output logic [8:0]       log_count,
  output logic             log_overflow
);

  logic        clock_on;
  logic        gated_clk;
  logic        start_seen;
  logic        clear_seen;
  logic        point_valid;
  logic        point_last;
  logic [63:0] point_misr;
  logic [11:0] point_index;
  logic        read_wait;
  logic        compare_now;
  logic        log_now;
  logic        mismatch;
  logic        read_return;
  logic [63:0] golden;
  logic        signature_access;
  logic [7:0]  signature_address;
  logic        log_write;
  logic        log_read;
  logic [7:0]  log_address;
  logic [31:0] log_entry_high;

  // Root gate. The gate and every register below whose output reaches a macro pin take the macro reset.
  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      clock_on <= 1'b0;
    end else begin
      clock_on <= check_start | log_clear | checkpoint_valid[check_core] | point_valid | read_wait
                | compare_now | log_now | read_return | signature_write_valid | log_read_valid;
    end
  end

  ist_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_on | ~macro_rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Pulses and checkpoint input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen <= 1'b0;
      clear_seen <= 1'b0;
      point_last <= 1'b0;
    end else begin
      start_seen <= check_start;
      clear_seen <= log_clear;
      if (checkpoint_valid[check_core]) begin
        point_last <= checkpoint_last[check_core];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= checkpoint_valid[check_core];
    end
  end

  always_ff @(posedge clk) begin
    if (checkpoint_valid[check_core]) begin
      point_misr <= checkpoint_misr[check_core];
    end
  end

  // Signature read, compare and log write
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait   <= 1'b0;
      compare_now <= 1'b0;
    end else begin
      read_wait   <= point_valid;
      compare_now <= read_wait;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!macro_rst_n) begin
      log_now  <= 1'b0;
      mismatch <= 1'b0;
    end else begin
      log_now <= compare_now;
      if (compare_now) begin
        mismatch <= golden != point_misr;
      end
    end
  end

  // Test progress. A set with N = 0 sends no checkpoint and leaves the checker idle.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_busy     <= 1'b0;
      check_failures <= '0;
    end else if (start_seen) begin
      check_busy     <= check_patterns != 12'd0;
      check_failures <= '0;
    end else if (log_now) begin
      if (mismatch && check_failures != 12'hfff) begin
        check_failures <= check_failures + 12'd1;
      end
      if (point_last) begin
        check_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!macro_rst_n) begin
      point_index <= '0;
    end else if (start_seen) begin
      point_index <= '0;
    end else if (log_now) begin
      point_index <= point_index + 12'd1;
    end
  end

  // Log fill
  always_ff @(posedge gated_clk) begin
    if (!macro_rst_n) begin
      log_count <= '0;
    end else if (clear_seen) begin
      log_count <= '0;
    end else if (log_now && mismatch && !log_count[8]) begin
      log_count <= log_count + 9'd1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_overflow <= 1'b0;
    end else if (clear_seen) begin
      log_overflow <= 1'b0;
    end else if (log_now && mismatch && log_count[8]) begin
      log_overflow <= 1'b1;
    end
  end

  // Log read-back
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_return    <= 1'b0;
      log_data_valid <= 1'b0;
    end else begin
      read_return    <= log_read;
      log_data_valid <= read_return;
    end
  end

  // Golden signatures
  assign signature_write_ready = clock_on & ~point_valid;
  assign signature_access      = point_valid | (signature_write_valid & signature_write_ready);
  assign signature_address     = point_valid ? check_signature_base + point_index[7:0] : signature_write_address;

  ist_sram_256x64 u_signature (
    .clk         (gated_clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (signature_access),
    .write       (~point_valid),
    .address     (signature_address),
    .write_data  (signature_write_data),
    .read_data   (golden)
  );

  // Failure log
  assign log_write      = log_now & mismatch & ~log_count[8];
  assign log_read_ready = clock_on & ~log_write;
  assign log_read       = log_read_valid & log_read_ready;
  assign log_address    = log_write ? log_count[7:0] : log_read_address;
  assign log_entry_high = {check_set, check_descriptor, check_core, point_index, 5'd0};

  ist_sram_256x32 u_log_low (
    .clk         (gated_clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (log_write | log_read),
    .write       (log_write),
    .address     (log_address),
    .write_data  (timebase),
    .read_data   (log_data[31:0])
  );

  ist_sram_256x32 u_log_high (
    .clk         (gated_clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (log_write | log_read),
    .write       (log_write),
    .address     (log_address),
    .write_data  (log_entry_high),
    .read_data   (log_data[63:32])
  );

  // Checkpoints are far enough apart that the compare pipeline is empty when one arrives
  assert property (@(posedge clk) disable iff (!rst_n) point_valid |-> !(read_wait | compare_now | log_now));

endmodule
