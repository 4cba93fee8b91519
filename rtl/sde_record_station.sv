// Solver-to-tracker station

module sde_record_station (
  input  logic        clk,

  input  logic [15:0] in_vx,
  input  logic [15:0] in_vz,
  input  logic        in_saturated,
  input  logic [31:0] in_speed,
  input  logic [12:0] in_region,
  input  logic [5:0]  in_window,
  input  logic [1:0]  in_slice,
  input  logic [3:0]  in_no_flow,

  output logic [15:0] out_vx,
  output logic [15:0] out_vz,
  output logic        out_saturated,
  output logic [31:0] out_speed,
  output logic [12:0] out_region,
  output logic [5:0]  out_window,
  output logic [1:0]  out_slice,
  output logic [3:0]  out_no_flow
);

  // The tracker's own stage selects qualify the record, so it crosses without a valid bit.
  always_ff @(posedge clk) begin
    out_vx <= in_vx;
    out_vz <= in_vz;
    out_saturated <= in_saturated;
    out_speed <= in_speed;
    out_region <= in_region;
    out_window <= in_window;
    out_slice <= in_slice;
    out_no_flow <= in_no_flow;
  end

endmodule
