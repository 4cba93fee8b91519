// Core settings copies

module sde_settings
  import sde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // bundle from the APB side, stable while settings_req is high
  input  logic                         settings_req,
  output logic                         settings_ack,
  input  logic [FLOOR_BITS-1:0]        bundle_floor,
  input  logic [1:0][ANGLES-1:0][15:0] bundle_p,
  input  logic [SHIFT_BITS-1:0]        bundle_shift,

  // generations
  input  logic [1:0] gen_busy,
  output logic       settings_valid,
  output logic       cur_gen,

  // copies by generation
  output logic [1:0][FLOOR_BITS-1:0]        cfg_floor,
  output logic [1:0][1:0][ANGLES-1:0][15:0] cfg_p,
  output logic [1:0][SHIFT_BITS-1:0]        cfg_shift
);

  logic request;
  logic accept;
  logic next_gen;

  sde_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_req),
    .q     (request)
  );

  // The new bundle overwrites the copy of the other generation, so it waits
  // until no block of that generation is in flight.
  assign next_gen = !cur_gen;
  assign accept = request && !settings_ack && !gen_busy[next_gen];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_ack <= 1'b0;
      settings_valid <= 1'b0;
      cur_gen <= 1'b0;
    end else if (accept) begin
      settings_ack <= 1'b1;
      settings_valid <= 1'b1;
      cur_gen <= next_gen;
    end else if (!request) begin
      settings_ack <= 1'b0;
    end
  end

  // write the copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_floor <= '0;
      cfg_p <= '0;
      cfg_shift <= '0;
    end else if (accept) begin
      cfg_floor[next_gen] <= bundle_floor;
      cfg_p[next_gen] <= bundle_p;
      cfg_shift[next_gen] <= bundle_shift;
    end
  end

endmodule
