// One side of the packet-port reset handshake. Each side shows the other an alive flag and an up flag.
// After its own reset a side waits until the partner is seen not up, which means the partner has
// cleared its pointers, and then raises alive. A side is up while the partner is seen alive, and an up
// side that sees the partner's alive flag fall clears its pointers and waits for it to rise again.
module ist_link_control (
  input  logic clk,
  input  logic rst_n,
  input  logic partner_alive,
  input  logic partner_up,
  output logic alive,
  output logic up,
  output logic open,
  output logic enter,
  output logic leave
);

  logic [1:0] settle;
  logic       partner_alive_seen;
  logic       partner_up_seen;

  ist_sync #(
    .WIDTH (2)
  ) u_partner_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({partner_alive, partner_up}),
    .q     ({partner_alive_seen, partner_up_seen})
  );

  // The synchronizer reads zero for two cycles after our own reset, so it is not trusted until then
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign enter   = alive & ~up & partner_alive_seen;
  assign leave   = up & ~partner_alive_seen;
  assign open    = up & partner_alive_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 1'b0;
      up    <= 1'b0;
    end else begin
      if (settle[1] && !partner_up_seen) begin
        alive <= 1'b1;
      end
      up <= open | enter;
    end
  end

endmodule
