// Command unit: takes request packets from the packet port, carries out their writes and reads, and
// builds one reply per request. Requests are handled one at a time, and the reply header goes out only
// after the last request word has been taken and its writes have been accepted. Events from the queue
// are sent between packets, ahead of a waiting reply. The unit runs on its own root gate, opened one
// cycle ahead when a request word, an event or unfinished work is present.
module ist_command
  import ist_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        macro_rst_n,
  input  logic        test_enable,

  // Packet port
  input  logic        in_valid,
  input  logic [63:0] in_data,
  input  logic        in_last,
  output logic        in_ready,
  input  logic        fabric_reset_seen,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_last,
  input  logic        out_ready,

  // Scheduler configuration
  output logic        sched_enable,
  output logic        timebase_write,
  output logic [47:0] timebase_value,
  output logic [15:0] quiesce_timeout,
  output logic [15:0] release_timeout,
  output logic [31:0] retry_delay,

  // Descriptor access
  output logic        desc_write,
  output logic [4:0]  desc_index,
  output logic [63:0] desc_word0,
  output logic [63:0] desc_word1,
  output logic [63:0] desc_word2,
  input  logic        desc_write_busy,
  output logic        desc_read,
  input  logic        desc_read_valid,
  input  logic [63:0] desc_read_word0,
  input  logic [63:0] desc_read_word1,
  input  logic [63:0] desc_read_word2,
  input  logic [63:0] desc_read_word3,

  // Header table writes
  output logic        header_write_valid,
  output logic [7:0]  header_write_address,
  output logic [63:0] header_write_data,
  input  logic        header_write_ready,

  // Scheduler status
  input  logic        status_running,
  input  logic [1:0]  status_core,
  input  logic [4:0]  status_descriptor,
  input  logic [3:0]  status_blocked,
  input  logic [47:0] timebase,
  input  logic [31:0] last_result,

  // Scheduler events
  input  logic        event_valid,
  input  logic [3:0]  event_code,
  input  logic [4:0]  event_descriptor,
  input  logic [7:0]  event_set,
  input  logic [7:0]  event_failures,
  input  logic [1:0]  event_core,
  input  logic [47:0] event_time,

  // Pattern loads
  output logic        load_valid,
  output logic [11:0] load_address,
  output logic [63:0] load_data,
  input  logic        load_ready,

  // Checker
  output logic        signature_write_valid,
  output logic [7:0]  signature_write_address,
  output logic [63:0] signature_write_data,
  input  logic        signature_write_ready,
  output logic        log_read_valid,
  output logic [7:0]  log_read_address,
  input  logic        log_read_ready,
  input  logic        log_data_valid,
  input  logic [63:0] log_data,
  output logic        log_clear,
  input  logic [8:0]  log_count,
  input  logic        log_overflow
);

  // Request types
  localparam logic [3:0] REG_WRITE       = 4'd1;
  localparam logic [3:0] REG_READ        = 4'd2;
  localparam logic [3:0] DESC_WRITE      = 4'd3;
  localparam logic [3:0] DESC_READ       = 4'd4;
  localparam logic [3:0] HEADER_WRITE    = 4'd5;
  localparam logic [3:0] SIGNATURE_WRITE = 4'd6;
  localparam logic [3:0] PATTERN_LOAD    = 4'd7;
  localparam logic [3:0] LOG_READ        = 4'd8;

  // Reply types and status
  localparam logic [3:0] REPLY_ACK   = 4'ha;
  localparam logic [3:0] REPLY_DATA  = 4'hb;
  localparam logic [3:0] REPLY_EVENT = 4'he;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_RANGE   = 2'd1;
  localparam logic [1:0] STATUS_FRAMING = 2'd2;
  localparam logic [1:0] STATUS_TYPE    = 2'd3;

  // Register indices
  localparam logic [3:0] REG_ID              = 4'd0;
  localparam logic [3:0] REG_CONTROL         = 4'd1;
  localparam logic [3:0] REG_STATUS          = 4'd2;
  localparam logic [3:0] REG_TIMEBASE        = 4'd3;
  localparam logic [3:0] REG_QUIESCE_TIMEOUT = 4'd4;
  localparam logic [3:0] REG_RELEASE_TIMEOUT = 4'd5;
  localparam logic [3:0] REG_RETRY_DELAY     = 4'd6;
  localparam logic [3:0] REG_LAST_RESULT     = 4'd7;

  localparam logic [63:0] ID_VALUE = {32'd0, 16'h1570, 8'd3, 8'(IST_DESCRIPTORS)};

  // Scheduler event codes
  localparam logic [3:0] EVENT_PASS = 4'd1;
  localparam logic [3:0] EVENT_FAIL = 4'd2;
  localparam logic [3:0] EVENT_WAKE_ABORT = 4'd3;
  localparam logic [3:0] EVENT_QUIESCE_TIMEOUT = 4'd4;

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    WRITE,
    DISCARD,
    DRAIN,
    ACK,
    DESC_WAIT,
    DATA_HEADER,
    REG_SEND,
    DESC_SEND,
    LOG_ISSUE,
    LOG_WAIT,
    LOG_SEND
  } state_t;

  // Root gate
  logic active;
  logic gated_clk;
  logic busy;

  // Request
  state_t      state;
  state_t      state_next;
  logic [3:0]  request_type;
  logic [7:0]  request_tag;
  logic [11:0] request_length;
  logic [31:0] request_address;
  logic        request_last;
  logic [1:0]  status;
  logic [1:0]  status_decoded;
  logic [11:0] remaining;
  logic [11:0] index;
  logic [11:0] write_address;
  logic        abandon;
  logic        dropping;

  // Decode
  logic        type_known;
  logic        type_read;
  logic [12:0] range_end;
  logic        range_ok;
  logic        pop;
  logic        write_ready;
  logic        writes_pending;

  // Word registers, shared by descriptor and log data, write data and the timebase value
  logic [17:0] word0;
  logic [63:0] word1;
  logic [47:0] word2;
  logic [47:0] word3;

  // Reply output
  logic        output_free;
  logic        reply_locked;
  logic        reply_go;
  logic        event_start;
  logic        event_finish;
  logic        event_sending;
  logic        send_word;
  logic [63:0] send_data;
  logic        send_last;
  logic [63:0] register_value;
  logic [11:0] reply_length;
  logic        log_direct;

  // Registers
  logic        lost_clear;
  logic [15:0] lost;
  logic        outcome_clear;
  logic [7:0]  outcome_set;
  logic [7:0]  outcome;
  logic [3:0]  abandon_set;
  logic [3:0]  abandoned;

  // Event queue head
  logic        head_valid;
  logic [3:0]  head_code;
  logic [4:0]  head_descriptor;
  logic [7:0]  head_set;
  logic [7:0]  head_failures;
  logic [1:0]  head_core;
  logic [47:0] head_time;

  ist_event_queue u_events (
    .clk               (clk),
    .rst_n             (rst_n),
    .event_valid       (event_valid),
    .event_code        (event_code),
    .event_descriptor  (event_descriptor),
    .event_set         (event_set),
    .event_failures    (event_failures),
    .event_core        (event_core),
    .event_time        (event_time),
    .fabric_reset_seen (fabric_reset_seen),
    .timebase          (timebase),
    .head_valid        (head_valid),
    .head_code         (head_code),
    .head_descriptor   (head_descriptor),
    .head_set          (head_set),
    .head_failures     (head_failures),
    .head_core         (head_core),
    .head_time         (head_time),
    .pop               (event_finish),
    .lost_clear        (lost_clear),
    .lost              (lost)
  );

  // Root gate. Pulses and requests to other units are only raised in states that keep the clock on
  // for the next cycle. The gate clocks the registers that drive macro enables, so its enable takes the
  // macro reset, and the gate stays open while that reset clears them.
  assign busy = (state != IDLE) | out_valid | writes_pending;

  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      active <= 1'b0;
    end else begin
      active <= busy | in_valid | head_valid;
    end
  end

  ist_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | ~macro_rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Header checks
  assign type_known      = request_type >= REG_WRITE && request_type <= LOG_READ;
  assign type_read       = request_type == REG_READ || request_type == DESC_READ || request_type == LOG_READ;
  assign range_end       = {1'b0, request_address[11:0]} + {1'b0, request_length};

  always_comb begin
    case (request_type)
      REG_WRITE, REG_READ: begin
        range_ok = request_address[31:4] == '0 && range_end <= 13'd16;
      end
      DESC_WRITE: begin
        range_ok = request_address < IST_DESCRIPTORS && request_length == 12'd3;
      end
      DESC_READ: begin
        range_ok = request_address < IST_DESCRIPTORS && request_length == 12'd4;
      end
      PATTERN_LOAD: begin
        range_ok = request_address[31:12] == '0 && range_end <= 13'd4096;
      end
      default: begin
        range_ok = request_address[31:8] == '0 && range_end <= 13'd256;
      end
    endcase
  end

  // A read is one word with last set and a write has payload, so anything else is a framing error
  always_comb begin
    if (!type_known) begin
      status_decoded = STATUS_TYPE;
    end else if (!range_ok || request_length == '0) begin
      status_decoded = STATUS_RANGE;
    end else if (type_read != request_last) begin
      status_decoded = STATUS_FRAMING;
    end else begin
      status_decoded = STATUS_OK;
    end
  end

  // Ingress
  always_comb begin
    case (request_type)
      HEADER_WRITE:    write_ready = ~header_write_valid | header_write_ready;
      SIGNATURE_WRITE: write_ready = ~signature_write_valid | signature_write_ready;
      PATTERN_LOAD:    write_ready = ~load_valid | load_ready;
      default:         write_ready = 1'b1;
    endcase
  end

  // A descriptor write is done once it has landed in the table, and a timebase write once it has loaded
  assign writes_pending = header_write_valid | signature_write_valid | load_valid | desc_write | desc_write_busy
                        | timebase_write;
  assign in_ready       = active & (state == IDLE || state == DISCARD || (state == WRITE && write_ready));
  assign pop            = in_valid & in_ready;

  // Egress arbitration: an event starts only between packets and goes ahead of a waiting reply.
  // The port holds out_ready low in the cycle of a fabric reset notice, so no event is popped then.
  assign output_free  = ~out_valid | out_ready;
  assign reply_locked = state == REG_SEND || state == DESC_SEND || state == LOG_ISSUE
                     || state == LOG_WAIT || state == LOG_SEND;
  assign event_start  = output_free & head_valid & ~event_sending & ~reply_locked;
  assign event_finish = active & output_free & event_sending;
  assign reply_go     = output_free & ~head_valid & ~event_sending;
  assign log_direct   = log_data_valid & output_free;
  assign dropping     = abandon | fabric_reset_seen;

  // Next request state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pop) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (!writes_pending) begin
          if (request_last) begin
            state_next = !type_read ? DRAIN
                       : request_type == DESC_READ && status_decoded != STATUS_RANGE ? DESC_WAIT
                       : DATA_HEADER;
          end else begin
            state_next = status_decoded == STATUS_OK ? WRITE : DISCARD;
          end
        end
      end
      WRITE: begin
        if (pop) begin
          if (in_last) begin
            state_next = DRAIN;
          end else if (remaining == 12'd1) begin
            state_next = DISCARD;
          end
        end
      end
      DISCARD: begin
        if (pop && in_last) begin
          state_next = !type_read ? DRAIN
                     : request_type == DESC_READ && status != STATUS_RANGE ? DESC_WAIT
                     : DATA_HEADER;
        end
      end
      DRAIN: begin
        if (!writes_pending) begin
          state_next = ACK;
        end
      end
      ACK: begin
        if (reply_go) begin
          state_next = IDLE;
        end
      end
      DESC_WAIT: begin
        if (desc_read_valid) begin
          state_next = dropping ? IDLE : DATA_HEADER;
        end
      end
      DATA_HEADER: begin
        if (reply_go) begin
          if (status == STATUS_RANGE) begin
            state_next = IDLE;
          end else if (request_type == REG_READ) begin
            state_next = REG_SEND;
          end else if (request_type == DESC_READ) begin
            state_next = DESC_SEND;
          end else begin
            state_next = LOG_ISSUE;
          end
        end
      end
      REG_SEND, DESC_SEND, LOG_SEND: begin
        if (output_free && remaining == 12'd1) begin
          state_next = IDLE;
        end else if (output_free && state == LOG_SEND) begin
          state_next = LOG_ISSUE;
        end
      end
      LOG_ISSUE: begin
        if (log_read_ready) begin
          state_next = LOG_WAIT;
        end
      end
      LOG_WAIT: begin
        if (log_data_valid) begin
          if (dropping || (log_direct && remaining == 12'd1)) begin
            state_next = IDLE;
          end else begin
            state_next = log_direct ? LOG_ISSUE : LOG_SEND;
          end
        end
      end
    endcase

    // A fabric reset drops the request, except where a response is still due from another unit
    if (fabric_reset_seen && state != DESC_WAIT && state != LOG_ISSUE && state != LOG_WAIT) begin
      state_next = IDLE;
    end
  end

  // Request tracking
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      request_type    <= '0;
      request_tag     <= '0;
      request_length  <= '0;
      request_address <= '0;
      request_last    <= 1'b0;
      status          <= STATUS_OK;
      remaining       <= '0;
      abandon         <= 1'b0;
    end else begin
      state   <= state_next;
      abandon <= dropping & (state_next != IDLE);

      if (state == IDLE && pop) begin
        request_type    <= in_data[63:60];
        request_tag     <= in_data[59:52];
        request_length  <= in_data[51:40];
        request_address <= in_data[31:0];
        request_last    <= in_last;
      end

      if (state == DECODE) begin
        status    <= status_decoded;
        remaining <= request_length;
      end

      if (state == WRITE && pop) begin
        remaining <= remaining - 12'd1;
        if (in_last != (remaining == 12'd1)) begin
          status <= STATUS_FRAMING;
        end
      end

      if (send_word && state != ACK && state != DATA_HEADER) begin
        remaining <= remaining - 12'd1;
      end
    end
  end

  // The index addresses the log macros, and the requests below drive the enables of the header, signature
  // and log macros, so these take the macro reset, whose assertion waits for a clock edge
  always_ff @(posedge gated_clk) begin
    if (!macro_rst_n) begin
      index <= '0;
    end else if (state == DECODE) begin
      index <= request_address[11:0];
    end else if ((state == WRITE && pop) || (state == REG_SEND && output_free)
                 || (state == LOG_ISSUE && log_read_ready)) begin
      index <= index + 12'd1;
    end
  end

  // Writes to other units
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      desc_write <= 1'b0;
      desc_read  <= 1'b0;
    end else begin
      load_valid <= (state == WRITE && pop && request_type == PATTERN_LOAD) | (load_valid & ~load_ready);
      desc_write <= state == WRITE && pop && request_type == DESC_WRITE && remaining == 12'd1 && in_last;
      desc_read  <= state != DESC_WAIT && state_next == DESC_WAIT;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!macro_rst_n) begin
      header_write_valid    <= 1'b0;
      signature_write_valid <= 1'b0;
      log_read_valid        <= 1'b0;
    end else begin
      header_write_valid    <= (state == WRITE && pop && request_type == HEADER_WRITE)
                             | (header_write_valid & ~header_write_ready);
      signature_write_valid <= (state == WRITE && pop && request_type == SIGNATURE_WRITE)
                             | (signature_write_valid & ~signature_write_ready);
      log_read_valid        <= state_next == LOG_ISSUE && !(state == LOG_ISSUE && log_read_ready);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == WRITE && pop) begin
      write_address <= index;
    end
  end

  assign header_write_address    = write_address[7:0];
  assign signature_write_address = write_address[7:0];
  assign load_address            = write_address;
  assign header_write_data       = word1;
  assign signature_write_data    = word1;
  assign load_data               = word1;
  assign log_read_address        = index[7:0];

  // Word registers
  always_ff @(posedge gated_clk) begin
    if (state == WRITE && pop) begin
      if (request_type == DESC_WRITE && remaining == 12'd3) begin
        word0 <= in_data[17:0];
      end
      if (request_type != DESC_WRITE || remaining == 12'd2) begin
        word1 <= in_data;
      end
      if (request_type == DESC_WRITE && remaining == 12'd1) begin
        word2 <= in_data[47:0];
      end
    end
    if (state == DESC_WAIT && desc_read_valid) begin
      word0 <= desc_read_word0[17:0];
      word1 <= desc_read_word1;
      word2 <= desc_read_word2[47:0];
      word3 <= desc_read_word3[47:0];
    end
    if (state == LOG_WAIT && log_data_valid) begin
      word1 <= log_data;
    end
  end

  assign desc_index     = request_address[4:0];
  assign desc_word0     = {46'd0, word0};
  assign desc_word1     = word1;
  assign desc_word2     = {16'd0, word2};
  assign timebase_value = word1[47:0];

  // Configuration registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_enable    <= 1'b0;
      quiesce_timeout <= 16'd1024;
      release_timeout <= 16'd1024;
      retry_delay     <= 32'd16;
      timebase_write  <= 1'b0;
      log_clear       <= 1'b0;
      lost_clear      <= 1'b0;
      outcome_clear   <= 1'b0;
    end else begin
      timebase_write <= 1'b0;
      log_clear      <= 1'b0;
      lost_clear     <= 1'b0;
      outcome_clear  <= 1'b0;
      if (state == WRITE && pop && request_type == REG_WRITE) begin
        case (index[3:0])
          REG_CONTROL: begin
            sched_enable  <= in_data[0];
            log_clear     <= in_data[1];
            lost_clear    <= in_data[2];
            outcome_clear <= in_data[3];
          end
          REG_TIMEBASE: begin
            timebase_write <= 1'b1;
          end
          REG_QUIESCE_TIMEOUT: begin
            quiesce_timeout <= in_data[15:0];
          end
          REG_RELEASE_TIMEOUT: begin
            release_timeout <= in_data[15:0];
          end
          REG_RETRY_DELAY: begin
            retry_delay <= in_data[31:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Test outcome flags
  // They are set from the scheduler's event as it is raised, ahead of the queue, so that a full queue or a
  // stalled fabric never hides an outcome. A set in the cycle of the clear wins over the clear.
  always_comb begin
    outcome_set = '0;
    if (event_valid && event_code == EVENT_PASS) begin
      outcome_set[{1'b0, event_core}] = 1'b1;
    end
    if (event_valid && event_code == EVENT_FAIL) begin
      outcome_set[{1'b1, event_core}] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outcome <= '0;
    end else if (outcome_clear || outcome_set != '0) begin
      outcome <= (outcome & ~{8{outcome_clear}}) | outcome_set;
    end
  end

  // Abandoned tests
  // A wake abort or a quiesce timeout marks its core by the rules of the outcome flags, and the same clear acts.
  always_comb begin
    abandon_set = '0;
    if (event_valid && (event_code == EVENT_WAKE_ABORT || event_code == EVENT_QUIESCE_TIMEOUT)) begin
      abandon_set[event_core] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= '0;
    end else if (outcome_clear || abandon_set != '0) begin
      abandoned <= (abandoned & ~{4{outcome_clear}}) | abandon_set;
    end
  end

  // Register read
  always_comb begin
    case (index[3:0])
      REG_ID:              register_value = ID_VALUE;
      REG_CONTROL:         register_value = {63'd0, sched_enable};
      REG_STATUS:          register_value = {4'd0, abandoned, outcome, lost, 6'd0, log_overflow, log_count, 4'd0,
                                             status_blocked, status_descriptor, status_core, status_running};
      REG_TIMEBASE:        register_value = {16'd0, timebase};
      REG_QUIESCE_TIMEOUT: register_value = {48'd0, quiesce_timeout};
      REG_RELEASE_TIMEOUT: register_value = {48'd0, release_timeout};
      REG_RETRY_DELAY:     register_value = {32'd0, retry_delay};
      REG_LAST_RESULT:     register_value = {32'd0, last_result};
      default:             register_value = '0;
    endcase
  end

  // Reply words
  assign reply_length = status == STATUS_RANGE ? 12'd0 : request_length;

  always_comb begin
    send_word = 1'b0;
    send_data = register_value;
    send_last = remaining == 12'd1;
    case (state)
      ACK: begin
        send_word = reply_go;
        send_data = {REPLY_ACK, request_tag, 12'd0, 6'd0, status, request_address};
        send_last = 1'b1;
      end
      DATA_HEADER: begin
        send_word = reply_go;
        send_data = {REPLY_DATA, request_tag, reply_length, 6'd0, status, request_address};
        send_last = status == STATUS_RANGE;
      end
      REG_SEND: begin
        send_word = output_free;
      end
      DESC_SEND: begin
        send_word = output_free;
        case (remaining[1:0])
          2'd0:    send_data = {46'd0, word0};
          2'd3:    send_data = word1;
          2'd2:    send_data = {16'd0, word2};
          default: send_data = {16'd0, word3};
        endcase
      end
      LOG_WAIT: begin
        send_word = log_direct & ~dropping;
        send_data = log_data;
      end
      LOG_SEND: begin
        send_word = output_free;
        send_data = word1;
      end
      default: begin
      end
    endcase
  end

  // Output register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      out_last      <= 1'b0;
      event_sending <= 1'b0;
    end else if (fabric_reset_seen) begin
      out_valid     <= 1'b0;
      event_sending <= 1'b0;
    end else begin
      if (output_free) begin
        out_valid <= event_start | event_finish | send_word;
      end
      if (event_start) begin
        out_last      <= 1'b0;
        event_sending <= 1'b1;
      end else if (event_finish) begin
        out_last      <= 1'b1;
        event_sending <= 1'b0;
      end else if (send_word) begin
        out_last <= send_last;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (event_start) begin
      out_data <= {REPLY_EVENT, 8'd0, 12'd1, 4'd0, head_code, 3'd0, head_descriptor, head_set,
                   head_failures, 6'd0, head_core};
    end else if (event_finish) begin
      out_data <= {16'd0, head_time};
    end else if (send_word) begin
      out_data <= send_data;
    end
  end

endmodule
