// Velocity latency test

module sde_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LINKS = 8;
  localparam int BINS = 64;
  localparam int ANGLE_SPACING = 256;
  localparam logic [47:0] FLOOR = 48'd100_000;
  localparam logic [47:0] TONE_POWER = 48'd40_000_000;
  localparam int SHIFT = 2;
  localparam int WATCHDOG_CYCLES = 20000;

  real period_ns;
  int limit;
  logic clk;
  logic rst_n;
  int cycle = 0;
  int errors = 0;

  logic [LINKS-1:0][47:0] link_power;
  logic [LINKS-1:0][5:0] link_bin;
  logic [LINKS-1:0][1:0] link_angle;
  logic [LINKS-1:0][5:0] link_window;
  logic [LINKS-1:0][12:0] link_region;
  logic [LINKS-1:0] link_gen;
  logic [LINKS-1:0] link_valid;
  logic [1:0][47:0] cfg_floor;
  logic [1:0][1:0][3:0][15:0] cfg_p;
  logic [1:0][3:0] cfg_shift;
  logic retire_valid;
  logic [1:0] retire_slice;
  logic trk_clearing;
  logic trk_done;
  logic [38:0] trk_word;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic pipe_hold;

  sde_velocity_path dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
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
    .trk_start     (1'b0),
    .trk_clear     (1'b0),
    .trk_region    (13'd0),
    .trk_done      (trk_done),
    .trk_word      (trk_word),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .pipe_hold     (pipe_hold)
  );

  // solver coefficients, x row then z row
  localparam logic signed [15:0] P_X [4] = '{16'sd120, -16'sd250, 16'sd310, 16'sd75};
  localparam logic signed [15:0] P_Z [4] = '{-16'sd60, 16'sd190, 16'sd45, -16'sd280};

  function automatic int tone(int slice, int angle);
    return (angle % 2 == 0 ? 1 : -1) * (3 + 5 * angle + slice);
  endfunction

  function automatic logic [5:0] bit_reverse(logic [5:0] value);
    logic [5:0] reversed;
    for (int bit_index = 0; bit_index < 6; bit_index++)
      reversed[bit_index] = value[5 - bit_index];
    return reversed;
  endfunction

  // Rounding shift and saturation of the specification's solver
  function automatic logic signed [15:0] solve_part(int slice, bit row_z);
    int sum;
    int rounded;
    sum = 0;
    for (int angle = 0; angle < 4; angle++)
      sum += int'(row_z ? P_Z[angle] : P_X[angle]) * tone(slice, angle);
    rounded = (sum + (1 << (SHIFT - 1))) >>> SHIFT;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return 16'(rounded);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("[%0d] ERROR %s", cycle, message);
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.666;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle = cycle + 1;

  always @(negedge clk)
    if (cycle >= WATCHDOG_CYCLES) begin
      fail("watchdog");
      $display("LATENCY FAIL");
      $error("velocity latency test did not finish");
      $finish;
    end

  // Drive one spectrum on each link of a slice, all bins below the floor but the tone
  task automatic send_spectra(int slice, int first_angle, int window, int region);
    int bin;
    for (int index = 0; index < BINS; index++) begin
      @(negedge clk);
      bin = int'(bit_reverse(6'(index)));
      for (int pipe = 0; pipe < 2; pipe++) begin
        link_valid[slice * 2 + pipe] = 1'b1;
        link_bin[slice * 2 + pipe] = 6'(bin);
        link_angle[slice * 2 + pipe] = 2'(first_angle + 2 * pipe);
        link_window[slice * 2 + pipe] = 6'(window);
        link_region[slice * 2 + pipe] = 13'(region);
        link_gen[slice * 2 + pipe] = 1'b0;
        link_power[slice * 2 + pipe] = (6'(bin) == 6'(tone(slice, first_angle + 2 * pipe))) ? TONE_POWER
                                                                                          : 48'($urandom_range(90_000));
      end
    end
    @(negedge clk);
    link_valid = '0;
    link_power = '0;
  endtask

  // One window from one slice, with no other traffic: angles 0 and 2, then 1 and 3
  task automatic measure(int slice, output int latency);
    int window;
    int region;
    logic [63:0] expected;
    logic signed [15:0] vx;
    logic signed [15:0] vz;
    int speed;

    window = 10 + slice;
    region = 100 + 1000 * slice;
    send_spectra(slice, 0, window, region);
    repeat (ANGLE_SPACING - BINS - 1) @(negedge clk);
    send_spectra(slice, 1, window, region);

    // the last bin was on the links in the cycle before this falling edge
    latency = 1;
    while (m_axis_tvalid !== 1'b1 && latency < 200) begin
      @(negedge clk);
      latency++;
    end
    if (m_axis_tvalid !== 1'b1) begin
      fail($sformatf("no record from slice %0d", slice));
      return;
    end

    vx = solve_part(slice, 1'b0);
    vz = solve_part(slice, 1'b1);
    speed = int'(vx) * int'(vx) + int'(vz) * int'(vz);
    expected = {5'b0, 1'b1, 1'b0, 4'b0000, 2'(slice), 6'(window), 13'(region), vz, vx};
    if (m_axis_tdata !== expected || m_axis_tlast !== 1'b0)
      fail($sformatf("slice %0d record %016h tlast %b, expected %016h (speed %0d)", slice, m_axis_tdata,
                     m_axis_tlast, expected, speed));
    $display("[%0d] slice %0d: record after %0d cycles", cycle, slice, latency);
    repeat (400) @(negedge clk);
  endtask

  initial begin
    int latency;
    int worst;

    if (!$value$plusargs("limit=%d", limit))
      limit = 15;
    rst_n = 1'b0;
    link_valid = '0;
    link_power = '0;
    link_bin = '0;
    link_angle = '0;
    link_window = '0;
    link_region = '0;
    link_gen = '0;
    for (int gen = 0; gen < 2; gen++) begin
      cfg_floor[gen] = FLOOR;
      cfg_shift[gen] = 4'(SHIFT);
      for (int angle = 0; angle < 4; angle++) begin
        cfg_p[gen][0][angle] = P_X[angle];
        cfg_p[gen][1][angle] = P_Z[angle];
      end
    end

    // reset, then wait for the tracker's clearing pass
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    while (trk_clearing !== 1'b0 && cycle < 5000)
      @(negedge clk);
    $display("[%0d] tracker cleared, pipe_hold %b", cycle, pipe_hold);
    repeat (16) @(negedge clk);

    worst = 0;
    for (int slice = 0; slice < 4; slice++) begin
      measure(slice, latency);
      if (latency > worst)
        worst = latency;
    end

    $display("FIGURE velocity_latency_cycles %0d", worst);
    if (worst > limit)
      fail($sformatf("velocity latency %0d cycles, above the limit of %0d", worst, limit));
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
      $error("velocity latency test failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
