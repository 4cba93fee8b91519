// Pipe unit testbench

module sde_pipe_tb;

  localparam int POINTS = 64;
  localparam int MAX_FRAMES = 4096;
  localparam int MAX_EXPECTED = 65536;
  localparam int FIRST_FRAME_CYCLE = POINTS;
  localparam int RESET_CYCLES = 10;
  localparam int MID_RESET_CYCLES = 4;
  localparam int PRINT_LIMIT = 10;

  // Frame kinds
  localparam logic [1:0] STREAM = 2'd1;
  localparam logic [1:0] STREAM_RESET = 2'd2;

  bit          clk;
  logic        rst_n;
  logic        in_valid;
  logic [5:0]  in_sample;
  logic [31:0] in_data;
  logic [5:0]  in_window;
  logic [1:0]  in_angle;
  logic [1:0]  in_pixel;
  logic [12:0] in_region;
  logic        in_gen;
  logic [47:0] sp_power;
  logic [5:0]  sp_bin;
  logic [1:0]  sp_angle;
  logic [5:0]  sp_window;
  logic [12:0] sp_region;
  logic        sp_gen;
  logic        sp_valid;

  logic [31:0] counts [2];
  logic [31:0] frames [MAX_FRAMES];
  logic [31:0] samples [MAX_FRAMES * POINTS];
  logic [75:0] expected [MAX_EXPECTED];

  int          frame_count;
  int          expected_count;
  int          cycle;
  int          frame;
  int          sample;
  logic [31:0] frame_word;
  logic [1:0]  frame_kind;
  int          reset_sample;
  logic        in_reset;
  int          checked;
  int          errors;
  int          run_length;
  int          gated_cycles;
  int          last_pixel3_start;
  int          latency;
  bit          latency_known;
  logic [75:0] observed;
  string       vectors;

  always #1 clk = ~clk;

  sde_pipe u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_sample (in_sample),
    .in_data   (in_data),
    .in_window (in_window),
    .in_angle  (in_angle),
    .in_pixel  (in_pixel),
    .in_region (in_region),
    .in_gen    (in_gen),
    .sp_power  (sp_power),
    .sp_bin    (sp_bin),
    .sp_angle  (sp_angle),
    .sp_window (sp_window),
    .sp_region (sp_region),
    .sp_gen    (sp_gen),
    .sp_valid  (sp_valid)
  );

  // Load the vectors
  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "vectors";
    end
    $readmemh({vectors, "/counts.hex"}, counts);
    frame_count = int'(counts[0]);
    expected_count = int'(counts[1]);
    if (frame_count > MAX_FRAMES || expected_count > MAX_EXPECTED) begin
      $fatal(1, "pipe tb: vectors larger than the testbench arrays");
    end
    $readmemh({vectors, "/frames.hex"}, frames, 0, frame_count - 1);
    $readmemh({vectors, "/samples.hex"}, samples, 0, frame_count * POINTS - 1);
    $readmemh({vectors, "/expected.hex"}, expected, 0, expected_count - 1);
    $display("pipe tb: %0d frames, %0d bins expected, from %s", frame_count, expected_count, vectors);
  end

  // Drive one 64-cycle frame after another, with a free-running sample index
  assign frame = cycle / POINTS - 1;
  assign sample = cycle % POINTS;
  assign frame_word = (frame >= 0 && frame < frame_count) ? frames[frame] : 32'h0;
  assign frame_kind = frame_word[31:30];
  assign reset_sample = int'(frame_word[29:24]);
  assign in_reset = frame_kind == STREAM_RESET && sample >= reset_sample && sample < reset_sample + MID_RESET_CYCLES;

  assign rst_n = !(cycle < RESET_CYCLES || in_reset);
  assign in_sample = 6'(sample);
  assign in_valid = frame_kind == STREAM || (frame_kind == STREAM_RESET && sample < reset_sample);
  assign in_data = (frame >= 0 && frame < frame_count) ? samples[frame * POINTS + sample] : 32'h0;
  assign in_gen = frame_word[23];
  assign in_region = frame_word[22:10];
  assign in_window = frame_word[9:4];
  assign in_angle = frame_word[3:2];
  assign in_pixel = frame_word[1:0];

  assign observed = {sp_power, sp_gen, sp_region, sp_window, sp_angle, sp_bin};

  // Check every output cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (in_valid && in_pixel == 2'd3 && sample == 0) begin
      last_pixel3_start <= cycle;
    end

    // Start checking once the reset has been seen
    if (cycle > RESET_CYCLES) begin
      if ($isunknown(sp_valid)) begin
        errors <= errors + 1;
        $display("pipe tb: ERROR sp_valid unknown at cycle %0d", cycle);
      end

      if (!u_dut.pipe_active) begin
        gated_cycles <= gated_cycles + 1;
      end

      if (sp_valid === 1'b1) begin
        run_length <= run_length + 1;
        if (run_length == 0) begin
          if (!latency_known) begin
            latency_known <= 1'b1;
            latency <= cycle - last_pixel3_start;
            $display("pipe tb: first bin %0d cycles after the first sample of pixel 3", cycle - last_pixel3_start);
          end else if (latency != cycle - last_pixel3_start) begin
            errors <= errors + 1;
            $display("pipe tb: ERROR latency %0d, was %0d", cycle - last_pixel3_start, latency);
          end
        end
        if (checked >= expected_count) begin
          errors <= errors + 1;
          $display("pipe tb: ERROR bin beyond the expected ones at cycle %0d", cycle);
        end else if (observed !== expected[checked]) begin
          errors <= errors + 1;
          if (errors < PRINT_LIMIT) begin
            $display("pipe tb: ERROR bin %0d of spectrum %0d at cycle %0d: got power %0d bin %0d angle %0d window %0d region %0d gen %0d, expected %h",
                     checked % POINTS, checked / POINTS, cycle, sp_power, sp_bin, sp_angle, sp_window, sp_region, sp_gen,
                     expected[checked]);
          end
        end
        checked <= checked + 1;
        if (checked % POINTS == POINTS - 1) begin
          $display("pipe tb: spectrum %0d of %0d checked at cycle %0d", checked / POINTS + 1, expected_count / POINTS, cycle);
        end
      end else begin
        run_length <= 0;
        if (run_length != 0 && run_length != POINTS) begin
          errors <= errors + 1;
          $display("pipe tb: ERROR spectrum of %0d bins ended at cycle %0d", run_length, cycle);
        end
        if (observed !== '0) begin
          errors <= errors + 1;
          if (errors < PRINT_LIMIT) begin
            $display("pipe tb: ERROR outputs not zero between bins at cycle %0d", cycle);
          end
        end
      end
    end

    if (cycle == FIRST_FRAME_CYCLE + frame_count * POINTS) begin
      if (u_dut.pipe_active) begin
        errors <= errors + 1;
        $display("pipe tb: ERROR pipe clock still enabled after the drain");
      end
      if (checked != expected_count) begin
        $display("pipe tb: ERROR %0d of %0d bins seen", checked, expected_count);
      end
      $display("pipe tb: %0d bins checked, %0d errors, pipe clock gated in %0d of %0d cycles",
               checked, errors, gated_cycles, cycle);
      if (errors == 0 && checked == expected_count) begin
        $display("PASS");
        $finish;
      end else begin
        $display("FAIL");
        $fatal(1, "pipe tb: failed");
      end
    end
  end

endmodule
