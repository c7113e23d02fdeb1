// Test scheduler: keeps the timebase and the descriptor table, picks the pending descriptor with the
// earliest deadline and runs its test from the header read through quiesce, streaming and release.
// Descriptor times are absolute and compared with the timebase only after a change, so nothing counts
// in idle. A shared adder pipeline moves releases and deadlines after misses, test ends and retries.
module ist_scheduler
  import ist_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        macro_rst_n,
  input  logic        test_enable,
  input  logic        timebase_tick,

  // Configuration from the command unit
  input  logic        sched_enable,
  input  logic        timebase_write,
  input  logic [47:0] timebase_value,
  input  logic [15:0] quiesce_timeout,
  input  logic [15:0] release_timeout,
  input  logic [31:0] retry_delay,

  // Descriptor access
  input  logic        desc_write,
  input  logic [4:0]  desc_index,
  input  logic [63:0] desc_word0,
  input  logic [63:0] desc_word1,
  input  logic [63:0] desc_word2,
  output logic        desc_write_busy,
  input  logic        desc_read,
  output logic        desc_read_valid,
  output logic [63:0] desc_read_word0,
  output logic [63:0] desc_read_word1,
  output logic [63:0] desc_read_word2,
  output logic [63:0] desc_read_word3,

  // Header writes
  input  logic        header_write_valid,
  input  logic [7:0]  header_write_address,
  input  logic [63:0] header_write_data,
  output logic        header_write_ready,

  // Status
  output logic        status_running,
  output logic [1:0]  status_core,
  output logic [4:0]  status_descriptor,
  output logic [3:0]  status_blocked,
  output logic [47:0] timebase,
  output logic [31:0] last_result,

  // Events
  output logic        event_valid,
  output logic [3:0]  event_code,
  output logic [4:0]  event_descriptor,
  output logic [7:0]  event_set,
  output logic [7:0]  event_failures,
  output logic [1:0]  event_core,
  output logic [47:0] event_time,

  // Stream control to the fetch unit
  output logic        stream_start,
  output logic [1:0]  stream_core,
  output logic [11:0] stream_address,
  output logic [11:0] stream_patterns,
  output logic [9:0]  stream_length,
  output logic [1:0]  stream_rate,
  output logic [11:0] stream_interval,
  output logic        stream_abort,
  input  logic        stream_done,
  input  logic        stream_busy,

  // Checker control
  output logic        check_start,
  output logic [7:0]  check_signature_base,
  output logic [4:0]  check_descriptor,
  output logic [7:0]  check_set,
  output logic [1:0]  check_core,
  input  logic        check_busy,
  input  logic [11:0] check_failures,

  // Core handshake through the wrapper controls
  output logic [3:0]  quiesce_request,
  output logic [3:0]  quiesce_expire,
  input  logic [3:0]  requested,
  input  logic [3:0]  expired,
  input  logic [3:0]  isolated,
  input  logic [3:0]  acknowledge,
  input  logic [3:0]  released,
  input  logic [3:0]  wake
);

  localparam int COUNT = IST_DESCRIPTORS;

  typedef enum logic [3:0] {
    SEQ_IDLE,
    SEQ_HEADER_READ,
    SEQ_HEADER_WAIT,
    SEQ_CONFIG,
    SEQ_QUIESCE,
    SEQ_STREAM,
    SEQ_DRAIN,
    SEQ_ABORT,
    SEQ_RELEASE,
    SEQ_FINISH
  } seq_state_t;

  typedef enum logic [2:0] {
    UPDATE_IDLE,
    UPDATE_LOAD,
    UPDATE_FIRST,
    UPDATE_SECOND,
    UPDATE_STORE
  } update_state_t;

  typedef enum logic [1:0] {
    JOB_ADVANCE,
    JOB_MISS,
    JOB_RETRY
  } job_t;

  localparam logic [3:0] EVENT_PASS            = 4'd1;
  localparam logic [3:0] EVENT_FAIL            = 4'd2;
  localparam logic [3:0] EVENT_WAKE_ABORT      = 4'd3;
  localparam logic [3:0] EVENT_QUIESCE_TIMEOUT = 4'd4;
  localparam logic [3:0] EVENT_DEADLINE_MISS   = 4'd5;
  localparam logic [3:0] EVENT_RELEASE_TIMEOUT = 4'd6;

  // Root gates
  logic clock_on;
  logic gated_clk;
  logic busy;
  logic clock_next;
  logic table_on;
  logic table_clk;

  // Timebase
  logic        tick_seen;
  logic        tick_apply;
  logic        timebase_load;
  logic [47:0] timebase_loaded;

  // Descriptor write pipeline
  logic        write_capture;
  logic        write_commit;
  logic [4:0]  write_index;
  logic [1:0]  write_core;
  logic [7:0]  write_set;
  logic        write_enable;
  logic [31:0] write_period;
  logic [31:0] write_relative;
  logic [47:0] write_release;
  logic [47:0] write_deadline;

  // Descriptor table
  logic [COUNT-1:0]       table_write;
  logic [COUNT-1:0]       table_update;
  logic [COUNT-1:0][1:0]  table_core;
  logic [COUNT-1:0][7:0]  table_set;
  logic [COUNT-1:0]       table_enabled;
  logic [COUNT-1:0][31:0] table_period;
  logic [COUNT-1:0][31:0] table_relative;
  logic [COUNT-1:0][47:0] table_release;
  logic [COUNT-1:0][47:0] table_deadline;
  logic [COUNT-1:0]       release_due;
  logic [COUNT-1:0]       deadline_due;
  logic [COUNT-1:0]       running_one;
  logic [COUNT-1:0]       pending;
  logic [COUNT-1:0]       missed;
  logic [COUNT-1:0]       miss_lowest;
  logic [COUNT-1:0]       miss_record;
  logic [COUNT-1:0]       record_set;
  logic [COUNT-1:0]       record_clear;
  logic [47:0]            store_release;
  logic [47:0]            store_deadline;
  logic                   flags_fresh;
  logic                   change;
  logic                   change_outside;

  // Selection
  logic       winner_valid;
  logic [4:0] winner_index;
  logic       winner_fresh;
  logic       miss_seen;
  logic [4:0] miss_index;
  logic [1:0] miss_core;
  logic [7:0] miss_set;
  logic [1:0] winner_core;
  logic [7:0] winner_set;

  // Update pipeline
  update_state_t update_state;
  job_t          job;
  logic [4:0]    job_index;
  logic          job_cancelled;
  logic          job_hit;
  logic [47:0]   update_first;
  logic [31:0]   update_step;
  logic [47:0]   update_second;
  logic          deadline_moved;
  logic          update_store;
  logic          miss_start;
  logic          finish_job;
  logic          update_reading;

  // Sequencer
  seq_state_t  state;
  logic        running;
  logic [4:0]  run_index;
  logic [1:0]  run_core;
  logic [7:0]  run_set;
  logic        run_missed;
  logic        rewritten;
  logic        retry;
  logic        streamed;
  logic [3:0]  end_code;
  logic [15:0] timer;
  logic [3:0]  blocked;
  logic [3:0]  block_mask;
  logic        blocked_change;
  logic        start_ready;
  logic        start_now;
  logic        finish_now;
  logic        block_now;
  logic        run_miss;
  logic        run_miss_now;
  logic        wake_seen;
  logic [11:0] failures;
  logic [7:0]  failures_event;
  logic        sequence_event;
  logic [3:0]  sequence_code;
  logic        header_read;
  logic        header_write;
  logic [63:0] header;

  // Table read port and read-back
  logic [4:0]  select_index;
  logic        select_running;
  logic        select_enabled;
  logic [1:0]  select_core;
  logic [7:0]  select_set;
  logic [31:0] select_period;
  logic [31:0] select_relative;
  logic [47:0] select_release;
  logic [47:0] select_deadline;
  logic        read_pending;
  logic        read_now;
  logic [4:0]  read_index;
  logic        read_running;
  logic        read_enabled;
  logic [1:0]  read_core;
  logic [7:0]  read_set;
  logic [31:0] read_period;
  logic [31:0] read_relative;
  logic [47:0] read_release;
  logic [47:0] read_deadline;

  // Registered inputs; the tick takes a second stage so that the root gate opens ahead of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_seen     <= 1'b0;
      tick_apply    <= 1'b0;
      timebase_load <= 1'b0;
      write_capture <= 1'b0;
      write_commit  <= 1'b0;
      table_on      <= 1'b0;
    end else begin
      tick_seen     <= timebase_tick;
      tick_apply    <= tick_seen;
      timebase_load <= timebase_write;
      write_capture <= desc_write;
      write_commit  <= write_capture;
      table_on      <= clock_next & (write_capture | (update_state != UPDATE_IDLE) | change | ~flags_fresh);
    end
  end

  // Root gate enable, on the macro reset because it reaches the header macro's enables
  always_ff @(posedge clk) begin
    if (!macro_rst_n) begin
      clock_on <= 1'b0;
    end else begin
      clock_on <= clock_next;
    end
  end

  assign clock_next = tick_seen | timebase_write | desc_write | write_capture | desc_read | read_pending
                    | header_write_valid | busy;

  ist_clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_on | ~macro_rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // The descriptor table has a root gate of its own, open only in the cycles in which the sequencer clock
  // runs and a write, an update or a compare is due, so that it stays stopped while a test streams.
  ist_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_on),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  // Timebase
  always_ff @(posedge clk) begin
    if (timebase_write) begin
      timebase_loaded <= timebase_value;
    end
  end

  // Timebase, on the macro reset because the log macros store it
  always_ff @(posedge gated_clk) begin
    if (!macro_rst_n) begin
      timebase <= '0;
    end else if (timebase_load) begin
      timebase <= timebase_loaded;
    end else if (tick_apply) begin
      timebase <= timebase + 48'd1;
    end
  end

  // Descriptor writes land two cycles after the request, once the deadline is summed
  assign desc_write_busy = write_capture | write_commit;

  always_ff @(posedge clk) begin
    if (desc_write) begin
      write_index    <= desc_index;
      write_core     <= desc_word0[1:0];
      write_set      <= desc_word0[15:8];
      write_enable   <= desc_word0[16];
      write_period   <= desc_word1[31:0];
      write_relative <= desc_word1[63:32];
      write_release  <= desc_word2[47:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_capture) begin
      write_deadline <= write_release + {16'd0, write_relative};
    end
  end

  // Descriptor table
  for (genvar entry = 0; entry < COUNT; entry++) begin : descriptor
    assign table_write[entry]  = write_commit & (write_index == 5'(entry));
    assign table_update[entry] = update_store & (job_index == 5'(entry));
    assign running_one[entry]  = running & (run_index == 5'(entry));
    assign pending[entry]      = table_enabled[entry] & release_due[entry] & ~running_one[entry]
                               & ~blocked[table_core[entry]];
    assign missed[entry]       = table_enabled[entry] & deadline_due[entry] & ~running_one[entry]
                               & ~miss_record[entry];

    ist_descriptor u_entry (
      .clk             (table_clk),
      .compare_clk     (table_clk),
      .rst_n           (rst_n),
      .timebase        (timebase),
      .write           (table_write[entry]),
      .write_core      (write_core),
      .write_set       (write_set),
      .write_enable    (write_enable),
      .write_period    (write_period),
      .write_relative  (write_relative),
      .store_release   (table_write[entry] | table_update[entry]),
      .store_deadline  (table_write[entry] | (table_update[entry] & (job != JOB_RETRY))),
      .new_release     (store_release),
      .new_deadline    (store_deadline),
      .core            (table_core[entry]),
      .set             (table_set[entry]),
      .enabled         (table_enabled[entry]),
      .period          (table_period[entry]),
      .relative        (table_relative[entry]),
      .release_time    (table_release[entry]),
      .deadline        (table_deadline[entry]),
      .compare         (~flags_fresh),
      .release_due     (release_due[entry]),
      .deadline_due    (deadline_due[entry])
    );
  end

  // Release and deadline bus shared by writes and updates
  assign store_release  = write_commit ? write_release : (job == JOB_MISS) ? update_second : update_first;
  assign store_deadline = write_commit ? write_deadline : (job == JOB_MISS) ? update_first : update_second;

  // Anything that moves a compare or the selection makes them stale
  assign change_outside = tick_apply | timebase_load | write_commit | blocked_change;
  assign change         = change_outside | update_store | start_now | finish_now | block_now;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_fresh <= 1'b0;
    end else begin
      flags_fresh <= ~change;
    end
  end

  ist_edf_tree #(
    .COUNT (COUNT)
  ) u_tree (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .pending      (pending),
    .deadline     (table_deadline),
    .source_fresh (flags_fresh),
    .change       (change),
    .winner_valid (winner_valid),
    .winner_index (winner_index),
    .winner_fresh (winner_fresh)
  );

  // Field selects
  assign miss_lowest = missed & ~(missed - 1'b1);

  always_comb begin
    winner_core  = '0;
    winner_set   = '0;
    miss_index   = '0;
    miss_core    = '0;
    miss_set     = '0;
    for (int entry = 0; entry < COUNT; entry++) begin
      winner_core  = winner_core  | ({2{winner_index == 5'(entry)}} & table_core[entry]);
      winner_set   = winner_set   | ({8{winner_index == 5'(entry)}} & table_set[entry]);
      miss_index   = miss_index   | ({5{miss_lowest[entry]}} & 5'(entry));
      miss_core    = miss_core    | ({2{miss_lowest[entry]}} & table_core[entry]);
      miss_set     = miss_set     | ({8{miss_lowest[entry]}} & table_set[entry]);
    end
  end

  // Deadline misses
  assign miss_seen    = sched_enable & flags_fresh & (|missed);
  assign run_miss     = sched_enable & flags_fresh & (|(running_one & table_enabled & deadline_due & ~miss_record));
  assign run_miss_now = run_miss & ~sequence_event;
  assign miss_start   = (update_state == UPDATE_IDLE) & miss_seen & ~finish_job & ~write_commit & ~sequence_event
                      & ~run_miss_now;

  // Miss record, so that each absolute deadline sends one DEADLINE_MISS. A write clears it, and an update
  // only where it moves the deadline, which with period 0 it does not.
  assign record_set     = (miss_start ? miss_lowest : '0) | (run_miss_now ? running_one : '0);
  assign record_clear   = table_write | (update_store & deadline_moved & (job != JOB_RETRY) ? table_update : '0);
  assign run_missed     = |(miss_record & running_one);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      miss_record <= '0;
    end else begin
      miss_record <= (miss_record | record_set) & ~record_clear;
    end
  end

  // Release and deadline updates
  assign finish_job   = finish_now & ~rewritten;
  assign job_hit      = write_commit & (write_index == job_index);
  assign update_store = (update_state == UPDATE_STORE) & ~job_cancelled & ~write_commit;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_state  <= UPDATE_IDLE;
      job           <= JOB_ADVANCE;
      job_index     <= '0;
      job_cancelled <= 1'b0;
    end else begin
      case (update_state)
        UPDATE_IDLE: begin
          if (finish_job) begin
            update_state  <= UPDATE_LOAD;
            job           <= retry ? (run_missed ? JOB_MISS : JOB_RETRY) : JOB_ADVANCE;
            job_index     <= run_index;
            job_cancelled <= 1'b0;
          end else if (miss_start) begin
            update_state  <= UPDATE_LOAD;
            job           <= JOB_MISS;
            job_index     <= miss_index;
            job_cancelled <= 1'b0;
          end
        end
        UPDATE_LOAD: begin
          update_state  <= UPDATE_FIRST;
          job_cancelled <= job_cancelled | job_hit;
        end
        UPDATE_FIRST: begin
          update_state  <= UPDATE_SECOND;
          job_cancelled <= job_cancelled | job_hit;
        end
        UPDATE_SECOND: begin
          update_state  <= UPDATE_STORE;
          job_cancelled <= job_cancelled | job_hit;
        end
        default: begin
          // A write to another descriptor holds the shared bus for this cycle
          if (job_cancelled || !write_commit || job_hit) begin
            update_state <= UPDATE_IDLE;
          end
        end
      endcase
    end
  end

  // Advance: release + period, then + relative deadline
  // Miss: deadline + period, then - relative deadline
  // Retry: timebase + retry delay
  // The deadline before the update waits in update_second until the new one is known, so that the miss record
  // is cleared only where the update moves the deadline.
  always_ff @(posedge gated_clk) begin
    case (update_state)
      UPDATE_LOAD: begin
        update_second <= select_deadline;
        if (job == JOB_RETRY) begin
          update_first <= timebase;
          update_step  <= retry_delay;
        end else begin
          update_first <= (job == JOB_MISS) ? select_deadline : select_release;
          update_step  <= select_period;
        end
      end
      UPDATE_FIRST: begin
        update_first <= update_first + {16'd0, update_step};
        update_step  <= select_relative;
      end
      UPDATE_SECOND: begin
        if (job == JOB_MISS) begin
          update_second  <= update_first - {16'd0, update_step};
          deadline_moved <= update_first != update_second;
        end else begin
          update_second  <= update_first + {16'd0, update_step};
          deadline_moved <= update_first + {16'd0, update_step} != update_second;
        end
      end
      default: begin
      end
    endcase
  end

  // Test sequencer
  assign wake_seen   = wake[run_core];
  assign start_ready = (state == SEQ_IDLE) & sched_enable & winner_fresh & winner_valid;
  assign start_now   = start_ready & (update_state == UPDATE_IDLE) & ~miss_seen & ~change_outside & ~desc_write
                     & ~desc_write_busy;
  assign finish_now  = (state == SEQ_FINISH) & (update_state == UPDATE_IDLE) & flags_fresh & ~run_miss & ~write_commit;
  assign block_now   = (state == SEQ_RELEASE) & sequence_event;
  assign failures    = streamed ? check_failures : 12'd0;

  always_comb begin
    sequence_event = 1'b0;
    sequence_code  = EVENT_WAKE_ABORT;
    case (state)
      SEQ_QUIESCE, SEQ_STREAM, SEQ_DRAIN: begin
        if (wake_seen) begin
          sequence_event = 1'b1;
        end else if (state == SEQ_QUIESCE && expired[run_core]) begin
          sequence_event = 1'b1;
          sequence_code  = EVENT_QUIESCE_TIMEOUT;
        end
      end
      SEQ_RELEASE: begin
        if (!released[run_core] && !requested[run_core] && acknowledge[run_core] && timer == release_timeout) begin
          sequence_event = 1'b1;
          sequence_code  = EVENT_RELEASE_TIMEOUT;
        end
      end
      SEQ_FINISH: begin
        sequence_event = finish_now & ((end_code == EVENT_PASS) | (end_code == EVENT_FAIL));
        sequence_code  = end_code;
      end
      default: begin
      end
    endcase
  end

  // Sequencer registers, on the macro reset because the state drives the header macro
  always_ff @(posedge gated_clk) begin
    if (!macro_rst_n) begin
      state           <= SEQ_IDLE;
      running         <= 1'b0;
      run_index       <= '0;
      run_core        <= '0;
      run_set         <= '0;
      retry           <= 1'b0;
      streamed        <= 1'b0;
      end_code        <= '0;
      timer           <= '0;
      quiesce_request <= '0;
      quiesce_expire  <= '0;
      stream_start    <= 1'b0;
      stream_abort    <= 1'b0;
      check_start     <= 1'b0;
    end else begin
      stream_start <= 1'b0;
      stream_abort <= 1'b0;
      check_start  <= 1'b0;

      // The quiesce timer starts two cycles ahead of the request at the port, so the expiry falls in the
      // request's last cycle there, in which the wrapper decides with the acknowledge of that cycle
      quiesce_expire <= (state == SEQ_QUIESCE && !wake_seen && !isolated[run_core] && timer == quiesce_timeout)
                      ? 4'b0001 << run_core : 4'b0000;

      case (state)
        SEQ_IDLE: begin
          if (start_now) begin
            state     <= SEQ_HEADER_READ;
            running   <= 1'b1;
            run_index <= winner_index;
            run_core  <= winner_core;
            run_set   <= winner_set;
            retry     <= 1'b0;
            streamed  <= 1'b0;
          end
        end
        SEQ_HEADER_READ: begin
          state <= SEQ_HEADER_WAIT;
        end
        SEQ_HEADER_WAIT: begin
          state <= SEQ_CONFIG;
        end
        SEQ_CONFIG: begin
          state                     <= SEQ_QUIESCE;
          quiesce_request[run_core] <= 1'b1;
          timer                     <= '0;
        end
        SEQ_QUIESCE, SEQ_STREAM, SEQ_DRAIN: begin
          if (wake_seen) begin
            state        <= SEQ_ABORT;
            end_code     <= EVENT_WAKE_ABORT;
            retry        <= 1'b1;
            stream_abort <= 1'b1;
          end else if (state == SEQ_QUIESCE) begin
            if (isolated[run_core]) begin
              state        <= SEQ_STREAM;
              stream_start <= 1'b1;
              check_start  <= 1'b1;
              streamed     <= 1'b1;
            end else if (sequence_event) begin
              state           <= SEQ_RELEASE;
              end_code        <= EVENT_QUIESCE_TIMEOUT;
              retry           <= 1'b1;
              quiesce_request <= '0;
              timer           <= '0;
            end else begin
              timer <= timer + 16'd1;
            end
          end else if (state == SEQ_STREAM) begin
            if (stream_done) begin
              state <= SEQ_DRAIN;
            end
          end else if (!check_busy) begin
            state           <= SEQ_RELEASE;
            end_code        <= (check_failures != 12'd0) ? EVENT_FAIL : EVENT_PASS;
            quiesce_request <= '0;
            timer           <= '0;
          end
        end
        SEQ_ABORT: begin
          // The abort is held until the stream path is idle, so an abort that meets the start is not lost
          if (stream_busy || stream_abort) begin
            stream_abort <= stream_busy;
          end else begin
            state           <= SEQ_RELEASE;
            quiesce_request <= '0;
            timer           <= '0;
          end
        end
        SEQ_RELEASE: begin
          if (released[run_core]) begin
            state <= SEQ_FINISH;
          end else if (sequence_event) begin
            // The test's own end code stays, so its pass or fail event follows the release timeout
            state <= SEQ_FINISH;
          end else if (!requested[run_core]) begin
            // Release timer, from the fall of the request at the port
            timer <= timer + 16'd1;
          end
        end
        default: begin
          if (finish_now) begin
            state   <= SEQ_IDLE;
            running <= 1'b0;
          end
        end
      endcase
    end
  end

  // Test attempt state
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rewritten <= 1'b0;
    end else if (start_now) begin
      rewritten <= 1'b0;
    end else if (|(table_write & running_one)) begin
      rewritten <= 1'b1;
    end
  end

  // Blocked cores: isolated outside a test, after a release timeout or a core-domain reset
  assign block_mask     = block_now ? 4'b0001 << run_core : 4'b0000;
  assign blocked_change = |((blocked & released) | (isolated & ~blocked & {4{~running}}));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      blocked <= '0;
    end else begin
      blocked <= (blocked | block_mask | (isolated & {4{~running}})) & ~released;
    end
  end

  // Pattern set header, on the macro reset because the signature base addresses the signature macro
  always_ff @(posedge gated_clk) begin
    if (!macro_rst_n) begin
      stream_address       <= '0;
      stream_patterns      <= '0;
      stream_length        <= '0;
      stream_rate          <= '0;
      check_signature_base <= '0;
      stream_interval      <= '0;
    end else if (state == SEQ_CONFIG) begin
      stream_address       <= header[11:0];
      stream_patterns      <= header[23:12];
      stream_length        <= header[33:24];
      stream_rate          <= header[35:34];
      check_signature_base <= header[43:36];
      stream_interval      <= header[55:44];
    end
  end

  assign header_read        = state == SEQ_HEADER_READ;
  assign header_write_ready = clock_on & ~header_read;
  assign header_write       = header_write_valid & header_write_ready;

  ist_sram_256x64 u_header (
    .clk         (gated_clk),
    .rst_n       (macro_rst_n),
    .test_enable (test_enable),
    .access      (header_read | header_write),
    .write       (~header_read),
    .address     (header_read ? run_set : header_write_address),
    .write_data  (header_write_data),
    .read_data   (header)
  );

  assign stream_core      = run_core;
  assign check_descriptor = run_index;
  assign check_set        = run_set;
  assign check_core       = run_core;

  // Events
  assign failures_event = (failures[11:8] != 4'd0) ? 8'hff : failures[7:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_valid      <= 1'b0;
      event_code       <= '0;
      event_descriptor <= '0;
      event_set        <= '0;
      event_failures   <= '0;
      event_core       <= '0;
      event_time       <= '0;
    end else begin
      event_valid <= sequence_event | run_miss_now | miss_start;
      if (sequence_event) begin
        event_code       <= sequence_code;
        event_descriptor <= run_index;
        event_set        <= run_set;
        event_failures   <= failures_event;
        event_core       <= run_core;
        event_time       <= timebase;
      end else if (run_miss_now) begin
        event_code       <= EVENT_DEADLINE_MISS;
        event_descriptor <= run_index;
        event_set        <= run_set;
        event_failures   <= '0;
        event_core       <= run_core;
        event_time       <= timebase;
      end else if (miss_start) begin
        event_code       <= EVENT_DEADLINE_MISS;
        event_descriptor <= miss_index;
        event_set        <= miss_set;
        event_failures   <= '0;
        event_core       <= miss_core;
        event_time       <= timebase;
      end
    end
  end

  // Status
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_result <= '0;
    end else if (finish_now) begin
      last_result <= {failures, end_code, run_set, 1'b0, run_core, run_index};
    end
  end

  assign status_running    = running;
  assign status_core       = run_core;
  assign status_descriptor = run_index;
  assign status_blocked    = blocked;

  // Table read port, shared by the update pipeline and read-back
  assign update_reading = (update_state == UPDATE_LOAD) | (update_state == UPDATE_FIRST);
  assign select_index   = update_reading ? job_index : read_index;

  always_comb begin
    select_running  = 1'b0;
    select_enabled  = 1'b0;
    select_core     = '0;
    select_set      = '0;
    select_period   = '0;
    select_relative = '0;
    select_release  = '0;
    select_deadline = '0;
    for (int entry = 0; entry < COUNT; entry++) begin
      select_running  = select_running  | ((select_index == 5'(entry)) & running_one[entry]);
      select_enabled  = select_enabled  | ((select_index == 5'(entry)) & table_enabled[entry]);
      select_core     = select_core     | ({2{select_index == 5'(entry)}} & table_core[entry]);
      select_set      = select_set      | ({8{select_index == 5'(entry)}} & table_set[entry]);
      select_period   = select_period   | ({32{select_index == 5'(entry)}} & table_period[entry]);
      select_relative = select_relative | ({32{select_index == 5'(entry)}} & table_relative[entry]);
      select_release  = select_release  | ({48{select_index == 5'(entry)}} & table_release[entry]);
      select_deadline = select_deadline | ({48{select_index == 5'(entry)}} & table_deadline[entry]);
    end
  end

  // A read waits while the update pipeline uses the port
  assign read_now = read_pending & ~update_reading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      desc_read_valid <= 1'b0;
    end else begin
      read_pending    <= desc_read | (read_pending & update_reading);
      desc_read_valid <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_read) begin
      read_index <= desc_index;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_now) begin
      read_running  <= select_running;
      read_enabled  <= select_enabled;
      read_core     <= select_core;
      read_set      <= select_set;
      read_period   <= select_period;
      read_relative <= select_relative;
      read_release  <= select_release;
      read_deadline <= select_deadline;
    end
  end

  assign desc_read_word0 = {46'd0, read_running, read_enabled, read_set, 6'd0, read_core};
  assign desc_read_word1 = {read_relative, read_period};
  assign desc_read_word2 = {16'd0, read_release};
  assign desc_read_word3 = {16'd0, read_deadline};

  // Root gate enable: work for the next cycle
  assign busy = running | (update_state != UPDATE_IDLE) | ~winner_fresh | header_write | start_ready | miss_seen
              | blocked_change;

  // Timebase and descriptor changes, and the registers of reads and writes, load while the sequencer clock runs
  assert property (@(posedge clk) disable iff (!rst_n) tick_apply | timebase_load | write_commit |-> clock_on);
  assert property (@(posedge clk) disable iff (!rst_n) write_capture | read_now |-> clock_on);

  // Table writes and updates arrive while the sequencer clock runs
  assert property (@(posedge clk) disable iff (!rst_n) (|table_write) | (|table_update) |-> clock_on);

  // Table writes, updates and compares arrive while the table clock runs
  assert property (@(posedge clk) disable iff (!rst_n) clock_on & ((|table_write) | (|table_update) | ~flags_fresh) |-> table_on);

  // One event per cycle
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0({sequence_event, run_miss_now, miss_start}));

  // A test starts only with the stream path idle
  assert property (@(posedge clk) disable iff (!rst_n) start_now |-> !stream_busy && state == SEQ_IDLE);

  // The write pipeline holds one descriptor write
  assert property (@(posedge clk) disable iff (!rst_n) desc_write |=> !desc_write);

  // The expiry falls in the request's last cycle at the port, or ahead of the request for a timeout of 0
  assert property (@(posedge clk) disable iff (!rst_n) (|quiesce_expire) |-> requested[run_core] == (quiesce_timeout != 16'd0));

endmodule
