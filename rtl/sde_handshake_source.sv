// Four-phase request source

module sde_handshake_source (
  input  logic clk,
  input  logic rst_n,
  input  logic settled,
  input  logic start,
  input  logic cancel,
  input  logic ack,
  output logic req,
  output logic ready,
  output logic done
);

  logic ack_seen;
  logic draining;

  sde_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_seen)
  );

  assign ready = !req && !draining;
  assign done = req && ack_seen && !cancel;

  // Start draining after reset, because the other side may still hold the
  // acknowledge of a request that this reset abandoned.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
      draining <= 1'b1;
    end else if (req) begin
      if (ack_seen || cancel) begin
        req <= 1'b0;
        draining <= 1'b1;
      end
    end else if (draining) begin
      if (settled && !ack_seen) begin
        draining <= 1'b0;
      end
    end else if (start) begin
      req <= 1'b1;
    end
  end

endmodule
