// Hann window

module sde_window (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [5:0]         in_index,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic [5:0]         out_index,
  output logic signed [15:0] out_re,
  output logic signed [15:0] out_im,
  output logic               busy
);

  // h[n], unsigned
  function automatic logic [15:0] hann(input logic [5:0] sample);
    case (sample)
      6'd0 : hann = 16'd0;
      6'd1 : hann = 16'd79;
      6'd2 : hann = 16'd315;
      6'd3 : hann = 16'd705;
      6'd4 : hann = 16'd1247;
      6'd5 : hann = 16'd1935;
      6'd6 : hann = 16'd2761;
      6'd7 : hann = 16'd3719;
      6'd8 : hann = 16'd4799;
      6'd9 : hann = 16'd5990;
      6'd10: hann = 16'd7281;
      6'd11: hann = 16'd8660;
      6'd12: hann = 16'd10114;
      6'd13: hann = 16'd11628;
      6'd14: hann = 16'd13187;
      6'd15: hann = 16'd14778;
      6'd16: hann = 16'd16384;
      6'd17: hann = 16'd17989;
      6'd18: hann = 16'd19580;
      6'd19: hann = 16'd21139;
      6'd20: hann = 16'd22653;
      6'd21: hann = 16'd24107;
      6'd22: hann = 16'd25486;
      6'd23: hann = 16'd26777;
      6'd24: hann = 16'd27968;
      6'd25: hann = 16'd29048;
      6'd26: hann = 16'd30006;
      6'd27: hann = 16'd30832;
      6'd28: hann = 16'd31520;
      6'd29: hann = 16'd32062;
      6'd30: hann = 16'd32452;
      6'd31: hann = 16'd32688;
      6'd32: hann = 16'd32767;
      6'd33: hann = 16'd32688;
      6'd34: hann = 16'd32452;
      6'd35: hann = 16'd32062;
      6'd36: hann = 16'd31520;
      6'd37: hann = 16'd30832;
      6'd38: hann = 16'd30006;
      6'd39: hann = 16'd29048;
      6'd40: hann = 16'd27968;
      6'd41: hann = 16'd26777;
      6'd42: hann = 16'd25486;
      6'd43: hann = 16'd24107;
      6'd44: hann = 16'd22653;
      6'd45: hann = 16'd21139;
      6'd46: hann = 16'd19580;
      6'd47: hann = 16'd17989;
      6'd48: hann = 16'd16384;
      6'd49: hann = 16'd14778;
      6'd50: hann = 16'd13187;
      6'd51: hann = 16'd11628;
      6'd52: hann = 16'd10114;
      6'd53: hann = 16'd8660;
      6'd54: hann = 16'd7281;
      6'd55: hann = 16'd5990;
      6'd56: hann = 16'd4799;
      6'd57: hann = 16'd3719;
      6'd58: hann = 16'd2761;
      6'd59: hann = 16'd1935;
      6'd60: hann = 16'd1247;
      6'd61: hann = 16'd705;
      6'd62: hann = 16'd315;
      6'd63: hann = 16'd79;
    endcase
  endfunction

  localparam int SLICE_BITS = 5;
  localparam logic signed [31:0] ROUNDING = 32'sd16384;

  logic [1:0]         valid_pipe;
  logic [5:0]         index_pipe [2];
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic [15:0]        coefficient;
  logic signed [21:0] re_part [3];
  logic signed [21:0] im_part [3];
  logic signed [31:0] sum_re;
  logic signed [31:0] sum_im;

  // Register the sample and its coefficient
  always_ff @(posedge clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
    coefficient <= hann(in_index);
  end

  // Partial products by three 5-bit coefficient slices, bit 15 being always zero
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      re_part[i] <= sample_re * signed'({1'b0, coefficient[SLICE_BITS*i +: SLICE_BITS]});
      im_part[i] <= sample_im * signed'({1'b0, coefficient[SLICE_BITS*i +: SLICE_BITS]});
    end
  end

  // Scale with rounding
  assign sum_re = (32'(re_part[2]) <<< (2 * SLICE_BITS)) + (32'(re_part[1]) <<< SLICE_BITS) + 32'(re_part[0]) + ROUNDING;
  assign sum_im = (32'(im_part[2]) <<< (2 * SLICE_BITS)) + (32'(im_part[1]) <<< SLICE_BITS) + 32'(im_part[0]) + ROUNDING;

  always_ff @(posedge clk) begin
    out_re <= 16'(sum_re >>> 15);
    out_im <= 16'(sum_im >>> 15);
  end

  // Valid and sample pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      index_pipe[0] <= '0;
      index_pipe[1] <= '0;
      out_valid <= 1'b0;
      out_index <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
      index_pipe[0] <= in_index;
      index_pipe[1] <= index_pipe[0];
      out_valid <= valid_pipe[1];
      out_index <= index_pipe[1];
    end
  end

  assign busy = |valid_pipe | out_valid;

endmodule
