// Frame-bus station

module sde_fbus_station
  import sde_pkg::*;
(
  input  logic                 clk,
  input  logic [FBUS_BITS-1:0] bus_in,
  output logic [FBUS_BITS-1:0] bus_out
);

  always_ff @(posedge clk) begin
    bus_out <= bus_in;
  end

endmodule
