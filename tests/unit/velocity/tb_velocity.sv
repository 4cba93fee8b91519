// Velocity path unit testbench

`timescale 1ps / 1ps

module tb_velocity;

  localparam int HALF_PERIOD = 357;
  localparam int LATENCY_LIMIT = 15;
  localparam int CLEAR_CYCLES = 2048;

  // DUT ports
  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       scan_en = 1'b0;
  logic [7:0][47:0]           link_power = '0;
  logic [7:0][5:0]            link_bin = '0;
  logic [7:0][1:0]            link_angle = '0;
  logic [7:0][5:0]            link_window = '0;
  logic [7:0][12:0]           link_region = '0;
  logic [7:0]                 link_gen = '0;
  logic [7:0]                 link_valid = '0;
  logic [1:0][47:0]           cfg_floor = '0;
  logic [1:0][1:0][3:0][15:0] cfg_p = '0;
  logic [1:0][3:0]            cfg_shift = '0;
  logic                       retire_valid;
  logic [1:0]                 retire_slice;
  logic                       trk_clearing;
  logic                       trk_start = 1'b0;
  logic                       trk_clear = 1'b0;
  logic [12:0]                trk_region = '0;
  logic                       trk_done;
  logic [38:0]                trk_word;
  logic [63:0]                m_axis_tdata;
  logic                       m_axis_tlast;
  logic                       m_axis_tvalid;
  logic                       m_axis_tready = 1'b1;
  logic                       pipe_hold;

  always #(HALF_PERIOD) clk = !clk;

  sde_velocity_path dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .link_power    (link_power),
    .link_bin      (link_bin),
    .link_angle    (link_angle),
    .link_window   (link_window),
    .link_region   (link_region),
    .link_gen      (link_gen),
    .link_valid    (link_valid),
    .cfg_floor     (cfg_floor),
    .cfg_p         (cfg_p),
    .cfg_shift     (cfg_shift),
    .retire_valid  (retire_valid),
    .retire_slice  (retire_slice),
    .trk_clearing  (trk_clearing),
    .trk_start     (trk_start),
    .trk_clear     (trk_clear),
    .trk_region    (trk_region),
    .trk_done      (trk_done),
    .trk_word      (trk_word),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .pipe_hold     (pipe_hold)
  );

  // count cycles, cycle k following rising edge k
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;
  int checks = 0;
  bit break_expectation = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // reference of the rules

  typedef logic [47:0] spectrum_t [64];

  function automatic int signed_bin(input int k);
    return (k < 32) ? k : k - 64;
  endfunction

  function automatic int magnitude(input int value);
    return (value < 0) ? -value : value;
  endfunction

  // rank bins by |f|, power, then sign
  function automatic bit beats(input int k, input logic [47:0] power_k, input int b, input logic [47:0] power_b);
    int f_k;
    int f_b;
    f_k = signed_bin(k);
    f_b = signed_bin(b);
    if (magnitude(f_k) != magnitude(f_b)) begin
      return magnitude(f_k) > magnitude(f_b);
    end
    if (power_k != power_b) begin
      return power_k > power_b;
    end
    return f_k > 0;
  endfunction

  function automatic void reference_maxfreq(input spectrum_t power, input logic [47:0] floor, output int f, output bit no_flow);
    int best;
    best = -1;
    for (int k = 0; k < 64; k++) begin
      if (power[k] > floor) begin
        if (best < 0 || beats(k, power[k], best, power[best])) begin
          best = k;
        end
      end
    end
    no_flow = (best < 0);
    f = (best < 0) ? 0 : signed_bin(best);
  endfunction

  function automatic int reference_part(input longint u, input int shift, output bit saturated);
    longint v;
    v = (shift == 0) ? u : ((u + (longint'(1) << (shift - 1))) >>> shift);
    saturated = 1'b0;
    if (v > 32767) begin
      v = 32767;
      saturated = 1'b1;
    end
    if (v < -32768) begin
      v = -32768;
      saturated = 1'b1;
    end
    return int'(v);
  endfunction

  // model the tracker words, zero after the clearing pass
  logic [38:0] reference_word [int];

  function automatic logic [38:0] stored_word(input int region);
    return reference_word.exists(region) ? reference_word[region] : 39'd0;
  endfunction

  // play each link's queued spectra from their start cycles

  typedef struct {
    spectrum_t  power;
    int         order [64];
    logic [1:0] angle;
    logic [5:0] window;
    logic [12:0] region;
    logic       gen;
    int         start;
  } spectrum_job_t;

  spectrum_job_t link_queue [8][$];
  int            link_position [8] = '{default: -1};
  spectrum_job_t link_active [8];

  always @(negedge clk) begin
    for (int link = 0; link < 8; link++) begin
      if (link_position[link] < 0 && link_queue[link].size() > 0 && link_queue[link][0].start <= cycle) begin
        link_active[link] = link_queue[link].pop_front();
        link_position[link] = 0;
      end
      if (link_position[link] >= 0) begin
        link_valid[link] = 1'b1;
        link_bin[link] = 6'(link_active[link].order[link_position[link]]);
        link_power[link] = link_active[link].power[link_active[link].order[link_position[link]]];
        link_angle[link] = link_active[link].angle;
        link_window[link] = link_active[link].window;
        link_region[link] = link_active[link].region;
        link_gen[link] = link_active[link].gen;
        link_position[link]++;
        if (link_position[link] == 64) begin
          link_position[link] = -1;
        end
      end else begin
        link_valid[link] = 1'b0;
        link_power[link] = 48'($urandom) << 16 | 48'($urandom);
        link_bin[link] = 6'($urandom);
      end
    end
  end

  function automatic bit links_idle();
    for (int link = 0; link < 8; link++) begin
      if (link_position[link] >= 0 || link_queue[link].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // queue windows and their expected records

  typedef struct {
    logic [63:0] data;
    bit          peak_free;
    int          last_bin_cycle;
    bit          measure;
  } expected_t;

  expected_t expected [4][$];
  int        window47_sent [4] = '{default: 0};
  int        retired [4] = '{default: 0};
  int        records_seen = 0;
  int        worst_latency = 0;
  int        latency_samples = 0;
  logic [63:0] last_record;
  int        last_record_cycle;

  // draw powers and a bin order
  function automatic void random_spectrum(output spectrum_t power, input logic [47:0] top);
    logic [47:0] value;
    for (int k = 0; k < 64; k++) begin
      value = (48'($urandom) << 32) | (48'($urandom) << 16) | 48'($urandom);
      power[k] = (top == '1) ? value : value % (top + 48'd1);
    end
  endfunction

  function automatic void random_order(output int order [64]);
    int swap;
    int other;
    for (int k = 0; k < 64; k++) begin
      order[k] = k;
    end
    for (int k = 63; k > 0; k--) begin
      other = $urandom_range(k, 0);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end
  endfunction

  // Queue the four spectra of one window and its expected record. Angles 0
  // and 2 start at first_start, angles 1 and 3 gap cycles later.
  task automatic send_window(input int slice, input logic [12:0] region, input logic [5:0] window, input logic gen,
                             input spectrum_t power [4], input int first_start, input int gap,
                             input bit peak_free, input bit measure);
    spectrum_job_t job;
    int            f [4];
    bit            no_flow [4];
    bit            any_no_flow;
    longint        u;
    int            v [2];
    bit            saturated [2];
    longint        speed;
    logic [38:0]   word;
    bit            peak;
    expected_t     entry;

    // the reference record
    any_no_flow = 1'b0;
    for (int angle = 0; angle < 4; angle++) begin
      reference_maxfreq(power[angle], cfg_floor[gen], f[angle], no_flow[angle]);
      any_no_flow |= no_flow[angle];
    end
    for (int row = 0; row < 2; row++) begin
      u = 0;
      for (int angle = 0; angle < 4; angle++) begin
        u += longint'($signed(cfg_p[gen][row][angle])) * f[angle];
      end
      v[row] = reference_part(u, int'(cfg_shift[gen]), saturated[row]);
    end
    speed = longint'(v[0]) * v[0] + longint'(v[1]) * v[1];
    word = stored_word(int'(region));
    peak = !any_no_flow && (!word[38] || speed > longint'(word[31:0]));
    if (peak) begin
      reference_word[int'(region)] = {1'b1, window, speed[31:0]};
    end
    entry.data = {5'd0, peak, saturated[0] | saturated[1], no_flow[3], no_flow[2], no_flow[1], no_flow[0],
                  2'(slice), window, region, 16'(v[1]), 16'(v[0])};
    entry.peak_free = peak_free;
    entry.last_bin_cycle = first_start + gap + 63;
    entry.measure = measure;
    expected[slice].push_back(entry);
    if (window == 6'd47) begin
      window47_sent[slice]++;
    end

    // the spectra, pipe 0 on link 2s and pipe 1 on link 2s+1
    for (int angle = 0; angle < 4; angle++) begin
      job.power = power[angle];
      random_order(job.order);
      job.angle = 2'(angle);
      job.window = window;
      job.region = region;
      job.gen = gen;
      job.start = (angle % 2 == 0) ? first_start : first_start + gap;
      link_queue[2 * slice + angle / 2].push_back(job);
    end
  endtask

  task automatic send_random_window(input int slice, input logic [12:0] region, input logic [5:0] window,
                                    input logic gen, input int first_start, input int gap);
    spectrum_t power [4];
    logic [47:0] top;
    for (int angle = 0; angle < 4; angle++) begin
      case ($urandom_range(3, 0))
        0: top = 48'hffff_ffff_ffff;
        1: top = cfg_floor[gen] + 48'd1000;
        2: top = cfg_floor[gen];
        default: top = cfg_floor[gen] + (cfg_floor[gen] >> 3) + 48'd1;
      endcase
      random_spectrum(power[angle], top);
    end
    send_window(slice, region, window, gen, power, first_start, gap, 1'b0, 1'b0);
  endtask

  // check the east port and measure the latency

  int          ready_percent = 100;
  bit          stop_streams = 1'b0;
  logic [63:0] held_data;
  bit          held = 1'b0;
  bit          checked_data = 1'b1;

  always @(negedge clk) begin
    logic [63:0] got;
    int          slice;
    expected_t   entry;
    logic [63:0] mask;
    logic [63:0] want;

    if (rst_n) begin
      // check that an offered record stays until taken
      if (held && !(m_axis_tvalid && m_axis_tdata == held_data)) begin
        fail($sformatf("record changed or dropped while not taken: %h", held_data));
      end

      m_axis_tready = ($urandom_range(99, 0) < ready_percent);

      if (m_axis_tvalid && m_axis_tready) begin
        got = m_axis_tdata;
        slice = int'(got[52:51]);
        records_seen++;
        last_record = got;
        last_record_cycle = cycle;
        if (expected[slice].size() == 0) begin
          fail($sformatf("unexpected record %h from slice %0d", got, slice));
        end else begin
          entry = expected[slice].pop_front();
          want = entry.data;
          if (break_expectation && records_seen == 5) begin
            want[15:0] = want[15:0] + 16'd1;
          end
          mask = entry.peak_free ? ~(64'd1 << 58) : '1;
          checks++;
          if ((got & mask) != (want & mask)) begin
            fail($sformatf("slice %0d record %h, expected %h", slice, got, want));
          end
          if (m_axis_tlast != (got[50:45] == 6'd47)) begin
            fail($sformatf("tlast %0d on window %0d", m_axis_tlast, got[50:45]));
          end
          if (entry.measure) begin
            latency_samples++;
            if (cycle - entry.last_bin_cycle > worst_latency) begin
              worst_latency = cycle - entry.last_bin_cycle;
            end
            $display("  latency: last bin in cycle %0d, tvalid in cycle %0d, %0d cycles",
                     entry.last_bin_cycle, cycle, cycle - entry.last_bin_cycle);
            if (cycle - entry.last_bin_cycle > LATENCY_LIMIT) begin
              fail($sformatf("latency %0d above %0d", cycle - entry.last_bin_cycle, LATENCY_LIMIT));
            end
          end
        end
      end
      held = m_axis_tvalid && !m_axis_tready;
      held_data = m_axis_tdata;
    end else begin
      held = 1'b0;
    end
  end

  // count retire pulses per slice
  always @(negedge clk) begin
    if (rst_n && retire_valid) begin
      retired[retire_slice]++;
    end
  end

  // check pipe_hold against the FIFO fill
  always @(negedge clk) begin
    if (rst_n && cycle > 4) begin
      if (pipe_hold != (dut.u_egress.count >= 5'd8)) begin
        fail($sformatf("pipe_hold %0d with %0d entries used", pipe_hold, dut.u_egress.count));
      end
      if (dut.u_egress.count > 5'd16) begin
        fail("egress FIFO overflow");
      end
    end
  end

  // check the control outputs for unknowns
  always @(negedge clk) begin
    if (cycle > 2 && $isunknown({m_axis_tvalid, pipe_hold, trk_clearing, trk_done, retire_valid})) begin
      fail("unknown value on a control output");
    end
  end

  // helpers

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input int target);
    while (cycle < target) @(negedge clk);
  endtask

  function automatic int outstanding();
    int total;
    total = 0;
    for (int slice = 0; slice < 4; slice++) begin
      total += expected[slice].size();
    end
    return total;
  endfunction

  task automatic drain(input int limit);
    int start;
    start = cycle;
    while ((outstanding() > 0 || !links_idle()) && cycle - start < limit) @(negedge clk);
    wait_cycles(4);
    if (outstanding() > 0) begin
      fail($sformatf("%0d records never arrived", outstanding()));
      for (int slice = 0; slice < 4; slice++) begin
        expected[slice].delete();
      end
    end
  endtask


  // time the clearing pass
  task automatic check_clearing();
    int start;
    start = cycle;
    if (!trk_clearing) begin
      fail("trk_clearing low right after reset");
    end
    while (trk_clearing) @(negedge clk);
    $display("  clearing pass: %0d cycles", cycle - start);
    if (cycle - start < CLEAR_CYCLES || cycle - start > CLEAR_CYCLES + 2) begin
      fail($sformatf("clearing pass took %0d cycles", cycle - start));
    end
    reference_word.delete();
  endtask

  // run one APB tracker request
  task automatic tracker_access(input bit clear, input logic [12:0] region, output logic [38:0] word);
    trk_clear = clear;
    trk_region = region;
    trk_start = 1'b1;
    @(negedge clk);
    trk_start = 1'b0;
    while (!trk_done) @(negedge clk);
    word = trk_word;
    @(negedge clk);
  endtask

  task automatic expect_word(input logic [12:0] region, input logic [38:0] want, input string what);
    logic [38:0] word;
    tracker_access(1'b0, region, word);
    checks++;
    if (word != want) begin
      fail($sformatf("%s: region %0d word %h, expected %h", what, region, word, want));
    end
  endtask

  task automatic set_settings(input int gen, input logic [47:0] floor, input int shift, input logic [15:0] p [2][4]);
    cfg_floor[gen] = floor;
    cfg_shift[gen] = 4'(shift);
    for (int row = 0; row < 2; row++) begin
      for (int angle = 0; angle < 4; angle++) begin
        cfg_p[gen][row][angle] = p[row][angle];
      end
    end
  endtask

  task automatic random_settings(input int gen);
    logic [15:0] p [2][4];
    for (int row = 0; row < 2; row++) begin
      for (int angle = 0; angle < 4; angle++) begin
        p[row][angle] = 16'($urandom);
      end
    end
    set_settings(gen, (48'($urandom) << 16) | 48'($urandom), $urandom_range(8, 0), p);
  endtask

  // let one bin pass the floor
  function automatic void single_bin(output spectrum_t power, input int bin, input logic [47:0] floor);
    for (int k = 0; k < 64; k++) begin
      power[k] = (floor == 0) ? 48'd0 : floor - 48'(k % 3);
    end
    power[bin] = floor + 48'd1 + 48'($urandom_range(1000, 0));
  endfunction

  // test phases

  task automatic phase_latency();
    spectrum_t power [4];
    int start;
    $display("phase: velocity latency, one window at a time on each slice");
    for (int slice = 0; slice < 4; slice++) begin
      for (int angle = 0; angle < 4; angle++) begin
        random_spectrum(power[angle], 48'hffff_ffff_ffff);
      end
      start = cycle + 2;
      send_window(slice, 13'(100 + slice), 6'd3, 1'b0, power, start, 256, 1'b0, 1'b1);
      drain(2000);
    end
    $display("  worst latency %0d cycles over %0d windows (limit %0d)", worst_latency, latency_samples, LATENCY_LIMIT);
  endtask

  task automatic phase_finder_directed();
    spectrum_t power [4];
    logic [47:0] floor;
    int start;
    int window;
    $display("phase: finder ties, extreme bins and floors");
    floor = cfg_floor[0];
    window = 0;
    start = cycle + 2;

    // equal |f| and equal power: the positive bin wins
    for (int angle = 0; angle < 4; angle++) begin
      single_bin(power[angle], 5 + angle, floor);
      power[angle][64 - 5 - angle] = power[angle][5 + angle];
    end
    send_window(0, 13'd200, 6'(window), 1'b0, power, start, 100, 1'b0, 1'b0);
    window++;

    // equal |f|: the larger power wins, on either side
    for (int angle = 0; angle < 4; angle++) begin
      single_bin(power[angle], 9, floor);
      power[angle][55] = power[angle][9] + ((angle % 2 == 0) ? 48'd1 : -48'd1);
    end
    send_window(1, 13'd201, 6'(window), 1'b0, power, start, 100, 1'b0, 1'b0);
    window++;

    // bins -32 and 31 both above the floor, and each alone
    for (int angle = 0; angle < 4; angle++) begin
      single_bin(power[angle], 31, floor);
      if (angle != 1) begin
        power[angle][32] = floor + 48'd5;
      end
    end
    send_window(2, 13'd202, 6'(window), 1'b0, power, start, 100, 1'b0, 1'b0);
    window++;

    // all below the floor, with bins exactly at it
    for (int angle = 0; angle < 4; angle++) begin
      for (int k = 0; k < 64; k++) begin
        power[angle][k] = floor - 48'(k % 2);
      end
    end
    send_window(3, 13'd203, 6'(window), 1'b0, power, start, 100, 1'b0, 1'b0);
    window++;
    drain(3000);

    // one angle below the floor in each position
    for (int quiet = 0; quiet < 4; quiet++) begin
      for (int angle = 0; angle < 4; angle++) begin
        random_spectrum(power[angle], 48'hffff_ffff_ffff);
        if (angle == quiet) begin
          random_spectrum(power[angle], floor);
        end
      end
      send_window(quiet, 13'd204, 6'(window), 1'b0, power, cycle + 2, 80, 1'b0, 1'b0);
      window++;
      drain(3000);
    end

    // zero floor and full-scale powers
    cfg_floor[1] = 48'd0;
    for (int angle = 0; angle < 4; angle++) begin
      for (int k = 0; k < 64; k++) begin
        power[angle][k] = (k == 20 + angle) ? 48'hffff_ffff_ffff : 48'(k);
      end
    end
    send_window(1, 13'd205, 6'(window), 1'b1, power, cycle + 2, 64, 1'b0, 1'b0);
    drain(3000);
  endtask

  task automatic phase_solver_extremes();
    spectrum_t power [4];
    logic [15:0] p [2][4];
    int extreme_bins [2] = '{32, 31};
    int window;
    $display("phase: solver saturation at P = 32767 and -32768, f = -32 and 31");
    window = 0;
    for (int gen = 0; gen < 2; gen++) begin
      for (int shift = 0; shift <= 8; shift++) begin
        for (int pattern = 0; pattern < 16; pattern++) begin
          for (int row = 0; row < 2; row++) begin
            for (int angle = 0; angle < 4; angle++) begin
              p[row][angle] = ((pattern >> angle) & 1) != row ? 16'h7fff : 16'h8000;
            end
          end
          set_settings(gen, 48'd1000, shift, p);
          for (int angle = 0; angle < 4; angle++) begin
            single_bin(power[angle], extreme_bins[(pattern >> ((angle + 1) % 4)) & 1], 48'd1000);
          end
          send_window(pattern % 4, 13'(300 + pattern), 6'(window % 48), 1'(gen), power, cycle + 2, 64, 1'b0, 1'b0);
          window++;
          drain(2000);
        end
      end
    end
    $display("  %0d saturation windows", window);
  endtask

  task automatic phase_random(input int windows, input int gap);
    int start;
    int sent;
    logic gen;
    $display("phase: random windows on all four slices, both generations, gap %0d", gap);
    sent = 0;
    start = cycle + 2;
    while (sent < windows) begin
      for (int slice = 0; slice < 4; slice++) begin
        gen = 1'($urandom);
        send_random_window(slice, 13'(1000 * slice + sent / 4 % 8 + 1 + (slice == 3 ? 2000 : 0)),
                           6'(sent / 4 % 48), gen, start + $urandom_range(3, 0), gap);
        sent++;
      end
      start += gap + 64 + $urandom_range(40, 0);
      while (start - cycle > 600) @(negedge clk);
    end
    drain(20000);
  endtask

  // Slices that honour pipe_hold at window boundaries, 512 cycles apart. A
  // window read from one boundary sends its spectra SPECTRUM_DELAY cycles after
  // each angle's read ends, so two records can still come after the hold rises.
  localparam int WINDOW_CYCLES = 512;
  localparam int SPECTRUM_DELAY = 40;

  task automatic slice_stream(input int slice, input int windows, input int region_base);
    spectrum_t power [4];
    int        started;
    started = 0;
    while (started < windows && !stop_streams) begin
      if (!pipe_hold) begin
        for (int angle = 0; angle < 4; angle++) begin
          random_spectrum(power[angle], 48'hffff_ffff_ffff);
        end
        send_window(slice, 13'(region_base + started / 48), 6'(started % 48), 1'b0, power,
                    cycle + WINDOW_CYCLES / 2 + SPECTRUM_DELAY, WINDOW_CYCLES / 2, 1'b0, 1'b0);
        started++;
      end
      wait_cycles(WINDOW_CYCLES);
    end
  endtask

  task automatic phase_backpressure();
    int peak_fill;
    $display("phase: output backpressure, long stall then random duty");
    ready_percent = 100;
    fork
      slice_stream(0, 96, 4000);
      slice_stream(1, 96, 4100);
      slice_stream(2, 96, 4200);
      slice_stream(3, 96, 4300);
      begin
        wait_cycles(4000);
        ready_percent = 0;
        peak_fill = 0;
        repeat (20000) begin
          @(negedge clk);
          if (dut.u_egress.count > peak_fill) begin
            peak_fill = dut.u_egress.count;
          end
        end
        $display("  stall of 20000 cycles: FIFO peaked at %0d of 16", peak_fill);
        ready_percent = 10;
        wait_cycles(8000);
        ready_percent = 50;
      end
    join
    drain(40000);
    ready_percent = 100;
    for (int slice = 0; slice < 4; slice++) begin
      checks++;
      if (retired[slice] != window47_sent[slice]) begin
        fail($sformatf("slice %0d: %0d retire pulses for %0d window-47 records", slice, retired[slice], window47_sent[slice]));
      end
    end
    $display("  retire pulses per slice: %0d %0d %0d %0d", retired[0], retired[1], retired[2], retired[3]);
  endtask

  // move APB reads and clears from -4 to +6 cycles around an update's read
  task automatic phase_tracker_access();
    spectrum_t   low_power [4];
    spectrum_t   high_power [4];
    logic [15:0] p [2][4];
    logic [12:0] region;
    logic [38:0] word_before;
    logic [38:0] word_after;
    logic [38:0] word;
    logic [38:0] final_word;
    int          read_offset;
    int          read_cycle;
    int          start_cycle;
    int          first;
    bit          peak;
    bit          waits;
    int          window;

    $display("phase: tracker access around an update of the same region");
    for (int row = 0; row < 2; row++) begin
      for (int angle = 0; angle < 4; angle++) begin
        p[row][angle] = 16'd100;
      end
    end
    set_settings(0, 48'd1000, 0, p);
    for (int angle = 0; angle < 4; angle++) begin
      single_bin(low_power[angle], 3, 48'd1000);
      single_bin(high_power[angle], 9, 48'd1000);
    end
    region = 13'd4500;
    window = 0;

    // find the read cycle of an update relative to its last bin
    first = cycle + 2;
    send_window(0, region, 6'(window), 1'b0, low_power, first, 64, 1'b0, 1'b0);
    window++;
    while (!dut.u_tracker.read_stage) @(negedge clk);
    read_offset = cycle - (first + 64 + 63);
    $display("  the tracker reads %0d cycles after the last bin", read_offset);
    drain(2000);

    for (int clear = 0; clear < 2; clear++) begin
      for (int offset = -4; offset <= 6; offset++) begin
        // a known word first: the low speed, or the high one for a clear
        tracker_access(1'b1, region, word);
        reference_word[int'(region)] = 39'd0;
        send_window(0, region, 6'(window % 48), 1'b0, clear ? high_power : low_power, cycle + 2, 64, 1'b0, 1'b0);
        window++;
        drain(2000);
        word_before = stored_word(int'(region));

        // the update meets the request
        first = cycle + 10;
        send_window(0, region, 6'(window % 48), 1'b0, clear ? low_power : high_power, first, 64, 1'b1, 1'b0);
        window++;
        read_cycle = first + 64 + 63 + read_offset;
        wait_until_cycle(read_cycle + offset);
        start_cycle = cycle;
        tracker_access(1'(clear), region, word);
        drain(2000);
        peak = last_record[58];
        tracker_access(1'b0, region, final_word);

        // a request open from the read to the write must wait for the write
        waits = (start_cycle >= read_cycle) && (start_cycle <= read_cycle + 3);
        checks++;
        if (clear) begin
          if (!peak && final_word == 39'd0) begin
            $display("  clear at offset %2d: after the update", offset);
            reference_word[int'(region)] = 39'd0;
          end else if (peak && final_word[38] && final_word[37:32] == last_record[50:45]) begin
            $display("  clear at offset %2d: before the update", offset);
            reference_word[int'(region)] = final_word;
            if (waits) begin
              fail($sformatf("clear at offset %0d did not wait for the update", offset));
            end
          end else begin
            fail($sformatf("clear at offset %0d: peak %0d and word %h fit no order", offset, peak, final_word));
          end
        end else begin
          word_after = reference_word[int'(region)];
          if (word == word_before && !waits) begin
            $display("  read at offset %2d: the word before the update", offset);
          end else if (word == word_after) begin
            $display("  read at offset %2d: the word after the update", offset);
          end else begin
            fail($sformatf("read at offset %0d gave %h, before %h, after %h", offset, word, word_before, word_after));
          end
          if (final_word != word_after) begin
            fail($sformatf("read at offset %0d left word %h, expected %h", offset, final_word, word_after));
          end
        end
      end
    end
  endtask

  // reset the core in mid-traffic
  task automatic phase_reset();
    logic [38:0] word;
    $display("phase: core reset in mid-traffic");
    fork
      slice_stream(0, 8, 5000);
      slice_stream(1, 8, 5100);
    join_none
    wait_cycles(1400);
    rst_n = 1'b0;
    stop_streams = 1'b1;
    wait_cycles(WINDOW_CYCLES + 10);
    for (int link = 0; link < 8; link++) begin
      link_queue[link].delete();
      link_position[link] = -1;
    end
    for (int slice = 0; slice < 4; slice++) begin
      expected[slice].delete();
    end
    checks++;
    if (m_axis_tvalid || pipe_hold || !trk_clearing || retire_valid || trk_done) begin
      fail("outputs not at their reset values during reset");
    end
    rst_n = 1'b1;
    stop_streams = 1'b0;
    check_clearing();

    // an access in the first cycle after the clearing pass
    tracker_access(1'b0, 13'd5000, word);
    checks++;
    if (word != 39'd0) begin
      fail($sformatf("word %h after the clearing pass", word));
    end
    expect_word(13'd4500, 39'd0, "after reset");
  endtask

  // run the phases

  initial begin
    int seed;
    logic [15:0] p [2][4];
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    break_expectation = $test$plusargs("break_expectation");

    $display("reset and clearing pass");
    wait_cycles(4);
    rst_n = 1'b1;
    check_clearing();

    random_settings(0);
    random_settings(1);
    cfg_floor[0] = 48'h0000_4000_0000;
    cfg_floor[1] = 48'h0100_0000_0000;

    phase_latency();
    phase_finder_directed();
    random_settings(0);
    random_settings(1);
    phase_random(64, 256);
    phase_random(64, 64);
    phase_solver_extremes();
    phase_tracker_access();
    random_settings(0);
    random_settings(1);
    phase_backpressure();
    phase_reset();
    random_settings(0);
    phase_random(32, 100);

    $display("%0d records, %0d checks, %0d errors", records_seen, checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  // stop a hung run
  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "FAIL: timeout");
  end

endmodule
