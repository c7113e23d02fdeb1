// Eight-entry asynchronous FIFO with Gray pointers and gated storage. The write pointer reaches the
// read side through three flops, one more than the reader's view of the partner's reset flag, so a
// pointer that jumps in a reset of the write side is never used before that reset has been seen.
// Each side holds its own pointers at zero while its clear input is high.
module ist_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_clear,
  input  logic        write_gate,
  input  logic        test_enable,
  input  logic        write_push,
  input  logic [64:0] write_data,
  output logic [3:0]  write_level,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_clear,
  input  logic        read_open,
  output logic        read_valid,
  output logic [64:0] read_data,
  input  logic        read_pop
);

  logic        storage_clk;
  logic [64:0] storage [8];

  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_seen;
  logic [3:0]  read_binary_seen;

  logic [3:0]  read_binary;
  logic [3:0]  read_binary_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_synced;
  logic [3:0]  write_gray_seen;

  // Storage
  ist_clock_gate u_storage_gate (
    .clk         (write_clk),
    .enable      (write_gate),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (write_push) begin
      storage[write_binary[2:0]] <= write_data;
    end
  end

  // Write pointer
  assign write_binary_next = write_clear ? 4'd0 : write_binary + {3'd0, write_push};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  ist_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign read_binary_seen = {read_gray_seen[3],
                             ^read_gray_seen[3:2],
                             ^read_gray_seen[3:1],
                             ^read_gray_seen[3:0]};
  assign write_level      = write_binary - read_binary_seen;

  // Read pointer
  assign read_binary_next = read_clear ? 4'd0 : read_binary + {3'd0, read_pop};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  ist_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_gray_seen <= '0;
    end else begin
      write_gray_seen <= write_gray_synced;
    end
  end

  assign read_valid = read_open & (read_gray != write_gray_seen);
  assign read_data  = storage[read_binary[2:0]];

endmodule
