// Slice unit testbench

module tb_slice;
  import sde_pkg::*;

  localparam int PIPE_ANGLES = ANGLES / PIPES_PER_SLICE;
  localparam int WINDOW_CYCLES = PIPE_ANGLES * PIXELS * FFT_POINTS;
  localparam int SET_CYCLES = WINDOWS * WINDOW_CYCLES;
  localparam int HALF_PERIOD = 357;

  // Cycles from pipe_hold, and from the end of a block, to the first
  // window start that they allow at the pipe inputs
  localparam int HOLD_LAG = 4;
  localparam int READY_LAG = 5;

  // Longest wait for a credit once its set is freed
  localparam int FREE_DEADLINE = 8;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic [LD_DATA_BITS-1:0] ld_data = '0;
  logic [REGION_BITS-1:0]  ld_region = '0;
  logic                    ld_gen = 1'b0;
  logic                    ld_last = 1'b0;
  logic                    ld_valid = 1'b0;
  logic                    ld_free;
  logic                    pipe_hold = 1'b0;
  logic [POWER_BITS-1:0]   sp0_power;
  logic [BIN_BITS-1:0]     sp0_bin;
  logic [1:0]              sp0_angle;
  logic [WINDOW_BITS-1:0]  sp0_window;
  logic [REGION_BITS-1:0]  sp0_region;
  logic                    sp0_gen;
  logic                    sp0_valid;
  logic [POWER_BITS-1:0]   sp1_power;
  logic [BIN_BITS-1:0]     sp1_bin;
  logic [1:0]              sp1_angle;
  logic [WINDOW_BITS-1:0]  sp1_window;
  logic [REGION_BITS-1:0]  sp1_region;
  logic                    sp1_gen;
  logic                    sp1_valid;
  logic                    sts_busy;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = !clk;

  sde_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ld_data    (ld_data),
    .ld_region  (ld_region),
    .ld_gen     (ld_gen),
    .ld_last    (ld_last),
    .ld_valid   (ld_valid),
    .ld_free    (ld_free),
    .pipe_hold  (pipe_hold),
    .sp0_power  (sp0_power),
    .sp0_bin    (sp0_bin),
    .sp0_angle  (sp0_angle),
    .sp0_window (sp0_window),
    .sp0_region (sp0_region),
    .sp0_gen    (sp0_gen),
    .sp0_valid  (sp0_valid),
    .sp1_power  (sp1_power),
    .sp1_bin    (sp1_bin),
    .sp1_angle  (sp1_angle),
    .sp1_window (sp1_window),
    .sp1_region (sp1_region),
    .sp1_gen    (sp1_gen),
    .sp1_valid  (sp1_valid),
    .sts_busy   (sts_busy),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  // Probe the pipe inputs
  logic [PIPES_PER_SLICE-1:0]        in_valid;
  logic [PIPES_PER_SLICE-1:0][5:0]   in_sample;
  logic [PIPES_PER_SLICE-1:0][31:0]  in_data;
  logic [PIPES_PER_SLICE-1:0][5:0]   in_window;
  logic [PIPES_PER_SLICE-1:0][1:0]   in_angle;
  logic [PIPES_PER_SLICE-1:0][1:0]   in_pixel;
  logic [PIPES_PER_SLICE-1:0][12:0]  in_region;
  logic [PIPES_PER_SLICE-1:0]        in_gen;

  for (genvar pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin : g_probe
    assign in_valid[pipe] = dut.u_pipe[pipe].u_datapath.in_valid;
    assign in_sample[pipe] = dut.u_pipe[pipe].u_datapath.in_sample;
    assign in_data[pipe] = dut.u_pipe[pipe].u_datapath.in_data;
    assign in_window[pipe] = dut.u_pipe[pipe].u_datapath.in_window;
    assign in_angle[pipe] = dut.u_pipe[pipe].u_datapath.in_angle;
    assign in_pixel[pipe] = dut.u_pipe[pipe].u_datapath.in_pixel;
    assign in_region[pipe] = dut.u_pipe[pipe].u_datapath.in_region;
    assign in_gen[pipe] = dut.u_pipe[pipe].u_datapath.in_gen;
  end

  // Gather the spectrum links
  logic [1:0]       link_valid;
  logic [1:0][5:0]  link_bin;
  logic [1:0][1:0]  link_angle;
  logic [1:0][5:0]  link_window;
  logic [1:0][12:0] link_region;
  logic [1:0]       link_gen;

  assign link_valid = {sp1_valid, sp0_valid};
  assign link_bin = {sp1_bin, sp0_bin};
  assign link_angle = {sp1_angle, sp0_angle};
  assign link_window = {sp1_window, sp0_window};
  assign link_region = {sp1_region, sp0_region};
  assign link_gen = {sp1_gen, sp0_gen};

  typedef struct {
    int window;
    int angle;
    int region;
    bit gen;
  } spectrum_t;

  spectrum_t spectra[2][$];
  int        link_count[2] = '{0, 0};
  bit [63:0] link_bins[2];

  typedef struct {
    int serial;
    int region;
    bit gen;
    int ready;
  } block_t;

  block_t  expected[$];
  int  deadlines[$];
  int  cycle = 0;
  int      errors = 0;
  int      credits = 0;
  int      blocks_started = 0;
  int      free_pulses = 0;
  int      free_due = 0;
  int      sets_read = 0;
  int      serial = 0;
  int      position = 0;
  int  reset_end = -1;
  bit      in_reset = 1'b1;
  bit      previous_free = 1'b0;
  bit      previous_valid = 1'b0;
  bit      previous_window_end = 1'b0;
  bit      wrong_expectation = 1'b0;
  bit      ignore_credits = 1'b0;
  bit      quick = 1'b0;
  logic [15:0] hold_history = '0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 10) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Beat data names its block, beat and angle
  function automatic logic [31:0] sample_word(int block_serial, int region, bit gen, int beat, int angle);
    return {6'(block_serial), 13'(region), gen, 10'(beat), 2'(angle)};
  endfunction

  // Position of a read within the set, window-major
  function automatic void decode(input int index, output int window, output int angle_index,
                                 output int pixel, output int sample);
    sample = index % FFT_POINTS;
    if (wrong_expectation) begin
      angle_index = (index / FFT_POINTS) % PIPE_ANGLES;
      pixel = (index / (FFT_POINTS * PIPE_ANGLES)) % PIXELS;
    end else begin
      pixel = (index / FFT_POINTS) % PIXELS;
      angle_index = (index / (FFT_POINTS * PIXELS)) % PIPE_ANGLES;
    end
    window = index / WINDOW_CYCLES;
  endfunction

  // Check the pipe inputs every cycle
  always @(posedge clk) begin
    int  window;
    int  angle_index;
    int  pixel;
    int  sample;
    bit  opportunity;
    bit  start_expected;
    int  beat;
    int  angle;

    cycle <= cycle + 1;
    hold_history <= {hold_history[14:0], pipe_hold};

    if (!in_reset) begin
      // Control outputs are known
      if ($isunknown({ld_free, sts_busy, sp0_valid, sp1_valid, in_valid})) begin
        fail("unknown control output after reset");
      end

      // Count credits
      if (ld_free === 1'b1) begin
        free_pulses++;
        if (previous_free) begin
          fail("ld_free high for two cycles");
        end
        if (free_pulses == 1 && cycle - reset_end != FREE_DELAY) begin
          fail($sformatf("first ld_free %0d cycles after reset, expected %0d", cycle - reset_end, FREE_DELAY));
        end
        if (free_pulses > SETS + blocks_started) begin
          fail("more credits than sets");
        end
        if (!ignore_credits) begin
          credits++;
        end
      end
      previous_free = ld_free;
      while (deadlines.size() > 0 && deadlines[0] < cycle) begin
        void'(deadlines.pop_front());
        free_due++;
      end
      if (free_pulses < free_due) begin
        fail("credit not returned in time");
        free_due = free_pulses;
      end

      // Pipes run in step
      for (int pipe = 1; pipe < PIPES_PER_SLICE; pipe++) begin
        if (in_valid[pipe] != in_valid[0] || in_sample[pipe] != in_sample[0]) begin
          fail("pipes out of step");
        end
      end

      // Streams start only at a window boundary
      opportunity = in_sample[0] == 6'd0 && (!previous_valid || previous_window_end);
      start_expected = opportunity
                       && !hold_history[HOLD_LAG]
                       && expected.size() > 0
                       && (position != 0 || expected[0].ready + READY_LAG <= cycle);
      if (opportunity && in_valid[0] != start_expected) begin
        fail($sformatf("window start %0d, expected %0d (hold %0d, queued %0d, position %0d)",
                       in_valid[0], start_expected, hold_history[HOLD_LAG], expected.size(), position));
      end
      if (!opportunity && in_valid[0] != previous_valid) begin
        fail("stream broken inside a window");
      end

      // Compare every sample with its block
      previous_window_end = 1'b0;
      if (in_valid[0]) begin
        if (expected.size() == 0) begin
          fail("sample without a block");
        end else begin
          decode(position, window, angle_index, pixel, sample);
          beat = pixel * FRAMES + window * WINDOW_STEP + sample;
          for (int pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin
            angle = pipe * PIPE_ANGLES + angle_index;
            if (in_data[pipe] !== sample_word(expected[0].serial, expected[0].region, expected[0].gen, beat, angle)
                || in_window[pipe] != 6'(window)
                || in_angle[pipe] != 2'(angle)
                || in_pixel[pipe] != 2'(pixel)
                || in_sample[pipe] != 6'(sample)
                || in_region[pipe] != 13'(expected[0].region)
                || in_gen[pipe] != expected[0].gen) begin
              fail($sformatf("pipe %0d got data %h window %0d angle %0d pixel %0d sample %0d region %0d, expected block %0d window %0d angle %0d pixel %0d sample %0d",
                             pipe, in_data[pipe], in_window[pipe], in_angle[pipe], in_pixel[pipe], in_sample[pipe],
                             in_region[pipe], expected[0].serial, window, angle, pixel, sample));
            end
          end
          if (pixel == PIXELS - 1 && sample == FFT_POINTS - 1) begin
            for (int pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin
              spectra[pipe].push_back('{window: window, angle: pipe * PIPE_ANGLES + angle_index,
                                        region: expected[0].region, gen: expected[0].gen});
            end
          end
          previous_window_end = (position % WINDOW_CYCLES) == WINDOW_CYCLES - 1;
          position++;
          if (position == SET_CYCLES) begin
            position = 0;
            sets_read++;
            $display("cycle %0d: block %0d read (region %0d)", cycle, expected[0].serial, expected[0].region);
            void'(expected.pop_front());
            deadlines.push_back(cycle + FREE_DEADLINE);
          end
        end
      end
      previous_valid = in_valid[0];

      // Each spectrum is 64 bins in a row with the tags of its streams
      for (int pipe = 0; pipe < 2; pipe++) begin
        if (pipe >= PIPES_PER_SLICE) begin
          if (link_valid[pipe]) begin
            fail("spectrum on an unused link");
          end
        end else if (link_valid[pipe]) begin
          if (spectra[pipe].size() == 0) begin
            fail($sformatf("unexpected spectrum on link %0d", pipe));
          end else if (link_window[pipe] != 6'(spectra[pipe][0].window)
                       || link_angle[pipe] != 2'(spectra[pipe][0].angle)
                       || link_region[pipe] != 13'(spectra[pipe][0].region)
                       || link_gen[pipe] != spectra[pipe][0].gen
                       || link_bins[pipe][link_bin[pipe]]) begin
            fail($sformatf("link %0d bin %0d window %0d angle %0d region %0d, expected window %0d angle %0d region %0d",
                           pipe, link_bin[pipe], link_window[pipe], link_angle[pipe], link_region[pipe],
                           spectra[pipe][0].window, spectra[pipe][0].angle, spectra[pipe][0].region));
          end
          link_bins[pipe][link_bin[pipe]] = 1'b1;
          link_count[pipe]++;
          if (link_count[pipe] == FFT_POINTS) begin
            link_count[pipe] = 0;
            link_bins[pipe] = '0;
            if (spectra[pipe].size() > 0) begin
              void'(spectra[pipe].pop_front());
            end
          end
        end else if (link_count[pipe] != 0) begin
          fail($sformatf("spectrum on link %0d broken after %0d bins", pipe, link_count[pipe]));
          link_count[pipe] = 0;
          link_bins[pipe] = '0;
        end
      end
    end
  end

  // Apply the reset pin and wait for the internal reset to end
  task automatic apply_reset(input int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    ld_valid = 1'b0;
    ld_last = 1'b0;
    in_reset = 1'b1;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    while (dut.rst_n_sync !== 1'b1) @(negedge clk);
    expected.delete();
    deadlines.delete();
    for (int pipe = 0; pipe < 2; pipe++) begin
      spectra[pipe].delete();
      link_count[pipe] = 0;
      link_bins[pipe] = '0;
    end
    credits = 0;
    blocks_started = 0;
    free_pulses = 0;
    free_due = 0;
    position = 0;
    previous_free = 1'b0;
    previous_valid = 1'b0;
    previous_window_end = 1'b0;
    reset_end = cycle;
    in_reset = 1'b0;
    deadlines.push_back(cycle + FREE_DELAY + 1);
    deadlines.push_back(cycle + FREE_DELAY + 3);
    $display("cycle %0d: reset released", cycle);
  endtask

  // Send one block on the loader link
  task automatic send_block(input int beats, input int gap_percent, input int reset_at = -1,
                            input int last_phase = -1);
    int  region;
    bit  gen;
    bit  good;

    region = $urandom_range(REGIONS - 1);
    gen = 1'($urandom_range(1));
    good = beats == BLOCK_BEATS;
    serial++;
    while (credits == 0 && !ignore_credits) @(negedge clk);
    if (!ignore_credits) begin
      credits--;
    end
    blocks_started++;
    if (good) begin
      $display("cycle %0d: block %0d, region %0d", cycle, serial, region);
    end else begin
      $display("cycle %0d: block %0d, region %0d, %0d beats, to be discarded", cycle, serial, region, beats);
    end
    for (int beat = 0; beat < beats; beat++) begin
      while ($urandom_range(99) < gap_percent) begin
        ld_valid = 1'b0;
        ld_data = {4{32'hdead_beef}};
        @(negedge clk);
      end
      if (beat == beats - 1 && last_phase >= 0) begin
        ld_valid = 1'b0;
        while (in_sample[0] != 6'(last_phase)) @(negedge clk);
      end
      if (beat == reset_at) begin
        $display("cycle %0d: reset in block %0d at beat %0d", cycle, serial, beat);
        apply_reset(5);
        return;
      end
      ld_valid = 1'b1;
      ld_last = beat == beats - 1;
      ld_region = 13'(region);
      ld_gen = gen;
      for (int lane = 0; lane < ANGLES; lane++) begin
        ld_data[32 * lane +: 32] = sample_word(serial, region, gen, beat, lane);
      end
      @(negedge clk);
    end
    ld_valid = 1'b0;
    ld_last = 1'b0;
    if (good) begin
      expected.push_back('{serial: serial, region: region, gen: gen, ready: cycle});
    end else begin
      deadlines.push_back(cycle + FREE_DEADLINE);
    end
  endtask

  task automatic wait_idle();
    while (expected.size() > 0) @(negedge clk);
    for (int wait_cycles = 0; wait_cycles < 4000 && spectra[0].size() + spectra[1].size() > 0; wait_cycles++) begin
      @(negedge clk);
    end
    if (spectra[0].size() + spectra[1].size() > 0) begin
      fail("spectra missing on the links");
    end
    repeat (20) @(negedge clk);
    if (sts_busy !== 1'b0) begin
      fail("sts_busy high with no set in use");
    end
    if (credits != SETS) begin
      fail($sformatf("%0d credits when idle, expected %0d", credits, SETS));
    end
  endtask

  // Toggle pipe_hold at random
  task automatic random_hold(input int cycles, input int longest);
    int elapsed = 0;
    while (elapsed < cycles) begin
      int span = $urandom_range(longest, 1);
      pipe_hold = !pipe_hold;
      repeat (span) @(negedge clk);
      elapsed += span;
    end
    pipe_hold = 1'b0;
  endtask

  initial begin
    wrong_expectation = $test$plusargs("wrong_expectation");
    ignore_credits = $test$plusargs("ignore_credits");
    quick = $test$plusargs("quick");

    $display("phase: reset");
    apply_reset(4);

    // The first block enters on the first credit
    $display("phase: good blocks");
    send_block(BLOCK_BEATS, 0);
    send_block(BLOCK_BEATS, 0);
    send_block(BLOCK_BEATS, 30);
    if (ignore_credits) begin
      send_block(BLOCK_BEATS, 0);
    end
    wait_idle();

    $display("phase: malformed blocks");
    send_block(BLOCK_BEATS - 1, 10);
    send_block(BLOCK_BEATS, 0);
    send_block(BLOCK_BEATS + 1, 0);
    send_block(1, 0);
    send_block(BLOCK_BEATS, 5);
    if (!quick) begin
      send_block(300, 0);
      send_block(2 * BLOCK_BEATS, 0);
      send_block(BLOCK_BEATS, 50);
    end
    wait_idle();

    $display("phase: pipe_hold");
    fork
      random_hold(quick ? 30000 : 120000, 3000);
      begin
        repeat (quick ? 2 : 5) send_block(BLOCK_BEATS, 10);
      end
    join
    fork
      random_hold(20000, 40);
      begin
        repeat (2) send_block(BLOCK_BEATS, 0);
      end
    join
    wait_idle();

    $display("phase: long hold");
    pipe_hold = 1'b1;
    send_block(BLOCK_BEATS, 0);
    send_block(BLOCK_BEATS, 0);
    repeat (5000) @(negedge clk);
    if (sts_busy !== 1'b1 || credits != 0) begin
      fail("both sets should stay owned while held");
    end
    pipe_hold = 1'b0;
    wait_idle();

    // Finish a block just before, at and after the first chance to start it
    $display("phase: start timing");
    for (int offset = -1; offset <= 1; offset++) begin
      send_block(BLOCK_BEATS, 0, -1, (FFT_POINTS - READY_LAG - 1 + offset) % FFT_POINTS);
      wait_idle();
    end

    $display("phase: reset in traffic");
    send_block(BLOCK_BEATS, 0);
    repeat (3000) @(negedge clk);
    send_block(BLOCK_BEATS, 0, 700);
    send_block(BLOCK_BEATS, 0);
    send_block(BLOCK_BEATS, 20);
    wait_idle();

    $display("sets read %0d, errors %0d", sets_read, errors);
    if (errors == 0) begin
      $display("PASS tb_slice");
    end else begin
      $fatal(1, "FAIL tb_slice");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(64'd2 * HALF_PERIOD * 64'd3000000);
    $fatal(1, "timeout");
  end

endmodule
