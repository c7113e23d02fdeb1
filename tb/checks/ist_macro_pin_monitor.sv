// Input pins of one SRAM macro and the enable of its clock gate, held to changes at clk_core rising edges
module ist_macro_pin_monitor #(
  parameter string KIND = "macro",
  parameter int    ADDRESS_BITS = 9,
  parameter int    DATA_BITS = 64
) (
  input logic                    clk_core,
  input logic                    rst_core_n,
  input logic                    test_mode,
  input logic                    gate_enable,
  input logic                    A_MEN,
  input logic                    A_WEN,
  input logic                    A_REN,
  input logic [ADDRESS_BITS-1:0] A_ADDR,
  input logic [DATA_BITS-1:0]    A_DIN,
  input logic                    A_DLY,
  input logic [DATA_BITS-1:0]    A_BM,
  input logic                    A_BIST_CLK,
  input logic                    A_BIST_EN,
  input logic                    A_BIST_MEN,
  input logic                    A_BIST_WEN,
  input logic                    A_BIST_REN,
  input logic [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input logic [DATA_BITS-1:0]    A_BIST_DIN,
  input logic [DATA_BITS-1:0]    A_BIST_BM
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PINS = 16;
  localparam int REPORTED = 1000;
  localparam string NAMES[PINS] = '{"gate enable", "A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DLY", "A_BM",
                                    "A_BIST_CLK", "A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
                                    "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"};

  string          path;
  longint         edge_at = -1;
  longint         pending_at = -1;
  bit [PINS-1:0]  pending_pins = '0;
  bit             pending_reset = 1'b0;
  longint         counted_at = -1;
  longint         edge_changes = 0;
  longint         stray_changes = 0;
  longint         test_mode_changes = 0;
  longint         pin_changes[PINS];

  initial begin
    path = $sformatf("%m");
    foreach (pin_changes[i]) pin_changes[i] = 0;
  end

  function automatic string pin_list(bit [PINS-1:0] pins);
    string text = "";
    for (int i = 0; i < PINS; i++)
      if (pins[i]) text = text == "" ? NAMES[i] : {text, ", ", NAMES[i]};
    return text;
  endfunction

  function automatic void count_edge(longint now);
    if (counted_at != now) edge_changes++;
    counted_at = now;
  endfunction

  // A change not matched by a clk_core edge within its own time step
  function automatic void settle();
    string since;
    stray_changes++;
    since = edge_at < 0 ? "before the first clk_core edge"
          : $sformatf("%0.3f ns after the clk_core edge at %0.3f ns", real'(pending_at - edge_at) / 1000.0, real'(edge_at) / 1000.0);
    if (stray_changes <= REPORTED)
      $display("MACRO PINS FAIL %s: %s changed at %0.3f ns, %s, rst_core_n %b", path, pin_list(pending_pins),
               real'(pending_at) / 1000.0, since, pending_reset);
    pending_at = -1;
    pending_pins = '0;
  endfunction

  // The edge and the flops that it clocks share a time step, in either order of their delta cycles, so a change
  // is judged only once its time step has ended: at the next edge, the next change or the end of the run.
  function automatic void changed(int pin);
    longint now = $time;
    if (now == 0) return;
    if (pending_at >= 0 && pending_at != now) settle();
    if (test_mode !== 1'b0) begin
      test_mode_changes++;
      return;
    end
    pin_changes[pin]++;
    if (edge_at == now) begin
      count_edge(now);
    end else begin
      if (pending_at != now) pending_reset = rst_core_n;
      pending_at = now;
      pending_pins[pin] = 1'b1;
    end
  endfunction

  always @(posedge clk_core) begin
    if (pending_at == $time) begin
      count_edge($time);
      pending_at = -1;
      pending_pins = '0;
    end else if (pending_at >= 0) begin
      settle();
    end
    edge_at = $time;
  end

  always @(gate_enable) changed(0);
  always @(A_MEN)       changed(1);
  always @(A_WEN)       changed(2);
  always @(A_REN)       changed(3);
  always @(A_ADDR)      changed(4);
  always @(A_DIN)       changed(5);
  always @(A_DLY)       changed(6);
  always @(A_BM)        changed(7);
  always @(A_BIST_CLK)  changed(8);
  always @(A_BIST_EN)   changed(9);
  always @(A_BIST_MEN)  changed(10);
  always @(A_BIST_WEN)  changed(11);
  always @(A_BIST_REN)  changed(12);
  always @(A_BIST_ADDR) changed(13);
  always @(A_BIST_DIN)  changed(14);
  always @(A_BIST_BM)   changed(15);

  final begin
    string counts = "";
    if (pending_at >= 0) settle();
    for (int i = 0; i < 6; i++) counts = {counts, $sformatf(" %s %0d", NAMES[i], pin_changes[i])};
    $display("MACRO PINS %s %s: changes at %0d clk_core edges, %0d off an edge, %0d in test mode;%s",
             KIND, path, edge_changes, stray_changes, test_mode_changes, counts);
  end

endmodule
