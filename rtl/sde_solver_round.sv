// Rounding shift and saturation

module sde_solver_round (
  input  logic signed [24:0] value,
  input  logic [3:0]         shift,
  output logic signed [15:0] result,
  output logic               saturated
);

  logic signed [24:0] shifted;

  // The sum already holds half a step, so a plain arithmetic shift rounds.
  assign shifted = value >>> shift;

  // clamp to 16 bits
  always_comb begin
    if (shifted > 25'sd32767) begin
      result = 16'sh7fff;
      saturated = 1'b1;
    end else if (shifted < -25'sd32768) begin
      result = 16'sh8000;
      saturated = 1'b1;
    end else begin
      result = shifted[15:0];
      saturated = 1'b0;
    end
  end

endmodule
