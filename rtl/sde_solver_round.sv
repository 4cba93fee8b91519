// Rounding shift and saturation

module sde_solver_round (
  input  logic signed [24:0] value,
  input  logic [8:0]         shift_select,
  input  logic [7:0]         shift_mask,
  output logic signed [15:0] result,
  output logic               saturated
);

  // The sum already holds half a step, so a plain arithmetic shift rounds.
  // Each shift is formed apart and picked by the one-hot select.
  logic [15:0] picked;

  always_comb begin
    picked = '0;
    for (int step = 0; step <= 8; step++) begin
      if (shift_select[step]) begin
        picked = picked | value[step +: 16];
      end
    end
  end

  // A shift by s fits 16 bits when bits 23 down to 15+s agree with the sign.
  // Bit k of the mask is set for k < s, where bit 15+k lands in the result, so
  // the range check is one row of gates beside the shifter.
  logic [8:0] agree;
  logic       fits;

  always_comb begin
    for (int bit_index = 0; bit_index <= 8; bit_index++) begin
      agree[bit_index] = value[15 + bit_index] == value[24];
    end
  end

  assign fits = &(agree | {1'b0, shift_mask});

  // clamp to 16 bits
  assign saturated = !fits;
  assign result = fits ? signed'(picked) : (value[24] ? 16'sh8000 : 16'sh7fff);

endmodule
