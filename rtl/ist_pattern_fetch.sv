// Pattern fetch: eight 512 x 64 banks forming the 4096-word pattern space, a read pipeline into an 8-entry
// prefetch FIFO, and the sequencer that turns the FIFO words into shift and capture commands on the stream
// bus at one pulse every 1, 2 or 4 cycles. Reads run ahead of the sequencer by up to eight words, so the
// stream never waits on a bank, and pattern loads take the cycles in which their bank is not read.
module ist_pattern_fetch
  import ist_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        macro_rst_n,
  input  logic        test_enable,

  input  logic        load_valid,
  input  logic [11:0] load_address,
  input  logic [63:0] load_data,
  output logic        load_ready,

  input  logic        stream_start,
  input  logic [1:0]  stream_core,
  input  logic [11:0] stream_address,
  input  logic [11:0] stream_patterns,
  input  logic [9:0]  stream_length,
  input  logic [1:0]  stream_rate,
  input  logic [11:0] stream_interval,
  input  logic        stream_abort,
  output logic        stream_busy,
  output logic        stream_done,

  output stream_bus_t stream_bus,
  output logic [3:0]  unit_enable
);

  typedef enum logic [1:0] {
    IDLE,
    PREFILL,
    RUN,
    FLUSH
  } state_t;

  typedef enum logic [1:0] {
    WORD_NONE,
    WORD_MASK_LOW,
    WORD_MASK_HIGH,
    WORD_STIMULUS
  } word_t;

  // Stream settings, taken with the start pulse
  logic [1:0]  core;
  logic [11:0] start_address;
  logic [11:0] pattern_count;
  logic [8:0]  last_word;
  logic [1:0]  rate_mask;
  logic [11:0] interval;

  logic        fetch_on;
  logic        fetch_clk;
  logic        fifo_clk;
  logic        finish;
  logic        write_pending;

  state_t      state;
  logic        begin_stream;
  logic        feeding;
  logic [2:0]  flush_count;
  logic        aborted;

  // Producer
  word_t       next_word;
  logic [11:0] read_address;
  logic [11:0] patterns_left;
  logic [8:0]  word_index;
  logic [3:0]  reserved;
  logic        issue;

  // Read pipeline: request, macro access, capture, select
  logic [7:0]  read_request;
  logic [8:0]  read_row;
  logic [2:0]  access_bank;
  logic [1:0]  access_tag;
  logic        capture_valid;
  logic [2:0]  capture_bank;
  logic [1:0]  capture_tag;
  logic        select_valid;
  logic [2:0]  select_bank;
  logic [1:0]  select_tag;
  logic [63:0] bank_data [8];
  logic [63:0] pair_data [4];
  logic [63:0] selected;

  // Load path
  logic        load_accept;
  logic [7:0]  write_request;
  logic [8:0]  write_row;
  logic [63:0] write_data;
  logic [7:0]  bank_access;
  logic [8:0]  bank_row [8];

  // Prefetch FIFO: {mask word, high mask word, data}
  logic [65:0] fifo_word [8];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        fifo_empty;
  logic [65:0] head;
  logic        head_mask;
  logic        mask_pop;
  logic        stimulus_pop;
  logic        pop;

  // Sequencer
  logic [1:0]  phase;
  logic        slot;
  logic        shift_slot;
  logic        capture_slot;
  logic [9:0]  shift_index;
  logic [11:0] windows_left;
  logic        capture_next;
  logic        compact;
  logic        unload;
  logic        last_shift;
  logic [11:0] checkpoint_count;
  logic [11:0] checkpoint_count_next;
  logic        interval_hit;
  logic        stream_end;
  logic [31:0] slice_high;

  // Bus output register
  logic        bus_shift;
  logic        bus_capture;
  logic        bus_first;
  logic        bus_compact;
  logic        bus_unload;
  logic        bus_checkpoint;
  logic [31:0] bus_slice;
  logic        bus_mask_valid;
  logic        bus_mask_high;
  logic [63:0] bus_mask;

  always_ff @(posedge clk) begin
    if (stream_start) begin
      core          <= stream_core;
      start_address <= stream_address;
      pattern_count <= stream_patterns;
      last_word     <= stream_length[9:1] - 9'd1;
      rate_mask     <= {stream_rate[1], stream_rate[1] | stream_rate[0]};
      interval      <= stream_interval;
    end
  end

  // Root gate, kept open from the start pulse to the end of the flush and for each load. It is also open
  // in reset, so that every register behind it takes its reset value even without a reset edge. Its enable
  // takes the macro reset, because the gate clocks the bank requests.
  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      fetch_on <= 1'b1;
    end else begin
      fetch_on <= stream_start | stream_busy | load_valid | write_pending | stream_done;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_busy <= 1'b0;
    end else begin
      stream_busy <= stream_start | (stream_busy & ~finish);
    end
  end

  ist_clock_gate u_gate (
    .clk         (clk),
    .enable      (fetch_on | ~macro_rst_n),
    .test_enable (test_enable),
    .gated_clk   (fetch_clk)
  );

  // Stream state
  assign begin_stream = stream_busy & (state == IDLE);
  assign feeding      = (state == PREFILL) | (state == RUN);
  assign finish       = (state == FLUSH) & (flush_count == 3'd0);

  // The flush lets the last command reach the channel unit and its checkpoint reach the checker
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      flush_count <= 3'd0;
      aborted     <= 1'b0;
      stream_done <= 1'b0;
    end else begin
      stream_done <= finish & ~aborted;
      if (begin_stream) begin
        state   <= PREFILL;
        aborted <= 1'b0;
      end else if (feeding && stream_abort) begin
        state       <= FLUSH;
        flush_count <= 3'd4;
        aborted     <= 1'b1;
      end else if (stream_end) begin
        state       <= FLUSH;
        flush_count <= 3'd4;
      end else if (state == PREFILL && (reserved == 4'd8 || next_word == WORD_NONE)) begin
        state <= RUN;
      end else if (finish) begin
        state <= IDLE;
      end else if (state == FLUSH) begin
        flush_count <= flush_count - 3'd1;
      end
    end
  end

  // Channel unit of the core under test, clocked from the start to the end of the flush. All units
  // are clocked in reset for the same reason as the fetch.
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_enable <= 4'b1111;
    end else if (begin_stream || (state != IDLE && !finish)) begin
      unit_enable <= 4'b0001 << core;
    end else begin
      unit_enable <= 4'b0000;
    end
  end

  // Producer: M0, M1 and L/2 stimulus words per pattern, then the unload window's M0 and M1
  assign issue = (next_word != WORD_NONE) & (reserved != 4'd8);

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= WORD_NONE;
    end else if (begin_stream) begin
      next_word <= WORD_MASK_LOW;
    end else if (stream_abort) begin
      next_word <= WORD_NONE;
    end else if (issue) begin
      if (next_word == WORD_MASK_LOW) begin
        next_word <= WORD_MASK_HIGH;
      end else if (next_word == WORD_MASK_HIGH) begin
        next_word <= (patterns_left == 12'd0) ? WORD_NONE : WORD_STIMULUS;
      end else if (word_index == last_word) begin
        next_word <= WORD_MASK_LOW;
      end
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (begin_stream) begin
      read_address  <= start_address;
      patterns_left <= pattern_count;
      word_index    <= 9'd0;
    end else if (issue) begin
      read_address <= read_address + 12'd1;
      if (next_word == WORD_STIMULUS) begin
        word_index <= (word_index == last_word) ? 9'd0 : word_index + 9'd1;
      end
      if (next_word == WORD_STIMULUS && word_index == last_word) begin
        patterns_left <= patterns_left - 12'd1;
      end
    end
  end

  // FIFO entries plus reads in flight
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else if (begin_stream) begin
      reserved <= 4'd0;
    end else begin
      reserved <= reserved + {3'd0, issue} - {3'd0, pop};
    end
  end

  // Read request register. The registers whose outputs reach a bank pin take the macro reset.
  always_ff @(posedge fetch_clk) begin
    if (!macro_rst_n) begin
      read_request <= 8'h00;
    end else begin
      read_request <= issue ? 8'h01 << read_address[11:9] : 8'h00;
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      select_valid  <= 1'b0;
    end else begin
      capture_valid <= |read_request;
      select_valid  <= capture_valid;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (issue) begin
      read_row    <= read_address[8:0];
      access_bank <= read_address[11:9];
      access_tag  <= {next_word != WORD_STIMULUS, next_word == WORD_MASK_HIGH};
    end
    capture_bank <= access_bank;
    capture_tag  <= access_tag;
    select_bank  <= capture_bank;
    select_tag   <= capture_tag;
  end

  // Loads wait while the producer reads their bank
  assign load_ready  = fetch_on & ~(issue & (read_address[11:9] == load_address[11:9]));
  assign load_accept = load_valid & load_ready;

  always_ff @(posedge fetch_clk) begin
    if (!macro_rst_n) begin
      write_request <= 8'h00;
    end else begin
      write_request <= load_accept ? 8'h01 << load_address[11:9] : 8'h00;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (load_accept) begin
      write_row  <= load_address[8:0];
      write_data <= load_data;
    end
  end

  assign write_pending = |write_request;

  // Banks
  assign bank_access = read_request | write_request;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_row[b] = write_request[b] ? write_row : read_row;
    end
  end

  ist_sram_512x64 u_bank0 (
    .clk         (clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (bank_access[0]),
    .write       (write_request[0]),
    .address     (bank_row[0]),
    .write_data  (write_data),
    .read_data   (bank_data[0])
  );

  ist_sram_512x64 u_bank1 (
    .clk         (clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (bank_access[1]),
    .write       (write_request[1]),
    .address     (bank_row[1]),
    .write_data  (write_data),
    .read_data   (bank_data[1])
  );

  ist_sram_512x64 u_bank2 (
    .clk         (clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (bank_access[2]),
    .write       (write_request[2]),
    .address     (bank_row[2]),
    .write_data  (write_data),
    .read_data   (bank_data[2])
  );

  ist_sram_512x64 u_bank3 (
    .clk         (clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (bank_access[3]),
    .write       (write_request[3]),
    .address     (bank_row[3]),
    .write_data  (write_data),
    .read_data   (bank_data[3])
  );

  ist_sram_512x64 u_bank4 (
    .clk         (clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (bank_access[4]),
    .write       (write_request[4]),
    .address     (bank_row[4]),
    .write_data  (write_data),
    .read_data   (bank_data[4])
  );

  ist_sram_512x64 u_bank5 (
    .clk         (clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (bank_access[5]),
    .write       (write_request[5]),
    .address     (bank_row[5]),
    .write_data  (write_data),
    .read_data   (bank_data[5])
  );

  ist_sram_512x64 u_bank6 (
    .clk         (clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (bank_access[6]),
    .write       (write_request[6]),
    .address     (bank_row[6]),
    .write_data  (write_data),
    .read_data   (bank_data[6])
  );

  ist_sram_512x64 u_bank7 (
    .clk         (clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (bank_access[7]),
    .write       (write_request[7]),
    .address     (bank_row[7]),
    .write_data  (write_data),
    .read_data   (bank_data[7])
  );

  // Pair select, then spine select
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_data[p] = select_bank[0] ? bank_data[2*p+1] : bank_data[2*p];
    end
  end

  assign selected = pair_data[select_bank[2:1]];

  // Prefetch FIFO, its storage behind a gate of its own that opens only for a word from the banks
  ist_clock_gate u_fifo_gate (
    .clk         (fetch_clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (select_valid) begin
      fifo_word[write_pointer[2:0]] <= {select_tag, selected};
    end
  end

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else if (begin_stream) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {3'd0, select_valid};
      read_pointer  <= read_pointer + {3'd0, pop};
    end
  end

  assign fifo_empty = (write_pointer == read_pointer);
  assign head       = fifo_word[read_pointer[2:0]];
  assign head_mask  = head[65];

  // Mask words go out as soon as they reach the head, stimulus words with the even shifts
  assign mask_pop     = feeding & ~fifo_empty & head_mask;
  assign stimulus_pop = shift_slot & ~shift_index[0] & ~unload;
  assign pop          = mask_pop | stimulus_pop;

  // Pulse slots every 1, 2 or 4 cycles
  assign slot         = (state == RUN) & ((phase & rate_mask) == 2'b00);
  assign shift_slot   = slot & ~capture_next;
  assign capture_slot = slot & capture_next;

  assign unload                = (windows_left == 12'd0);
  assign last_shift            = (shift_index == {last_word, 1'b1});
  assign checkpoint_count_next = checkpoint_count + 12'd1;
  assign interval_hit          = (checkpoint_count_next == interval);
  assign stream_end            = shift_slot & last_shift & unload;

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (state == RUN) begin
      phase <= phase + 2'd1;
    end else begin
      phase <= 2'd0;
    end
  end

  // Window and shift position
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_index      <= 10'd0;
      windows_left     <= 12'd0;
      capture_next     <= 1'b0;
      compact          <= 1'b0;
      checkpoint_count <= 12'd0;
    end else if (begin_stream) begin
      shift_index      <= 10'd0;
      windows_left     <= pattern_count;
      capture_next     <= 1'b0;
      compact          <= 1'b0;
      checkpoint_count <= 12'd0;
    end else if (capture_slot) begin
      capture_next <= 1'b0;
      compact      <= 1'b1;
      windows_left <= windows_left - 12'd1;
    end else if (shift_slot && last_shift) begin
      shift_index  <= 10'd0;
      capture_next <= 1'b1;
      if (compact) begin
        checkpoint_count <= interval_hit ? 12'd0 : checkpoint_count_next;
      end
    end else if (shift_slot) begin
      shift_index <= shift_index + 10'd1;
    end
  end

  // Upper half of the current stimulus word, for the odd shift
  always_ff @(posedge fetch_clk) begin
    if (stimulus_pop) begin
      slice_high <= head[63:32];
    end
  end

  // Stream bus output register
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_shift      <= 1'b0;
      bus_capture    <= 1'b0;
      bus_first      <= 1'b0;
      bus_compact    <= 1'b0;
      bus_unload     <= 1'b0;
      bus_checkpoint <= 1'b0;
      bus_mask_valid <= 1'b0;
      bus_mask_high  <= 1'b0;
    end else begin
      bus_shift      <= shift_slot;
      bus_capture    <= capture_slot;
      bus_first      <= (shift_index == 10'd0);
      bus_compact    <= compact;
      bus_unload     <= unload;
      bus_checkpoint <= compact & last_shift & (unload | interval_hit);
      bus_mask_valid <= mask_pop;
      bus_mask_high  <= head[64];
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (shift_slot) begin
      bus_slice <= shift_index[0] ? slice_high : head[31:0];
    end
    if (mask_pop) begin
      bus_mask <= head[63:0];
    end
  end

  assign stream_bus.shift      = bus_shift;
  assign stream_bus.capture    = bus_capture;
  assign stream_bus.first      = bus_first;
  assign stream_bus.compact    = bus_compact;
  assign stream_bus.unload     = bus_unload;
  assign stream_bus.checkpoint = bus_checkpoint;
  assign stream_bus.slice      = bus_slice;
  assign stream_bus.mask_valid = bus_mask_valid;
  assign stream_bus.mask_high  = bus_mask_high;
  assign stream_bus.mask       = bus_mask;

  // At most one bank read per cycle
  assert property (@(posedge fetch_clk) disable iff (!rst_n) $onehot0(read_request));

  // No bank access while idle, unless a load is being written
  assert property (@(posedge fetch_clk) disable iff (!rst_n) bank_access != 8'h00 |-> state != IDLE || write_pending);

  // A load never meets a read of its bank
  assert property (@(posedge fetch_clk) disable iff (!rst_n) (read_request & write_request) == 8'h00);

  // The stream never waits: each even shift finds its stimulus word at the head
  assert property (@(posedge fetch_clk) disable iff (!rst_n) stimulus_pop |-> !fifo_empty && !head_mask);

  // All words of the set are out before the unload window starts. With N = 0 that window is window 0, whose
  // unused masks can still be on their way.
  assert property (@(posedge fetch_clk) disable iff (!rst_n)
    shift_slot && unload && shift_index == 10'd0 && pattern_count != 12'd0 |-> reserved == 4'd0);

endmodule
