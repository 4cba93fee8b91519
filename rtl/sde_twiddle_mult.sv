// Twiddle multiplier

module sde_twiddle_mult #(
  parameter int WIDTH_IN  = 18,
  parameter int WIDTH_OUT = 19,
  parameter int STEP      = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [5:0]                  in_index,
  input  logic signed [WIDTH_IN-1:0]  in_re,
  input  logic signed [WIDTH_IN-1:0]  in_im,
  output logic                        out_valid,
  output logic [5:0]                  out_index,
  output logic signed [WIDTH_OUT-1:0] out_re,
  output logic signed [WIDTH_OUT-1:0] out_im,
  output logic                        busy
);

  localparam int SLICE_BITS = 5;
  localparam int WIDTH_PRODUCT = WIDTH_IN + SLICE_BITS + 1;
  localparam int WIDTH_SUM = WIDTH_IN + 18;
  localparam logic signed [WIDTH_SUM-1:0] ROUNDING = WIDTH_SUM'(1 << 13);

  // T[e] as {real, imaginary}
  function automatic logic [31:0] twiddle(input logic [5:0] exponent);
    case (exponent)
      6'd0 : twiddle = {16'sd16384, 16'sd0};
      6'd1 : twiddle = {16'sd16305, -16'sd1606};
      6'd2 : twiddle = {16'sd16069, -16'sd3196};
      6'd3 : twiddle = {16'sd15679, -16'sd4756};
      6'd4 : twiddle = {16'sd15137, -16'sd6270};
      6'd5 : twiddle = {16'sd14449, -16'sd7723};
      6'd6 : twiddle = {16'sd13623, -16'sd9102};
      6'd7 : twiddle = {16'sd12665, -16'sd10394};
      6'd8 : twiddle = {16'sd11585, -16'sd11585};
      6'd9 : twiddle = {16'sd10394, -16'sd12665};
      6'd10: twiddle = {16'sd9102, -16'sd13623};
      6'd11: twiddle = {16'sd7723, -16'sd14449};
      6'd12: twiddle = {16'sd6270, -16'sd15137};
      6'd13: twiddle = {16'sd4756, -16'sd15679};
      6'd14: twiddle = {16'sd3196, -16'sd16069};
      6'd15: twiddle = {16'sd1606, -16'sd16305};
      6'd16: twiddle = {16'sd0, -16'sd16384};
      6'd17: twiddle = {-16'sd1606, -16'sd16305};
      6'd18: twiddle = {-16'sd3196, -16'sd16069};
      6'd19: twiddle = {-16'sd4756, -16'sd15679};
      6'd20: twiddle = {-16'sd6270, -16'sd15137};
      6'd21: twiddle = {-16'sd7723, -16'sd14449};
      6'd22: twiddle = {-16'sd9102, -16'sd13623};
      6'd23: twiddle = {-16'sd10394, -16'sd12665};
      6'd24: twiddle = {-16'sd11585, -16'sd11585};
      6'd25: twiddle = {-16'sd12665, -16'sd10394};
      6'd26: twiddle = {-16'sd13623, -16'sd9102};
      6'd27: twiddle = {-16'sd14449, -16'sd7723};
      6'd28: twiddle = {-16'sd15137, -16'sd6270};
      6'd29: twiddle = {-16'sd15679, -16'sd4756};
      6'd30: twiddle = {-16'sd16069, -16'sd3196};
      6'd31: twiddle = {-16'sd16305, -16'sd1606};
      6'd32: twiddle = {-16'sd16384, 16'sd0};
      6'd33: twiddle = {-16'sd16305, 16'sd1606};
      6'd34: twiddle = {-16'sd16069, 16'sd3196};
      6'd35: twiddle = {-16'sd15679, 16'sd4756};
      6'd36: twiddle = {-16'sd15137, 16'sd6270};
      6'd37: twiddle = {-16'sd14449, 16'sd7723};
      6'd38: twiddle = {-16'sd13623, 16'sd9102};
      6'd39: twiddle = {-16'sd12665, 16'sd10394};
      6'd40: twiddle = {-16'sd11585, 16'sd11585};
      6'd41: twiddle = {-16'sd10394, 16'sd12665};
      6'd42: twiddle = {-16'sd9102, 16'sd13623};
      6'd43: twiddle = {-16'sd7723, 16'sd14449};
      6'd44: twiddle = {-16'sd6270, 16'sd15137};
      6'd45: twiddle = {-16'sd4756, 16'sd15679};
      6'd46: twiddle = {-16'sd3196, 16'sd16069};
      6'd47: twiddle = {-16'sd1606, 16'sd16305};
      6'd48: twiddle = {16'sd0, 16'sd16384};
      6'd49: twiddle = {16'sd1606, 16'sd16305};
      6'd50: twiddle = {16'sd3196, 16'sd16069};
      6'd51: twiddle = {16'sd4756, 16'sd15679};
      6'd52: twiddle = {16'sd6270, 16'sd15137};
      6'd53: twiddle = {16'sd7723, 16'sd14449};
      6'd54: twiddle = {16'sd9102, 16'sd13623};
      6'd55: twiddle = {16'sd10394, 16'sd12665};
      6'd56: twiddle = {16'sd11585, 16'sd11585};
      6'd57: twiddle = {16'sd12665, 16'sd10394};
      6'd58: twiddle = {16'sd13623, 16'sd9102};
      6'd59: twiddle = {16'sd14449, 16'sd7723};
      6'd60: twiddle = {16'sd15137, 16'sd6270};
      6'd61: twiddle = {16'sd15679, 16'sd4756};
      6'd62: twiddle = {16'sd16069, 16'sd3196};
      6'd63: twiddle = {16'sd16305, 16'sd1606};
    endcase
  endfunction

  logic [5:0]                      exponent;
  logic [1:0]                      valid_pipe;
  logic [5:0]                      index_pipe [2];
  logic signed [WIDTH_IN-1:0]      a;
  logic signed [WIDTH_IN-1:0]      b;
  logic signed [15:0]              c;
  logic signed [15:0]              d;
  logic signed [SLICE_BITS:0]      c_low;
  logic signed [SLICE_BITS:0]      c_mid;
  logic signed [SLICE_BITS:0]      c_high;
  logic signed [SLICE_BITS:0]      d_low;
  logic signed [SLICE_BITS:0]      d_mid;
  logic signed [SLICE_BITS:0]      d_high;
  logic signed [WIDTH_PRODUCT-1:0] ac [3];
  logic signed [WIDTH_PRODUCT-1:0] bd [3];
  logic signed [WIDTH_PRODUCT-1:0] ad [3];
  logic signed [WIDTH_PRODUCT-1:0] bc [3];
  logic signed [WIDTH_SUM-1:0]     sum_re;
  logic signed [WIDTH_SUM-1:0]     sum_im;

  // Exponent of this step's twiddle from the sample's output slot
  generate
    if (STEP == 1) begin : g_step_a
      assign exponent = {in_index[4], in_index[5]} * in_index[3:0];
    end else begin : g_step_b
      assign exponent = 6'({in_index[2], in_index[3]} * in_index[1:0]) << 2;
    end
  endgenerate

  // Register the operands
  always_ff @(posedge clk) begin
    a <= in_re;
    b <= in_im;
    {c, d} <= twiddle(exponent);
  end

  // Split the twiddle parts into two unsigned 5-bit slices and a signed 6-bit top
  assign c_low = {1'b0, c[4:0]};
  assign c_mid = {1'b0, c[9:5]};
  assign c_high = c[15:10];
  assign d_low = {1'b0, d[4:0]};
  assign d_mid = {1'b0, d[9:5]};
  assign d_high = d[15:10];

  // Partial products
  always_ff @(posedge clk) begin
    ac[0] <= a * c_low;
    ac[1] <= a * c_mid;
    ac[2] <= a * c_high;
    bd[0] <= b * d_low;
    bd[1] <= b * d_mid;
    bd[2] <= b * d_high;
    ad[0] <= a * d_low;
    ad[1] <= a * d_mid;
    ad[2] <= a * d_high;
    bc[0] <= b * c_low;
    bc[1] <= b * c_mid;
    bc[2] <= b * c_high;
  end

  // Exact complex product, rounded to the output width
  assign sum_re = ((WIDTH_SUM'(ac[2]) - WIDTH_SUM'(bd[2])) <<< (2 * SLICE_BITS))
                + ((WIDTH_SUM'(ac[1]) - WIDTH_SUM'(bd[1])) <<< SLICE_BITS)
                + WIDTH_SUM'(ac[0]) - WIDTH_SUM'(bd[0]) + ROUNDING;
  assign sum_im = ((WIDTH_SUM'(ad[2]) + WIDTH_SUM'(bc[2])) <<< (2 * SLICE_BITS))
                + ((WIDTH_SUM'(ad[1]) + WIDTH_SUM'(bc[1])) <<< SLICE_BITS)
                + WIDTH_SUM'(ad[0]) + WIDTH_SUM'(bc[0]) + ROUNDING;

  always_ff @(posedge clk) begin
    out_re <= WIDTH_OUT'(sum_re >>> 14);
    out_im <= WIDTH_OUT'(sum_im >>> 14);
  end

  // Valid and slot pipeline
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
