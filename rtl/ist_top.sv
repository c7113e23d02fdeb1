module ist_top
  import ist_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,

  // Packet port
  input  logic [63:0]  pkt_in_data,
  input  logic         pkt_in_last,
  input  logic         pkt_in_valid,
  output logic         pkt_in_ready,
  output logic [63:0]  pkt_out_data,
  output logic         pkt_out_last,
  output logic         pkt_out_valid,
  input  logic         pkt_out_ready,

  // Core 0, west edge
  output logic [127:0] ch0_chain_in,
  input  logic [127:0] ch0_chain_out,
  output logic         ch0_scan_enable,
  output logic         ch0_clock_enable,
  output logic         core0_quiesce_req,
  output logic         core0_isolate,
  output logic         core0_safe_state,
  input  logic         core0_quiesce_ack,
  input  logic         core0_wake,

  // Core 1, north edge
  output logic [127:0] ch1_chain_in,
  input  logic [127:0] ch1_chain_out,
  output logic         ch1_scan_enable,
  output logic         ch1_clock_enable,
  output logic         core1_quiesce_req,
  output logic         core1_isolate,
  output logic         core1_safe_state,
  input  logic         core1_quiesce_ack,
  input  logic         core1_wake,

  // Core 2, east edge
  output logic [127:0] ch2_chain_in,
  input  logic [127:0] ch2_chain_out,
  output logic         ch2_scan_enable,
  output logic         ch2_clock_enable,
  output logic         core2_quiesce_req,
  output logic         core2_isolate,
  output logic         core2_safe_state,
  input  logic         core2_quiesce_ack,
  input  logic         core2_wake,

  // Core 3, south edge
  output logic [127:0] ch3_chain_in,
  input  logic [127:0] ch3_chain_out,
  output logic         ch3_scan_enable,
  output logic         ch3_clock_enable,
  output logic         core3_quiesce_req,
  output logic         core3_isolate,
  output logic         core3_safe_state,
  input  logic         core3_quiesce_ack,
  input  logic         core3_wake,

  // Timebase and test
  input  logic         timebase_tick,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets. core_macro_rst_n, the copy of the core reset that falls at a clk_core edge, clears every core-domain
  // unit; core_rst_n, the synchronized reset, clears only the channel units' registers behind the core's ports,
  // and holds the wrappers' isolation registers from the moment it falls.
  logic core_rst_n;
  logic core_macro_rst_n;
  logic fabric_rst_n;
  logic isolation_rst_n;
  logic isolation_copy_rst_n;
  logic both_rst_n;

  ist_core_reset u_core_reset (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .test_mode        (test_mode),
    .rst_sync_n       (core_rst_n),
    .macro_rst_sync_n (core_macro_rst_n)
  );

  ist_reset_sync u_fabric_reset (
    .clk        (clk_fabric),
    .rst_n      (rst_fabric_n),
    .test_mode  (test_mode),
    .rst_sync_n (fabric_rst_n)
  );

  // Isolation and safe state clear only when both domains are reset together. The wrapper's isolation and
  // acknowledge registers take the copy, and the isolate and safe_state port registers the synchronized reset.
  assign both_rst_n = rst_core_n | rst_fabric_n;

  ist_core_reset u_isolation_reset (
    .clk              (clk_core),
    .rst_n            (both_rst_n),
    .test_mode        (test_mode),
    .rst_sync_n       (isolation_rst_n),
    .macro_rst_sync_n (isolation_copy_rst_n)
  );

  // Chains are stitched after placement
  assign scan_out = '0;

  // Packet port to command unit
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_ready;
  logic        fabric_reset_seen;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_ready;

  // Command unit to scheduler
  logic        sched_enable;
  logic        timebase_write;
  logic [47:0] timebase_value;
  logic [15:0] quiesce_timeout;
  logic [15:0] release_timeout;
  logic [31:0] retry_delay;
  logic        desc_write;
  logic [4:0]  desc_index;
  logic [63:0] desc_word0;
  logic [63:0] desc_word1;
  logic [63:0] desc_word2;
  logic        desc_write_busy;
  logic        desc_read;
  logic        desc_read_valid;
  logic [63:0] desc_read_word0;
  logic [63:0] desc_read_word1;
  logic [63:0] desc_read_word2;
  logic [63:0] desc_read_word3;
  logic        header_write_valid;
  logic [7:0]  header_write_address;
  logic [63:0] header_write_data;
  logic        header_write_ready;

  // Scheduler status and events
  logic        status_running;
  logic [1:0]  status_core;
  logic [4:0]  status_descriptor;
  logic [3:0]  status_blocked;
  logic [47:0] timebase;
  logic [31:0] last_result;
  logic        event_valid;
  logic [3:0]  event_code;
  logic [4:0]  event_descriptor;
  logic [7:0]  event_set;
  logic [7:0]  event_failures;
  logic [1:0]  event_core;
  logic [47:0] event_time;

  // Pattern loads
  logic        load_valid;
  logic [11:0] load_address;
  logic [63:0] load_data;
  logic        load_ready;

  // Checker access from the command unit
  logic        signature_write_valid;
  logic [7:0]  signature_write_address;
  logic [63:0] signature_write_data;
  logic        signature_write_ready;
  logic        log_read_valid;
  logic [7:0]  log_read_address;
  logic        log_read_ready;
  logic        log_data_valid;
  logic [63:0] log_data;
  logic        log_clear;
  logic [8:0]  log_count;
  logic        log_overflow;

  // Stream control
  logic        stream_start;
  logic [1:0]  stream_core;
  logic [11:0] stream_address;
  logic [11:0] stream_patterns;
  logic [9:0]  stream_length;
  logic [1:0]  stream_rate;
  logic [11:0] stream_interval;
  logic        stream_abort;
  logic        stream_done;
  logic        stream_busy;
  stream_bus_t stream_bus;
  logic [3:0]  unit_enable;

  // Checker control
  logic        check_start;
  logic [7:0]  check_signature_base;
  logic [4:0]  check_descriptor;
  logic [7:0]  check_set;
  logic [1:0]  check_core;
  logic        check_busy;
  logic [11:0] check_failures;

  // Core handshake and checkpoints, one bit or word per core
  logic [3:0]       quiesce_request;
  logic [3:0]       quiesce_expire;
  logic [3:0]       quiesce_state;
  logic [3:0]       expired;
  logic [3:0]       isolated;
  logic [3:0]       acknowledge;
  logic [3:0]       released;
  logic [3:0]       wake_seen;
  logic [3:0]       checkpoint_valid;
  logic [3:0]       checkpoint_last;
  logic [3:0][63:0] checkpoint_misr;

  ist_packet_port u_packet_port (
    .clk_core          (clk_core),
    .core_rst_n        (core_macro_rst_n),
    .clk_fabric        (clk_fabric),
    .fabric_rst_n      (fabric_rst_n),
    .test_enable       (scan_enable),
    .pkt_in_data       (pkt_in_data),
    .pkt_in_last       (pkt_in_last),
    .pkt_in_valid      (pkt_in_valid),
    .pkt_in_ready      (pkt_in_ready),
    .pkt_out_data      (pkt_out_data),
    .pkt_out_last      (pkt_out_last),
    .pkt_out_valid     (pkt_out_valid),
    .pkt_out_ready     (pkt_out_ready),
    .in_valid          (in_valid),
    .in_data           (in_data),
    .in_last           (in_last),
    .in_ready          (in_ready),
    .fabric_reset_seen (fabric_reset_seen),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_last          (out_last),
    .out_ready         (out_ready)
  );

  ist_command u_command (
    .clk                     (clk_core),
    .rst_n                   (core_macro_rst_n),
    .macro_rst_n             (core_macro_rst_n),
    .test_enable             (scan_enable),
    .in_valid                (in_valid),
    .in_data                 (in_data),
    .in_last                 (in_last),
    .in_ready                (in_ready),
    .fabric_reset_seen       (fabric_reset_seen),
    .out_valid               (out_valid),
    .out_data                (out_data),
    .out_last                (out_last),
    .out_ready               (out_ready),
    .sched_enable            (sched_enable),
    .timebase_write          (timebase_write),
    .timebase_value          (timebase_value),
    .quiesce_timeout         (quiesce_timeout),
    .release_timeout         (release_timeout),
    .retry_delay             (retry_delay),
    .desc_write              (desc_write),
    .desc_index              (desc_index),
    .desc_word0              (desc_word0),
    .desc_word1              (desc_word1),
    .desc_word2              (desc_word2),
    .desc_write_busy         (desc_write_busy),
    .desc_read               (desc_read),
    .desc_read_valid         (desc_read_valid),
    .desc_read_word0         (desc_read_word0),
    .desc_read_word1         (desc_read_word1),
    .desc_read_word2         (desc_read_word2),
    .desc_read_word3         (desc_read_word3),
    .header_write_valid      (header_write_valid),
    .header_write_address    (header_write_address),
    .header_write_data       (header_write_data),
    .header_write_ready      (header_write_ready),
    .status_running          (status_running),
    .status_core             (status_core),
    .status_descriptor       (status_descriptor),
    .status_blocked          (status_blocked),
    .timebase                (timebase),
    .last_result             (last_result),
    .event_valid             (event_valid),
    .event_code              (event_code),
    .event_descriptor        (event_descriptor),
    .event_set               (event_set),
    .event_failures          (event_failures),
    .event_core              (event_core),
    .event_time              (event_time),
    .load_valid              (load_valid),
    .load_address            (load_address),
    .load_data               (load_data),
    .load_ready              (load_ready),
    .signature_write_valid   (signature_write_valid),
    .signature_write_address (signature_write_address),
    .signature_write_data    (signature_write_data),
    .signature_write_ready   (signature_write_ready),
    .log_read_valid          (log_read_valid),
    .log_read_address        (log_read_address),
    .log_read_ready          (log_read_ready),
    .log_data_valid          (log_data_valid),
    .log_data                (log_data),
    .log_clear               (log_clear),
    .log_count               (log_count),
    .log_overflow            (log_overflow)
  );

  ist_scheduler u_scheduler (
    .clk                  (clk_core),
    .rst_n                (core_macro_rst_n),
    .macro_rst_n          (core_macro_rst_n),
    .test_enable          (scan_enable),
    .timebase_tick        (timebase_tick),
    .sched_enable         (sched_enable),
    .timebase_write       (timebase_write),
    .timebase_value       (timebase_value),
    .quiesce_timeout      (quiesce_timeout),
    .release_timeout      (release_timeout),
    .retry_delay          (retry_delay),
    .desc_write           (desc_write),
    .desc_index           (desc_index),
    .desc_word0           (desc_word0),
    .desc_word1           (desc_word1),
    .desc_word2           (desc_word2),
    .desc_write_busy      (desc_write_busy),
    .desc_read            (desc_read),
    .desc_read_valid      (desc_read_valid),
    .desc_read_word0      (desc_read_word0),
    .desc_read_word1      (desc_read_word1),
    .desc_read_word2      (desc_read_word2),
    .desc_read_word3      (desc_read_word3),
    .header_write_valid   (header_write_valid),
    .header_write_address (header_write_address),
    .header_write_data    (header_write_data),
    .header_write_ready   (header_write_ready),
    .status_running       (status_running),
    .status_core          (status_core),
    .status_descriptor    (status_descriptor),
    .status_blocked       (status_blocked),
    .timebase             (timebase),
    .last_result          (last_result),
    .event_valid          (event_valid),
    .event_code           (event_code),
    .event_descriptor     (event_descriptor),
    .event_set            (event_set),
    .event_failures       (event_failures),
    .event_core           (event_core),
    .event_time           (event_time),
    .stream_start         (stream_start),
    .stream_core          (stream_core),
    .stream_address       (stream_address),
    .stream_patterns      (stream_patterns),
    .stream_length        (stream_length),
    .stream_rate          (stream_rate),
    .stream_interval      (stream_interval),
    .stream_abort         (stream_abort),
    .stream_done          (stream_done),
    .stream_busy          (stream_busy),
    .check_start          (check_start),
    .check_signature_base (check_signature_base),
    .check_descriptor     (check_descriptor),
    .check_set            (check_set),
    .check_core           (check_core),
    .check_busy           (check_busy),
    .check_failures       (check_failures),
    .quiesce_request      (quiesce_request),
    .quiesce_expire       (quiesce_expire),
    .requested            (quiesce_state),
    .expired              (expired),
    .isolated             (isolated),
    .acknowledge          (acknowledge),
    .released             (released),
    .wake                 (wake_seen)
  );

  ist_pattern_fetch u_fetch (
    .clk             (clk_core),
    .rst_n           (core_macro_rst_n),
    .macro_rst_n     (core_macro_rst_n),
    .test_enable     (scan_enable),
    .load_valid      (load_valid),
    .load_address    (load_address),
    .load_data       (load_data),
    .load_ready      (load_ready),
    .stream_start    (stream_start),
    .stream_core     (stream_core),
    .stream_address  (stream_address),
    .stream_patterns (stream_patterns),
    .stream_length   (stream_length),
    .stream_rate     (stream_rate),
    .stream_interval (stream_interval),
    .stream_abort    (stream_abort),
    .stream_busy     (stream_busy),
    .stream_done     (stream_done),
    .stream_bus      (stream_bus),
    .unit_enable     (unit_enable)
  );

  ist_channel_unit u_channel0 (
    .clk              (clk_core),
    .rst_n                (core_macro_rst_n),
    .isolation_rst_n      (isolation_copy_rst_n),
    .port_rst_n           (core_rst_n),
    .isolation_port_rst_n (isolation_rst_n),
    .test_enable      (scan_enable),
    .unit_enable      (unit_enable[0]),
    .stream_bus       (stream_bus),
    .chain_in         (ch0_chain_in),
    .chain_out        (ch0_chain_out),
    .scan_enable      (ch0_scan_enable),
    .clock_enable     (ch0_clock_enable),
    .quiesce_req      (core0_quiesce_req),
    .isolate          (core0_isolate),
    .safe_state       (core0_safe_state),
    .quiesce_ack      (core0_quiesce_ack),
    .wake             (core0_wake),
    .quiesce_request  (quiesce_request[0]),
    .quiesce_expire   (quiesce_expire[0]),
    .quiesce_state    (quiesce_state[0]),
    .isolated         (isolated[0]),
    .acknowledge      (acknowledge[0]),
    .expired          (expired[0]),
    .released         (released[0]),
    .wake_seen        (wake_seen[0]),
    .checkpoint_valid (checkpoint_valid[0]),
    .checkpoint_last  (checkpoint_last[0]),
    .checkpoint_misr  (checkpoint_misr[0])
  );

  ist_channel_unit u_channel1 (
    .clk              (clk_core),
    .rst_n                (core_macro_rst_n),
    .isolation_rst_n      (isolation_copy_rst_n),
    .port_rst_n           (core_rst_n),
    .isolation_port_rst_n (isolation_rst_n),
    .test_enable      (scan_enable),
    .unit_enable      (unit_enable[1]),
    .stream_bus       (stream_bus),
    .chain_in         (ch1_chain_in),
    .chain_out        (ch1_chain_out),
    .scan_enable      (ch1_scan_enable),
    .clock_enable     (ch1_clock_enable),
    .quiesce_req      (core1_quiesce_req),
    .isolate          (core1_isolate),
    .safe_state       (core1_safe_state),
    .quiesce_ack      (core1_quiesce_ack),
    .wake             (core1_wake),
    .quiesce_request  (quiesce_request[1]),
    .quiesce_expire   (quiesce_expire[1]),
    .quiesce_state    (quiesce_state[1]),
    .isolated         (isolated[1]),
    .acknowledge      (acknowledge[1]),
    .expired          (expired[1]),
    .released         (released[1]),
    .wake_seen        (wake_seen[1]),
    .checkpoint_valid (checkpoint_valid[1]),
    .checkpoint_last  (checkpoint_last[1]),
    .checkpoint_misr  (checkpoint_misr[1])
  );

  ist_channel_unit u_channel2 (
    .clk              (clk_core),
    .rst_n                (core_macro_rst_n),
    .isolation_rst_n      (isolation_copy_rst_n),
    .port_rst_n           (core_rst_n),
    .isolation_port_rst_n (isolation_rst_n),
    .test_enable      (scan_enable),
    .unit_enable      (unit_enable[2]),
    .stream_bus       (stream_bus),
    .chain_in         (ch2_chain_in),
    .chain_out        (ch2_chain_out),
    .scan_enable      (ch2_scan_enable),
    .clock_enable     (ch2_clock_enable),
    .quiesce_req      (core2_quiesce_req),
    .isolate          (core2_isolate),
    .safe_state       (core2_safe_state),
    .quiesce_ack      (core2_quiesce_ack),
    .wake             (core2_wake),
    .quiesce_request  (quiesce_request[2]),
    .quiesce_expire   (quiesce_expire[2]),
    .quiesce_state    (quiesce_state[2]),
    .isolated         (isolated[2]),
    .acknowledge      (acknowledge[2]),
    .expired          (expired[2]),
    .released         (released[2]),
    .wake_seen        (wake_seen[2]),
    .checkpoint_valid (checkpoint_valid[2]),
    .checkpoint_last  (checkpoint_last[2]),
    .checkpoint_misr  (checkpoint_misr[2])
  );

  ist_channel_unit u_channel3 (
    .clk              (clk_core),
    .rst_n                (core_macro_rst_n),
    .isolation_rst_n      (isolation_copy_rst_n),
    .port_rst_n           (core_rst_n),
    .isolation_port_rst_n (isolation_rst_n),
    .test_enable      (scan_enable),
    .unit_enable      (unit_enable[3]),
    .stream_bus       (stream_bus),
    .chain_in         (ch3_chain_in),
    .chain_out        (ch3_chain_out),
    .scan_enable      (ch3_scan_enable),
    .clock_enable     (ch3_clock_enable),
    .quiesce_req      (core3_quiesce_req),
    .isolate          (core3_isolate),
    .safe_state       (core3_safe_state),
    .quiesce_ack      (core3_quiesce_ack),
    .wake             (core3_wake),
    .quiesce_request  (quiesce_request[3]),
    .quiesce_expire   (quiesce_expire[3]),
    .quiesce_state    (quiesce_state[3]),
    .isolated         (isolated[3]),
    .acknowledge      (acknowledge[3]),
    .expired          (expired[3]),
    .released         (released[3]),
    .wake_seen        (wake_seen[3]),
    .checkpoint_valid (checkpoint_valid[3]),
    .checkpoint_last  (checkpoint_last[3]),
    .checkpoint_misr  (checkpoint_misr[3])
  );

  ist_checker u_checker (
    .clk                     (clk_core),
    .rst_n                   (core_macro_rst_n),
    .macro_rst_n             (core_macro_rst_n),
    .test_enable             (scan_enable),
    .check_start             (check_start),
    .check_patterns          (stream_patterns),
    .check_signature_base    (check_signature_base),
    .check_descriptor        (check_descriptor),
    .check_set               (check_set),
    .check_core              (check_core),
    .timebase                (timebase[31:0]),
    .check_busy              (check_busy),
    .check_failures          (check_failures),
    .checkpoint_valid        (checkpoint_valid),
    .checkpoint_last         (checkpoint_last),
    .checkpoint_misr         (checkpoint_misr),
    .signature_write_valid   (signature_write_valid),
    .signature_write_address (signature_write_address),
    .signature_write_data    (signature_write_data),
    .signature_write_ready   (signature_write_ready),
    .log_read_valid          (log_read_valid),
    .log_read_address        (log_read_address),
    .log_read_ready          (log_read_ready),
    .log_data_valid          (log_data_valid),
    .log_data                (log_data),
    .log_clear               (log_clear),
    .log_count               (log_count),
    .log_overflow            (log_overflow)
  );

  // Memory enables only for a test or a packet access
  // The macros' enables are named inside the property alone, so that synthesis, which leaves assertions out,
  // never meets a reference across a module boundary
  assert property (@(posedge clk_core) disable iff (!core_rst_n)
    ((|u_fetch.bank_access) | u_scheduler.u_header.access | u_checker.u_signature.access | u_checker.u_log_low.access)
    |-> status_running || stream_busy || check_busy
        || (load_valid | header_write_valid | signature_write_valid | log_read_valid)
        || $past(load_valid | header_write_valid | signature_write_valid | log_read_valid)
        || $past(load_valid | header_write_valid | signature_write_valid | log_read_valid, 2));

endmodule
