// Spectral pipe

module sde_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [5:0]  in_sample,
  input  logic [31:0] in_data,
  input  logic [5:0]  in_window,
  input  logic [1:0]  in_angle,
  input  logic [1:0]  in_pixel,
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

  localparam int TAG_ENTRIES = 4;
  localparam logic [5:0] LAST_SLOT = 6'd63;

  typedef struct packed {
    logic        gen;
    logic [12:0] region;
    logic [5:0]  window;
    logic [1:0]  angle;
    logic [1:0]  pixel;
  } stream_tag_t;

  logic               pipe_clk;
  logic               pipe_active;
  logic               sample_valid;
  logic [5:0]         sample_index;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  stream_tag_t        sample_tag;
  logic               windowed_valid;
  logic [5:0]         windowed_index;
  logic signed [15:0] windowed_re;
  logic signed [15:0] windowed_im;
  logic               window_busy;
  logic               bin_valid;
  logic [5:0]         bin_slot;
  logic signed [21:0] bin_re;
  logic signed [21:0] bin_im;
  logic               fft_busy;
  logic [43:0]        bin_power;
  logic               sum_valid;
  logic               sum_last_pixel;
  logic [5:0]         sum_slot;
  logic [47:0]        sum_power;
  logic               accum_busy;
  stream_tag_t        tag_queue [TAG_ENTRIES];
  logic [1:0]         tag_write;
  logic [1:0]         tag_fft_read;
  logic [1:0]         tag_link_read;
  logic [1:0]         fft_pixel;

  // Input registers on the free-running clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_index <= '0;
    end else begin
      sample_valid <= in_valid;
      sample_index <= in_sample;
    end
  end

  always_ff @(posedge clk) begin
    sample_re <= in_data[31:16];
    sample_im <= in_data[15:0];
    sample_tag <= '{gen: in_gen, region: in_region, window: in_window, angle: in_angle, pixel: in_pixel};
  end

  // Gate the pipe while nothing is in flight
  assign pipe_active = sample_valid | window_busy | fft_busy | accum_busy | sp_valid;

  sde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Stream tags, written at a stream's first sample and read where its bins
  // leave the FFT and the accumulator. A stream's last bin leaves the link
  // 148 cycles after its first sample, so at most three streams share the
  // four entries.
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      tag_write <= '0;
      tag_fft_read <= '0;
      tag_link_read <= '0;
    end else begin
      if (sample_valid && sample_index == 6'd0) begin
        tag_write <= tag_write + 2'd1;
      end
      if (bin_valid && bin_slot == LAST_SLOT) begin
        tag_fft_read <= tag_fft_read + 2'd1;
      end
      if (sum_valid && sum_slot == LAST_SLOT) begin
        tag_link_read <= tag_link_read + 2'd1;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (sample_valid && sample_index == 6'd0) begin
      tag_queue[tag_write] <= sample_tag;
    end
  end

  assign fft_pixel = tag_queue[tag_fft_read].pixel;

  sde_window u_window (
    .clk       (pipe_clk),
    .rst_n     (rst_n),
    .in_valid  (sample_valid),
    .in_index  (sample_index),
    .in_re     (sample_re),
    .in_im     (sample_im),
    .out_valid (windowed_valid),
    .out_index (windowed_index),
    .out_re    (windowed_re),
    .out_im    (windowed_im),
    .busy      (window_busy)
  );

  sde_fft64 u_fft (
    .clk       (pipe_clk),
    .rst_n     (rst_n),
    .in_valid  (windowed_valid),
    .in_index  (windowed_index),
    .in_re     (windowed_re),
    .in_im     (windowed_im),
    .out_valid (bin_valid),
    .out_index (bin_slot),
    .out_re    (bin_re),
    .out_im    (bin_im),
    .busy      (fft_busy)
  );

  // The power takes four cycles, as long as the accumulator waits for it
  sde_power u_power (
    .clk       (pipe_clk),
    .in_re     (bin_re),
    .in_im     (bin_im),
    .out_power (bin_power)
  );

  sde_accum u_accum (
    .clk            (pipe_clk),
    .rst_n          (rst_n),
    .read_valid     (bin_valid),
    .read_bin       (bin_slot),
    .read_pixel     (fft_pixel),
    .power          (bin_power),
    .sum_valid      (sum_valid),
    .sum_last_pixel (sum_last_pixel),
    .sum_bin        (sum_slot),
    .sum            (sum_power),
    .busy           (accum_busy)
  );

  sde_spectrum_link u_link (
    .clk       (pipe_clk),
    .rst_n     (rst_n),
    .in_valid  (sum_valid & sum_last_pixel),
    .in_slot   (sum_slot),
    .in_power  (sum_power),
    .in_angle  (tag_queue[tag_link_read].angle),
    .in_window (tag_queue[tag_link_read].window),
    .in_region (tag_queue[tag_link_read].region),
    .in_gen    (tag_queue[tag_link_read].gen),
    .sp_power  (sp_power),
    .sp_bin    (sp_bin),
    .sp_angle  (sp_angle),
    .sp_window (sp_window),
    .sp_region (sp_region),
    .sp_gen    (sp_gen),
    .sp_valid  (sp_valid)
  );

endmodule
