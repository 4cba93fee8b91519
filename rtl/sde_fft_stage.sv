// Radix-2 SDF butterfly stage

module sde_fft_stage #(
  parameter int WIDTH_IN  = 16,
  parameter int WIDTH_OUT = 17,
  parameter int DELAY     = 32,
  parameter bit ROTATE    = 1'b0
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

  localparam int SELECT_BIT = $clog2(DELAY);

  logic                        second_half;
  logic                        rotate;
  logic signed [WIDTH_OUT-1:0] wide_re;
  logic signed [WIDTH_OUT-1:0] wide_im;
  logic signed [WIDTH_OUT-1:0] x_re;
  logic signed [WIDTH_OUT-1:0] x_im;
  logic signed [WIDTH_OUT-1:0] delay_re [DELAY];
  logic signed [WIDTH_OUT-1:0] delay_im [DELAY];
  logic signed [WIDTH_OUT-1:0] early_re;
  logic signed [WIDTH_OUT-1:0] early_im;
  logic signed [WIDTH_OUT-1:0] feedback_re;
  logic signed [WIDTH_OUT-1:0] feedback_im;
  logic signed [WIDTH_OUT-1:0] result_re;
  logic signed [WIDTH_OUT-1:0] result_im;
  logic                        frame_pending;

  assign second_half = in_index[SELECT_BIT];
  assign wide_re = WIDTH_OUT'(in_re);
  assign wide_im = WIDTH_OUT'(in_im);

  // Multiply by -j ahead of the second butterfly of a radix-4 step
  generate
    if (ROTATE) begin : g_rotate
      assign rotate = in_index[SELECT_BIT + 1] & in_index[SELECT_BIT];
    end else begin : g_plain
      assign rotate = 1'b0;
    end
  endgenerate

  assign x_re = rotate ? wide_im : wide_re;
  assign x_im = rotate ? -wide_re : wide_im;

  // Pair each sample with the one DELAY earlier
  assign early_re = delay_re[DELAY - 1];
  assign early_im = delay_im[DELAY - 1];

  assign feedback_re = second_half ? early_re - x_re : x_re;
  assign feedback_im = second_half ? early_im - x_im : x_im;
  assign result_re = second_half ? early_re + x_re : early_re;
  assign result_im = second_half ? early_im + x_im : early_im;

  // Feedback delay line
  always_ff @(posedge clk) begin
    delay_re[0] <= feedback_re;
    delay_im[0] <= feedback_im;
    for (int i = 1; i < DELAY; i++) begin
      delay_re[i] <= delay_re[i - 1];
      delay_im[i] <= delay_im[i - 1];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    out_re <= result_re;
    out_im <= result_im;
  end

  // The output runs DELAY samples behind the input. A frame's valid bit is
  // taken at its first input sample and handed on at its first output sample.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_pending <= 1'b0;
      out_valid <= 1'b0;
      out_index <= '0;
    end else begin
      if (in_index == 6'd0) begin
        frame_pending <= in_valid;
      end
      if (in_index == 6'(DELAY)) begin
        out_valid <= frame_pending;
      end
      out_index <= in_index - 6'(DELAY);
    end
  end

  assign busy = frame_pending | out_valid;

endmodule
