// Packet port between the fabric and the command unit, with an asynchronous FIFO in each direction.
// Each clock domain runs its own side of a reset handshake, so a reset of one domain alone clears the
// pointers of both sides before either port moves a word again. The fabric side keeps the packet framing
// across a core reset: it drops the rest of a cut request and closes a cut reply with a last word.
module ist_packet_port (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        test_enable,

  // Fabric ports
  input  logic [63:0] pkt_in_data,
  input  logic        pkt_in_last,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  output logic [63:0] pkt_out_data,
  output logic        pkt_out_last,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,

  // Ingress to the command unit
  output logic        in_valid,
  output logic [63:0] in_data,
  output logic        in_last,
  input  logic        in_ready,
  output logic        fabric_reset_seen,

  // Egress from the command unit
  input  logic        out_valid,
  input  logic [63:0] out_data,
  input  logic        out_last,
  output logic        out_ready
);

  // Handshake, core side
  logic core_alive;
  logic core_up;
  logic core_open;
  logic core_enter;
  logic core_leave;
  logic core_up_next;
  logic fabric_dropped;
  logic core_transfer;

  // Handshake, fabric side
  logic fabric_alive;
  logic fabric_up;
  logic fabric_open;
  logic fabric_enter;
  logic fabric_up_next;
  logic fabric_leave;

  // Ingress, fabric side
  logic        accept;
  logic        in_packet;
  logic        discard;
  logic        word_valid;
  logic        word_last;
  logic [63:0] word_data;
  logic [3:0]  ingress_level;

  // Egress, fabric side
  logic        egress_valid;
  logic [64:0] egress_word;
  logic        output_free;
  logic        close_pending;
  logic        close_load;
  logic        egress_load;
  logic        reply_open;
  logic [3:0]  egress_level;

  ist_link_control u_core_link (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .partner_alive (fabric_alive),
    .partner_up    (fabric_up),
    .alive         (core_alive),
    .up            (core_up),
    .open          (core_open),
    .enter         (core_enter),
    .leave         (core_leave)
  );

  ist_link_control u_fabric_link (
    .clk           (clk_fabric),
    .rst_n         (fabric_rst_n),
    .partner_alive (core_alive),
    .partner_up    (core_up),
    .alive         (fabric_alive),
    .up            (fabric_up),
    .open          (fabric_open),
    .enter         (fabric_enter),
    .leave         (fabric_leave)
  );

  // Pointers clear on the edge where a side leaves up, so the partner never sees them jump later
  assign core_up_next   = core_open | core_enter;
  assign fabric_up_next = fabric_open | fabric_enter;

  // Fabric reset notice
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fabric_dropped    <= 1'b0;
      fabric_reset_seen <= 1'b0;
    end else begin
      if (core_leave) begin
        fabric_dropped <= 1'b1;
      end else if (core_enter) begin
        fabric_dropped <= 1'b0;
      end
      fabric_reset_seen <= core_enter & fabric_dropped;
    end
  end

  // Nothing moves in the cycle of the notice, so the command unit can drop its state first
  assign core_transfer = core_open & ~fabric_reset_seen;

  // Ingress port register
  assign accept = pkt_in_valid & pkt_in_ready;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      pkt_in_ready <= 1'b0;
      word_valid   <= 1'b0;
      in_packet    <= 1'b0;
      discard      <= 1'b0;
    end else begin
      pkt_in_ready <= fabric_up_next & (ingress_level <= 4'd5);
      word_valid   <= accept & ~discard;
      if (accept) begin
        in_packet <= ~pkt_in_last;
      end
      if (fabric_leave) begin
        discard <= accept ? ~pkt_in_last : in_packet;
      end else if (accept && pkt_in_last) begin
        discard <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (accept) begin
      word_data <= pkt_in_data;
      word_last <= pkt_in_last;
    end
  end

  ist_async_fifo u_ingress (
    .write_clk   (clk_fabric),
    .write_rst_n (fabric_rst_n),
    .write_clear (~fabric_up_next),
    .write_gate  (word_valid),
    .test_enable (test_enable),
    .write_push  (word_valid & fabric_up),
    .write_data  ({word_last, word_data}),
    .write_level (ingress_level),
    .read_clk    (clk_core),
    .read_rst_n  (core_rst_n),
    .read_clear  (~core_up_next),
    .read_open   (core_transfer),
    .read_valid  (in_valid),
    .read_data   ({in_last, in_data}),
    .read_pop    (in_valid & in_ready)
  );

  // Egress
  assign out_ready = core_transfer & ~egress_level[3];

  ist_async_fifo u_egress (
    .write_clk   (clk_core),
    .write_rst_n (core_rst_n),
    .write_clear (~core_up_next),
    .write_gate  (out_valid),
    .test_enable (test_enable),
    .write_push  (out_valid & out_ready),
    .write_data  ({out_last, out_data}),
    .write_level (egress_level),
    .read_clk    (clk_fabric),
    .read_rst_n  (fabric_rst_n),
    .read_clear  (~fabric_up_next),
    .read_open   (fabric_open),
    .read_valid  (egress_valid),
    .read_data   (egress_word),
    .read_pop    (egress_load)
  );

  // Egress output register
  assign output_free = pkt_out_ready | ~pkt_out_valid;
  assign close_load  = output_free & close_pending;
  assign egress_load = output_free & ~close_pending & egress_valid;

  always_ff @(posedge clk_fabric or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      pkt_out_valid <= 1'b0;
      pkt_out_last  <= 1'b0;
      pkt_out_data  <= '0;
      reply_open    <= 1'b0;
      close_pending <= 1'b0;
    end else begin
      if (output_free) begin
        pkt_out_valid <= close_pending | egress_valid;
      end
      if (close_load) begin
        pkt_out_last <= 1'b1;
        pkt_out_data <= '0;
        reply_open   <= 1'b0;
      end else if (egress_load) begin
        pkt_out_last <= egress_word[64];
        pkt_out_data <= egress_word[63:0];
        reply_open   <= ~egress_word[64];
      end
      // A reply cut by a core reset is closed once the word on the port has been taken
      close_pending <= (close_pending | (fabric_leave & reply_open)) & ~close_load;
    end
  end

endmodule
