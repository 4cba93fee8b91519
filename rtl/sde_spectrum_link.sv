// Spectrum link output registers

module sde_spectrum_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [5:0]  in_slot,
  input  logic [47:0] in_power,
  input  logic [1:0]  in_angle,
  input  logic [5:0]  in_window,
  input  logic [12:0] in_region,
  input  logic        in_gen,
  output logic [47:0] sp_power,
  output logic [5:0]  sp_bin,
  output logic [1:0]  sp_angle,
  output logic [5:0]  sp_window,
  output logic [12:0] sp_region,
  output logic        sp_gen,
  output logic        sp_valid
);

  logic [5:0] bin;

  // The FFT leaves bins in bit-reversed order
  assign bin = {in_slot[0], in_slot[1], in_slot[2], in_slot[3], in_slot[4], in_slot[5]};

  // Hold every field at zero between bins
  always_ff @(posedge clk) begin
    if (!rst_n || !in_valid) begin
      sp_power <= '0;
      sp_bin <= '0;
      sp_angle <= '0;
      sp_window <= '0;
      sp_region <= '0;
      sp_gen <= 1'b0;
      sp_valid <= 1'b0;
    end else begin
      sp_power <= in_power;
      sp_bin <= bin;
      sp_angle <= in_angle;
      sp_window <= in_window;
      sp_region <= in_region;
      sp_gen <= in_gen;
      sp_valid <= 1'b1;
    end
  end

endmodule
