// Shared types, stream arithmetic and check bookkeeping of the testbench
package ist_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Request types
  localparam logic [3:0] REG_WRITE       = 4'd1;
  localparam logic [3:0] REG_READ        = 4'd2;
  localparam logic [3:0] DESC_WRITE      = 4'd3;
  localparam logic [3:0] DESC_READ       = 4'd4;
  localparam logic [3:0] HEADER_WRITE    = 4'd5;
  localparam logic [3:0] SIGNATURE_WRITE = 4'd6;
  localparam logic [3:0] PATTERN_LOAD    = 4'd7;
  localparam logic [3:0] LOG_READ        = 4'd8;

  // Reply types
  localparam logic [3:0] REPLY_ACK   = 4'hA;
  localparam logic [3:0] REPLY_DATA  = 4'hB;
  localparam logic [3:0] REPLY_EVENT = 4'hE;

  // Reply status
  localparam int STATUS_OK      = 0;
  localparam int STATUS_ADDRESS = 1;
  localparam int STATUS_FRAMING = 2;
  localparam int STATUS_TYPE    = 3;

  // Event codes
  localparam int TEST_PASS       = 1;
  localparam int TEST_FAIL       = 2;
  localparam int WAKE_ABORT      = 3;
  localparam int QUIESCE_TIMEOUT = 4;
  localparam int DEADLINE_MISS   = 5;
  localparam int RELEASE_TIMEOUT = 6;
  localparam int RESET_CORE      = 7;
  localparam int RESET_FABRIC    = 8;

  // Register indices
  localparam int REGISTER_ID              = 0;
  localparam int REGISTER_CONTROL         = 1;
  localparam int REGISTER_STATUS          = 2;
  localparam int REGISTER_TIMEBASE        = 3;
  localparam int REGISTER_QUIESCE_TIMEOUT = 4;
  localparam int REGISTER_RELEASE_TIMEOUT = 5;
  localparam int REGISTER_RETRY_DELAY     = 6;
  localparam int REGISTER_LAST_RESULT     = 7;

  localparam logic [47:0] TIME_MASK = 48'hFFFF_FFFF_FFFF;

  // Check bookkeeping
  int    error_count = 0;
  int    check_count = 0;
  string first_error = "";
  int    print_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) first_error = message;
    if (error_count <= print_limit) $display("%0.1f ns CHECK FAIL %s", $realtime, message);
  endfunction

  function automatic void check(bit condition, string message);
    check_count++;
    if (!condition) fail(message);
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  // Event names for messages
  function automatic string event_name(int code);
    case (code)
      TEST_PASS:       return "TEST_PASS";
      TEST_FAIL:       return "TEST_FAIL";
      WAKE_ABORT:      return "WAKE_ABORT";
      QUIESCE_TIMEOUT: return "QUIESCE_TIMEOUT";
      DEADLINE_MISS:   return "DEADLINE_MISS";
      RELEASE_TIMEOUT: return "RELEASE_TIMEOUT";
      RESET_CORE:      return "RESET_CORE";
      RESET_FABRIC:    return "RESET_FABRIC";
      default:         return $sformatf("code %0d", code);
    endcase
  endfunction

  // Times modulo 2^48
  function automatic logic [47:0] time_add(logic [47:0] a, longint b);
    logic [63:0] sum;
    sum = {16'b0, a} + 64'(b);
    return sum[47:0];
  endfunction

  function automatic longint time_difference(logic [47:0] later, logic [47:0] earlier);
    logic [47:0] difference;
    difference = later - earlier;
    if (difference[47]) return longint'({16'hFFFF, difference});
    return longint'({16'h0000, difference});
  endfunction

  // Stream arithmetic
  function automatic logic [63:0] ring_step(logic [63:0] ring, logic [31:0] slice);
    logic [63:0] injection;
    injection = '0;
    for (int j = 0; j < 32; j++) injection[2 * j] = slice[j];
    return {ring[62:0], 1'b0} ^ (ring[63] ? 64'h1B : 64'h0) ^ injection;
  endfunction

  function automatic logic [127:0] phase_shift(logic [63:0] ring);
    logic [127:0] channels;
    for (int k = 0; k < 128; k++) begin
      int h;
      h = k / 64;
      channels[k] = ring[k % 64] ^ ring[(5 * k + 17 + 5 * h) % 64] ^ ring[(21 * k + 37 + 9 * h) % 64];
    end
    return channels;
  endfunction

  function automatic logic [63:0] misr_step(logic [63:0] misr, logic [127:0] observed);
    logic [63:0] compacted;
    for (int i = 0; i < 64; i++) compacted[i] = observed[2 * i] ^ observed[2 * i + 1];
    return {misr[62:0], 1'b0} ^ (misr[63] ? 64'h1B : 64'h0) ^ compacted;
  endfunction

  function automatic int bit_count(logic [63:0] value);
    int total;
    total = 0;
    for (int i = 0; i < 64; i++) total += int'(value[i]);
    return total;
  endfunction

  // Pattern set read from a case file
  class pattern_set;
    string       name;
    int          header_index;
    logic [63:0] header;
    int          start_address;
    int          pattern_count;
    int          chain_length;
    int          interval;
    int          signature_base;
    logic [63:0] words[$];
    logic [63:0] golden[$];
    logic [63:0] fault_location[$];
    logic [63:0] fault_bitmap[$];

    function int stride();
      return 2 + chain_length / 2;
    endfunction

    function logic [127:0] mask(int window);
      int base;
      base = window * stride();
      return {words[base + 1], words[base]};
    endfunction

    function logic [31:0] slice(int pattern, int shift);
      logic [63:0] word;
      word = words[pattern * stride() + 2 + shift / 2];
      return (shift % 2 == 1) ? word[63:32] : word[31:0];
    endfunction

    function bit checkpoint_after(int window);
      if (window < 1 || window > pattern_count) return 0;
      return (interval != 0 && window % interval == 0) || window == pattern_count;
    endfunction

    function int shift_total();
      return (pattern_count + 1) * chain_length;
    endfunction

    function logic [63:0] header_at_rate(int rate);
      logic [63:0] value;
      value = header;
      value[35:34] = rate[1:0];
      return value;
    endfunction

    function int fault_pattern(int index);
      return int'(fault_location[index][63:48]);
    endfunction

    function int fault_chain(int index);
      return int'(fault_location[index][47:32]);
    endfunction

    function int fault_cell(int index);
      return int'(fault_location[index][31:16]);
    endfunction
  endclass

  // What a core model does in its next tests
  class core_plan;
    pattern_set set;
    int         rate = 0;
    bit         armed = 0;
    bit         fault_enable = 0;
    int         fault_pattern = 0;
    int         fault_chain = 0;
    int         fault_cell = 0;
    int         ack_delay = 2;
    bit         ack_never = 0;
    int         release_delay = 6;
    bit         release_hold = 0;
    bit         wake_held = 0;
    int         wake_after_shifts = -1;
    bit         cut_expected = 0;
    bit         timeout_expected = 0;

    // Acknowledge driven by the run, which changes ack_level between clock edges. The model puts it on
    // the port at the next edge, for and between tests alike.
    bit         ack_scripted = 0;
    bit         ack_level = 0;

    function int divider();
      case (rate)
        0:       return 1;
        1:       return 2;
        default: return 4;
      endcase
    endfunction
  endclass

  // What a core model saw in one test
  class test_record;
    int          core;
    string       set_name;
    realtime     first_pulse_time;
    realtime     last_pulse_time;
    realtime     request_fall_time;
    realtime     ack_fall_time;
    longint      request_cycles = 0;
    int          pulses = 0;
    int          shifts = 0;
    int          captures = 0;
    int          stall_cycles = 0;
    int          spacing_errors = 0;
    int          chain_in_errors = 0;
    int          checkpoints = 0;
    int          failing = 0;
    logic [63:0] mismatches = '0;
    bit          acknowledged = 0;
    bit          isolated = 0;
    bit          complete = 0;
    bit          aborted = 0;
    bit          cut = 0;
    int          release_latency = -1;
  endclass

  class core_log;
    int         started = 0;
    test_record current;
    test_record finished[$];
  endclass

  core_plan plans[4];
  core_log  logs[4];

  // Request waiting for the ingress port
  class request_packet;
    logic [63:0] words[$];
    int          serial;
    int          position = 0;
  endclass

  // Packets seen on the egress port
  class reply_packet;
    logic [63:0] header;
    logic [63:0] payload[$];
    bit          cut = 0;
    int          gap_cycles = 0;
    realtime     offered;

    function int kind();
      return int'(header[63:60]);
    endfunction

    function int tag();
      return int'(header[59:52]);
    endfunction

    function int length();
      return int'(header[51:40]);
    endfunction

    function int status();
      return int'(header[39:32]);
    endfunction
  endclass

  // Reply a request should get
  class expectation;
    int          serial;
    logic [3:0]  kind;
    int          length;
    logic [31:0] address;
    logic [7:0]  tag;
    int          status;
    string       label;
    logic [63:0] data[$];
    logic [63:0] data_mask[$];
  endclass

  // Scheduling scenario read from a case file
  class scenario;
    logic [47:0] timebase;
    logic [63:0] word0[$];
    logic [63:0] word1[$];
    logic [63:0] word2[$];
    int          order[$];
  endclass

  class event_packet;
    logic [63:0] header;
    logic [63:0] payload;
    realtime     arrival;

    function int code();
      return int'(header[39:32]);
    endfunction

    function int descriptor();
      return int'(header[31:24]);
    endfunction

    function int set();
      return int'(header[23:16]);
    endfunction

    function int failures();
      return int'(header[15:8]);
    endfunction

    function int core();
      return int'(header[1:0]);
    endfunction

    function logic [47:0] timebase();
      return payload[47:0];
    endfunction

    function string describe();
      return $sformatf("%s descriptor %0d core %0d set %0d failures %0d time %0d",
                       event_name(code()), descriptor(), core(), set(), failures(), timebase());
    endfunction
  endclass

  // Case files, read once by the testbench top
  pattern_set  sets[string];
  scenario     scenarios[string];
  logic [31:0] outcome_steps[$];

endpackage
