// 64-point streaming FFT

module sde_fft64 (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic [5:0]         in_index,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  output logic               out_valid,
  output logic [5:0]         out_index,
  output logic signed [21:0] out_re,
  output logic signed [21:0] out_im,
  output logic               busy
);

  logic               a1_valid;
  logic [5:0]         a1_index;
  logic signed [16:0] a1_re;
  logic signed [16:0] a1_im;
  logic               a1_busy;
  logic               a2_valid;
  logic [5:0]         a2_index;
  logic signed [17:0] a2_re;
  logic signed [17:0] a2_im;
  logic               a2_busy;
  logic               t1_valid;
  logic [5:0]         t1_index;
  logic signed [18:0] t1_re;
  logic signed [18:0] t1_im;
  logic               t1_busy;
  logic               b1_valid;
  logic [5:0]         b1_index;
  logic signed [19:0] b1_re;
  logic signed [19:0] b1_im;
  logic               b1_busy;
  logic               b2_valid;
  logic [5:0]         b2_index;
  logic signed [20:0] b2_re;
  logic signed [20:0] b2_im;
  logic               b2_busy;
  logic               t2_valid;
  logic [5:0]         t2_index;
  logic signed [20:0] t2_re;
  logic signed [20:0] t2_im;
  logic               t2_busy;
  logic               c1_valid;
  logic [5:0]         c1_index;
  logic signed [21:0] c1_re;
  logic signed [21:0] c1_im;
  logic               c1_busy;
  logic               c2_busy;

  // Step A: samples 32 and 16 apart
  sde_fft_stage #(.WIDTH_IN(16), .WIDTH_OUT(17), .DELAY(32), .ROTATE(1'b0)) u_stage_a1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_index  (in_index),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (a1_valid),
    .out_index (a1_index),
    .out_re    (a1_re),
    .out_im    (a1_im),
    .busy      (a1_busy)
  );

  sde_fft_stage #(.WIDTH_IN(17), .WIDTH_OUT(18), .DELAY(16), .ROTATE(1'b1)) u_stage_a2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (a1_valid),
    .in_index  (a1_index),
    .in_re     (a1_re),
    .in_im     (a1_im),
    .out_valid (a2_valid),
    .out_index (a2_index),
    .out_re    (a2_re),
    .out_im    (a2_im),
    .busy      (a2_busy)
  );

  sde_twiddle_mult #(.WIDTH_IN(18), .WIDTH_OUT(19), .STEP(1)) u_twiddle_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (a2_valid),
    .in_index  (a2_index),
    .in_re     (a2_re),
    .in_im     (a2_im),
    .out_valid (t1_valid),
    .out_index (t1_index),
    .out_re    (t1_re),
    .out_im    (t1_im),
    .busy      (t1_busy)
  );

  // Step B: samples 8 and 4 apart
  sde_fft_stage #(.WIDTH_IN(19), .WIDTH_OUT(20), .DELAY(8), .ROTATE(1'b0)) u_stage_b1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (t1_valid),
    .in_index  (t1_index),
    .in_re     (t1_re),
    .in_im     (t1_im),
    .out_valid (b1_valid),
    .out_index (b1_index),
    .out_re    (b1_re),
    .out_im    (b1_im),
    .busy      (b1_busy)
  );

  sde_fft_stage #(.WIDTH_IN(20), .WIDTH_OUT(21), .DELAY(4), .ROTATE(1'b1)) u_stage_b2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (b1_valid),
    .in_index  (b1_index),
    .in_re     (b1_re),
    .in_im     (b1_im),
    .out_valid (b2_valid),
    .out_index (b2_index),
    .out_re    (b2_re),
    .out_im    (b2_im),
    .busy      (b2_busy)
  );

  // The second twiddle product stays at 21 bits because every part is below 2^20 here
  sde_twiddle_mult #(.WIDTH_IN(21), .WIDTH_OUT(21), .STEP(2)) u_twiddle_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (b2_valid),
    .in_index  (b2_index),
    .in_re     (b2_re),
    .in_im     (b2_im),
    .out_valid (t2_valid),
    .out_index (t2_index),
    .out_re    (t2_re),
    .out_im    (t2_im),
    .busy      (t2_busy)
  );

  // Step C: samples 2 and 1 apart
  sde_fft_stage #(.WIDTH_IN(21), .WIDTH_OUT(22), .DELAY(2), .ROTATE(1'b0)) u_stage_c1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (t2_valid),
    .in_index  (t2_index),
    .in_re     (t2_re),
    .in_im     (t2_im),
    .out_valid (c1_valid),
    .out_index (c1_index),
    .out_re    (c1_re),
    .out_im    (c1_im),
    .busy      (c1_busy)
  );

  // Outputs stay below 2^21, so the last stage does not grow
  sde_fft_stage #(.WIDTH_IN(22), .WIDTH_OUT(22), .DELAY(1), .ROTATE(1'b1)) u_stage_c2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (c1_valid),
    .in_index  (c1_index),
    .in_re     (c1_re),
    .in_im     (c1_im),
    .out_valid (out_valid),
    .out_index (out_index),
    .out_re    (out_re),
    .out_im    (out_im),
    .busy      (c2_busy)
  );

  assign busy = a1_busy | a2_busy | t1_busy | b1_busy | b2_busy | t2_busy | c1_busy | c2_busy;

endmodule
